# Scan chain and timing reports of the tree stage, shared by both levels

set chains [open $report.scan.rpt w]
foreach line $chain_report {
  puts $chains [format "chain %d: %d flops, scan_out %s, first %s, last %s" {*}$line]
}
close $chains

report_clock_skew -setup -digits 1 > $report.skew.rpt
report_clock_skew -hold -digits 1 >> $report.skew.rpt
report_clock_latency -digits 1 > $report.latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report.hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
tee -quiet -file $report.summary.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report.summary.rpt {report_tns -max -digits 1}
tee -quiet -append -file $report.summary.rpt {report_worst_slack -min -digits 1}
tee -quiet -append -file $report.summary.rpt {report_design_area}
