# Scan chains, clock tree and timing repair after the tree

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# The functional SDC holds scan_en at 0, which would leave the stitched chains without hold
# repair. The flow frees it, so every SI path is timed against the 1.0 ns clock as well and the
# shift mode's hold comes out repaired; setup on those paths is trivial.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]
set report $::env(REPORT_DIR)/5_cts

# Scan enable and chain wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own and clock them well before the
# flops. We take their clock pins off the root net here and hang each on the register tree
# afterwards, balanced with the flops like a clock gate's branch.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
# Clusters of at most 20 um keep the leaf nets short: the stock 50 um left a leaf of 12 sinks over
# 65 um, whose far pins saw 146 ps of clock slew at TT against 60.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
  -repair_clock_nets

# Gate tree leaves: nets of the ungated tree that clock the clock gates
proc gate_leaves {net} {
  set leaves {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[gate_leaves [$output getNet]]
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    lappend leaves $net
  }
  return $leaves
}
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return [[[lindex [$net getBTerms] 0] getBBox] ll]
}

# SRAM clock pins onto the nearest gate leaf
set hung {}
foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [gate_leaves $root] {
    lassign [net_driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  lappend hung [list [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Branch balancing
# The tree builder balances each clock gate's branch on its own, and at SS the branches' mean
# arrivals spread over about 130 ps, which cost 2,100 hold buffers in the first tree. We delay
# every early branch, and each SRAM, with buffers ahead of its gate or clock pin, up to the 90th
# percentile of the flops' arrivals. One buffer adds about 20 ps at SS; a second pass takes what
# the first left.
proc branch_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc branch_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    if {[[$inst getMaster] getName] in $::sram_masters} {
      dict lappend arrivals [$inst findITerm clk] $arrival
    } else {
      dict lappend arrivals [branch_head $inst] $arrival
    }
  }
  return $arrivals
}
set_propagated_clock [all_clocks]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 20.0
set delay_count 0
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [branch_arrivals]
  set flop_arrivals {}
  dict for {head times} $arrivals {
    if {$head eq "" || [[$head getMTerm] getName] eq "CLK"} {
      lappend flop_arrivals {*}$times
    }
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set target [lindex $flop_arrivals [expr {int(0.9 * [llength $flop_arrivals])}]]
  dict for {head times} $arrivals {
    if {$head eq ""} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set buffers [expr {int(($target - $mean) / $delay_step)}]
    set net [$head getNet]
    lassign [$head getAvgXY] found x y
    for {set index 0} {$index < $buffers} {incr index} {
      set name "clock_delay_${delay_count}"
      set buffer [odb::dbInst_create $block $delay_buffer $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr delay_count
    }
    if {$buffers > 0} {
      $head disconnect
      $head connect $net
    }
  }
  detailed_placement
}
set branch_means {}
dict for {head times} [branch_arrivals] {
  set name [expr {$head eq "" ? "ungated" : "[[$head getInst] getName]/[[$head getMTerm] getName]"}]
  lappend branch_means [list $name [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set branch_means [lsort -real -index 2 $branch_means]
puts [format "clock balance: %d delay buffers, branch means %.1f to %.1f ps at SS" $delay_count \
  [lindex $branch_means 0 2] [lindex $branch_means end 2]]

# Constraints on the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again with the tree in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Timing repair at both corners
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report.skew_before_repair.rpt
repair_design -slew_margin 20 -cap_margin 10
set before_hold [llength [$block getInsts]]
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin 8
set after_hold [llength [$block getInsts]]
detailed_placement
estimate_parasitics -placement
global_connect
check_placement -verbose

write_db $::env(LEVEL_DIR)/5_cts.odb

# Reports
set chains [open $report.scan.rpt w]
foreach line $chain_report {
  puts $chains [format "chain %d: %d flops, scan_out %s, first %s, last %s" {*}$line]
}
close $chains
set balance [open $report.clock_balance.rpt w]
puts $balance "delay buffers $delay_count"
foreach line $hung {
  puts $balance [format "sram %-52s on %-26s %6.1f um" {*}$line]
}
foreach line $branch_means {
  puts $balance [format "branch %-50s %5d sinks %7.1f ps" {*}$line]
}
close $balance

# Hold buffers on each macro input, counted back through the chain of repair buffers
set hold_by_pin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr count
      set net [[$driver findITerm A] getNet]
    }
    regexp {^[a-z_]+} [[$iterm getMTerm] getName] group
    dict incr hold_by_pin "$group pins"
    dict incr hold_by_pin "$group buffers" $count
    if {$count > 0} {
      dict incr hold_by_pin "$group pins with buffers"
    }
  }
}
set hold_total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_total
  }
}
set hold_report [open $report.hold_buffers.rpt w]
puts $hold_report "cells added by repair_timing: [expr {$after_hold - $before_hold}]"
puts $hold_report "hold buffers of the last repair: [rsz::hold_buffer_count]"
puts $hold_report "hold buffers in the design: $hold_total"
dict for {key value} [lsort -stride 2 -index 0 $hold_by_pin] {
  puts $hold_report "macro $key: $value"
}
close $hold_report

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
