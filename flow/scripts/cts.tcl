# Scan chains, clock tree and timing repair after the tree

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

read_constraints
repair_setup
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

# Long leaves
# The tree builder clustered only its largest register net (269 flops). On the ungated tree and
# the other gated ones, leaf buffers sat up to 90 um from their flops, and the far flops saw up to
# 83 ps of clock slew at TT. Where a leaf with its driver spans more than the cluster diameter, we
# share out its flops among buffers of their own, one for each 20 um square. A BUFx4f drives such
# a square well and draws less clock power than the tree's BUFx12f.
set leaf_span [ord::microns_to_dbu 20]
set leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set long_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] < 2} {
    continue
  }
  set xs [lmap iterm $flops { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $flops { lindex [$iterm getAvgXY] 2 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  lappend xs $driver_x
  lappend ys $driver_y
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $leaf_span \
      || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span} {
    lappend long_leaves [list $net $flops $x_low $y_low]
  }
}
set leaf_count 0
foreach leaf $long_leaves {
  lassign $leaf net flops x_low y_low
  set squares {}
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set square [list [expr {($x - $x_low) / $leaf_span}] [expr {($y - $y_low) / $leaf_span}]]
    dict lappend squares $square [list $iterm $x $y]
  }
  dict for {square members} $squares {
    set name "clock_leaf_${leaf_count}"
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $output
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
detailed_placement
puts "long leaves: [llength $long_leaves] split over $leaf_count buffers"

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
# the first left. The ungated flops form one more branch, headed by the highest buffer above
# them that clocks no gate.
proc branch_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inputs {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set inputs [linsert $inputs 0 [$driver findITerm A]]
    set net [[$driver findITerm A] getNet]
  }
  foreach input $inputs {
    if {![llength [gate_leaves [[[$input getInst] findITerm Y] getNet]]]} {
      return $input
    }
  }
  return ""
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

# Port registers
# Their budgets count from the mean arrival, so the branches that hold them are balanced to the
# mean, and the others to the 90th percentile. Scan ports are left out, since scan_en is 0 in
# the functional mode.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set port_registers $inst 1
    }
  }
}
puts "port registers: [dict size $port_registers]"

set delay_step 20.0
set delay_count 0
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [branch_arrivals]
  set flop_arrivals {}
  dict for {head times} $arrivals {
    if {$head eq "" || ![[[$head getInst] getMaster] isBlock]} {
      lappend flop_arrivals {*}$times
    }
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set target [lindex $flop_arrivals [expr {int(0.9 * [llength $flop_arrivals])}]]
  set mean_arrival [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set port_heads {}
  dict for {inst found} $port_registers {
    dict set port_heads [branch_head $inst] 1
  }
  dict for {head times} $arrivals {
    if {$head eq ""} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {[dict exists $port_heads $head]} {
      set buffers [expr {round(($mean_arrival - $mean) / $delay_step)}]
    } else {
      set buffers [expr {int(($target - $mean) / $delay_step)}]
    }
    delay_chain $head $buffers clock_delay_ delay_count [lrange [$head getAvgXY] 1 2]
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

source $::env(FLOW_DIR)/scripts/cts_reports.tcl
