# Final database, netlist and timing on extracted parasitics

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/5_3_eco.odb
set report $::env(REPORT_DIR)/6_final

# Fill
# Plain fillers in each threshold voltage's implant. The decap cells carry M1 inside them and,
# placed after routing, would break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Hand-off files
# extract_parasitics drops the router's patches from the database, so everything is written first.
write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(LEVEL_DIR)/6_final.v

# Extraction, one SPEF read for each corner
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Timing, functional mode
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report.hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $report.hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 > $report.latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $report.skew_$corner.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $report.skew_$corner.rpt
}
tee -quiet -file $report.summary.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report.summary.rpt {report_tns -max -digits 1}
tee -quiet -append -file $report.summary.rpt {report_worst_slack -min -digits 1}
tee -quiet -append -file $report.summary.rpt {report_tns -min -digits 1}
tee -quiet -append -file $report.summary.rpt {report_design_area}

# Router markers left by the last detailed route
set markers [open $::env(REPORT_DIR)/5_3_eco.markers.rpt]
set line [gets $markers]
close $markers
if {![regexp {^router markers \d+$} $line]} {
  error "final: unreadable marker count '$line'"
}
set summary [open $report.summary.rpt a]
puts $summary $line
close $summary
