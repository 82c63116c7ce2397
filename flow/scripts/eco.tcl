# Last repairs on the routed database, timed on its own extraction

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/5_2_route.odb
set block [ord::get_db_block]
set report $::env(REPORT_DIR)/5_3_eco
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]

# Extraction
# The estimates of global routing missed hold at FF by up to 11 ps on the SRAM address pins and
# left slew misses, so the repairs read the routed wires. ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $::env(LEVEL_DIR)/5_3_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1 > $report.before.rpt
report_worst_slack -min -digits 1 >> $report.before.rpt
report_check_types -max_slew -max_capacitance -violators >> $report.before.rpt

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# The incremental global router stopped the top's repairs with GRT-0229 (an edge's usage wrapped
# round), so the repairs run on the extracted wires alone and a full global route follows.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 5
repair_timing -hold -hold_margin 4

# Legalization of the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires
# The detailed router takes every net again from its guides, and wires left in the database then
# count as obstacles: a first trial kept them and ended its first pass with over a million markers.
# So every signal wire goes, and a new global route gives the guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $cleared nets to route again"

# Global route
# The router writes its congestion report only where overflow is left.
file delete $report.congestion.rpt
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set_macro_extension 2
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt
if {[file exists $report.congestion.rpt]} {
  error "eco: global route left overflow, see $report.congestion.rpt"
}

# Detailed route
detailed_route -output_drc $report.drc.rpt -droute_end_iter 5 -save_guide_updates -verbose 1
set markers [open $report.markers.rpt w]
puts $markers "router markers [detailed_route_num_drvs]"
close $markers
global_connect
check_placement -verbose

write_db $::env(LEVEL_DIR)/5_3_eco.odb
file delete $::env(LEVEL_DIR)/5_3_eco_before.spef
