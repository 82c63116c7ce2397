# Views of a routed level for one corner, from its extracted parasitics
# Each corner runs in a session of its own, as for the placed views.

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final.spef

set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(LEVEL_DIR)/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$design.lef
}
