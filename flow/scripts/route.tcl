# Global and detailed routing of either level

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/5_cts.odb

# Signals up to the level's top layer (M6 in the slice, M7 in the top, where only M7 is free over
# the slices) and the clock from M4 up
repair_setup
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set report $::env(REPORT_DIR)/5_route
file delete {*}[glob -nocomplain $report.congestion*.rpt]

# Global route
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set_macro_extension 2
if {[info exists ::env(CROSSINGS)]} {
  source $::env(CROSSINGS)
  reserve_channels
}
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt -verbose

# Repair on global-route parasitics
# Inside an incremental global route, the top's repairs stopped with GRT-0228 and GRT-0229 (an
# edge's usage wrapped round), so the top repairs outside it and routes globally again.
set incremental [expr {$::env(ROUTE_REPAIR) eq "incremental"}]
estimate_parasitics -global_routing
if {$incremental} {
  global_route -start_incremental
}
# Buffer removal took the repeaters off the top's long spine wires and left a BUFx24 driving
# 80 to 90 fF of bare wire (-110 ps became -247 ps), so the repair only adds and resizes.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
if {$incremental} {
  global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
} else {
  global_route -congestion_iterations 50 -congestion_report_file $report.congestion_repair.rpt
}
write_db $::env(LEVEL_DIR)/5_1_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report.grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report.grt_hold_fast.rpt
tee -quiet -file $report.grt_summary.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report.grt_summary.rpt {report_tns -max -digits 1}
tee -quiet -append -file $report.grt_summary.rpt {report_worst_slack -min -digits 1}

# Overflow gate
# global_route stops on congestion that it cannot remove. The router writes a congestion report
# only where overflow is left, so any entry in one stops the stage before detailed routing.
set overflow 0
foreach file [glob -nocomplain $report.congestion*.rpt] {
  set congestion [open $file]
  while {[gets $congestion line] >= 0} {
    if {[regexp {^violation type: } $line]} {
      incr overflow
    }
  }
  close $congestion
}
if {$overflow > 0} {
  error "global route: $overflow congested regions left, see $report.congestion_repair.rpt"
}

# Detailed route
# The first full run fell from 6,985 markers to 37 in four iterations and then held 24 through
# seven more, at three to six minutes each, so the router stops after the fifth.
# The top's global route may reach M8 (flow/scripts/crossings.tcl gives it no track there), and the
# detailed router takes its top layer from the same setting: the seventh top's route left one net
# on M8. The detailed route stops at the level's top layer.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_thread_count $::env(THREADS)
detailed_route -output_drc $report.drc.rpt -droute_end_iter 5 -save_guide_updates -verbose 1

# Antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $report.antenna.rpt

write_db $::env(LEVEL_DIR)/5_2_route.odb
