# Top scan chains, clock trees and timing repair after the trees

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
set block [ord::get_db_block]

# Column registers under their slices' pins
# Global placement pulled the column registers towards the broadcast register in the middle of the
# spine, up to 400 um from the slice pins that they drive (-261 ps at SS after the tree). Each
# register that drives slice inputs alone moves under its pins, in the middle of the spine, with
# the buffers and inverters between them, and detailed placement legalizes them. A register with
# other loads stays where placement put it.
proc slice_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pce_slice"} {
      incr count
    }
  }
  return $count
}
set spine_middle [expr {([[[$block findInst u_slice4] getBBox] yMax] \
  + [[[$block findInst u_slice0] getBBox] yMin]) / 2}]
set pin_x {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "pce_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set net [$iterm getNet]
    foreach inst [register_behind $net [slice_loads $net]] {
      dict lappend pin_x $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
}
set moved 0
dict for {inst xs} $pin_x {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $spine_middle
    incr moved
  }
}
puts "cells moved under slice pins: $moved"

# Repeaters into the moved registers
# Placement's repair buffered the nets into these registers for where global placement had left
# them. With the broadcast register at the spine's centre, one such tree ran from the centre to
# column 0 and back east to column 3 (-0.3 ps at SS after the tree, 1.1 ns of wire). The buffers
# between a moved register's data input and the first cell that is no buffer go, and the repairs
# below buffer those nets again for the registers' new places.
set stale {}
dict for {inst xs} $pin_x {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [$driver isDoNotTouch] || [dict exists $stale [$driver getName]]} {
      break
    }
    dict set stale [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}
if {[dict size $stale] > 0} {
  remove_buffers {*}[dict keys $stale]
}
puts "repeaters removed ahead of the moved registers: [dict size $stale]"
detailed_placement
source $::env(FLOW_DIR)/scripts/scan_stitch_top.tcl

# Input buffers of the top's own chains
# Their scan_in ports had no load when global placement buffered the inputs, so their buffers
# go in here, in the pin rows under the pins.
set core [$block getCoreArea]
foreach chain {32 33} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {[$core yMax] - [ord::microns_to_dbu 2.0]}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_in_buffer_$chain
}

# Chain wires across the north row
source $::env(FLOW_DIR)/scripts/crossings.tcl
plan_crossings scan_crossing

read_constraints
# The functional SDC holds scan_in low, and the resizer repairs no net that case analysis holds
# constant: the sixth top's scan-in wire from its port buffer at x = 524 um to its crossing at
# x = 171 um kept 996 ps of slew through every repair. For this repair the scan inputs are free and
# false paths; the constraints are read again once the tree is built.
unset_case_analysis [get_ports scan_in*]
set_false_path -from [get_ports scan_in*]
repair_setup
# The top's clock nets run on M5 to M7, so that every horizontal clock wire lies on M6. From M4 up,
# the router put some of the trunk's wires on M4 and others on M6, at 20 and 12 ohm/um, and groups
# balanced at the tree came out up to 150 ps apart at global route.
set_wire_rc -clock -layer M6
set report $::env(REPORT_DIR)/5_cts

# Scan enable and chain wires
# The clock nets are held out of this repair: it had buffered the gated nets and cloned five of
# their clock gates ahead of the tree.
set clock_nets {}
foreach clock {clk reg_clk} {
  set net [[$block findBTerm $clock] getNet]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement

# Root gates off the tree
# Each slice's clock comes from its root gate at the spine. The slice's own tree adds its
# insertion delay behind the pin, so the gates must be clocked earlier than the top's flops by
# that much. We take them off the clk net here, give them a trunk of their own after the
# registers' tree is built, and set their arrival below.
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pce_slice"} {
      lappend root_gates [list $inst [$iterm getInst]]
    }
  }
}
if {[llength $root_gates] != 8} {
  error "cts: found [llength $root_gates] root clock gates, expected 8"
}
set clock_net [[$block findBTerm clk] getNet]
foreach pair $root_gates {
  [[lindex $pair 0] findITerm CLK] disconnect
}

# Each gate stands in the spine's sixth row from its slice, under the slice's clk pin, so that its
# output wire stays short: placed by the placer, the first gates drove 44 fF at 494 ps of slew.
set row_height [ord::microns_to_dbu 0.27]
foreach pair $root_gates {
  lassign $pair gate slice
  set pin [[$slice findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set slice_box [$slice getBBox]
  if {[$slice getOrient] eq "MX"} {
    set y [expr {[$slice_box yMax] + 5 * $row_height}]
  } else {
    set y [expr {[$slice_box yMin] - 6 * $row_height}]
  }
  $gate setLocation $x $y
}
detailed_placement

# Trunk buffers and repeated wires
# Repeaters stand every 80 um.
set clock_buffer BUFx12f_ASAP7_75t_L
set repeater_distance [ord::microns_to_dbu 80.0]
proc trunk_buffer {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}
proc trunk_wire {name x0 x1 y input} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / double($::repeater_distance))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# Register groups
# Every clock gate of the top's registers drives one group, and the registers that hang on a clock
# port directly form one group for each eighth of the spine, behind a buffer of their own. Each
# group's driver stands at the centre of its registers, so that its tree is no wider than the group.
# A gate whose registers spread over more than an eighth is cloned for each eighth that holds
# some: built whole, the reducer's and the handle delay's gated trees spread their registers'
# arrivals over 150 to 630 ps.
set tap_count 8
set tap_width [expr {([$core xMax] - [$core xMin]) / double($tap_count)}]
proc segment_of {x} {
  return [expr {max(0, min($::tap_count - 1, int(($x - [$::core xMin]) / $::tap_width)))}]
}
proc centre_of {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}
# groups: {driver input clock}, group_of: register name to group index
set groups {}
set group_nets {}
array set group_of {}
foreach clock {clk reg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set free {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      set registers [register_pins $output]
      if {[llength $registers] == 0} {
        error "cts: clock gate [$inst getName] drives no register"
      }
      set by_segment {}
      set xs {}
      foreach register $registers {
        set x [lindex [[$register getInst] getLocation] 0]
        lappend xs $x
        dict lappend by_segment [segment_of $x] $register
      }
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $tap_width} {
        set by_segment [dict create [segment_of [lindex [centre_of $registers] 0]] $registers]
      }
      foreach segment [lrange [dict keys $by_segment] 1 end] {
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$segment]
        foreach iterm [$inst getITerms] {
          set name [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ne "CLK"} {
            [$clone findITerm $name] connect [$iterm getNet]
          }
        }
        [$clone findITerm CLK] connect $port_net
        set clone_output [odb::dbNet_create $block [$output getName]_$segment]
        $clone_output setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_output
        foreach register [dict get $by_segment $segment] {
          $register disconnect
          $register connect $clone_output
        }
        $clone setPlacementStatus PLACED
      }
      set gates [list $inst]
      foreach segment [lrange [dict keys $by_segment] 1 end] {
        lappend gates [$block findInst [$inst getName]_$segment]
      }
      foreach gate $gates {
        set gate_output [[$gate findITerm GCLK] getNet]
        set gate_registers [register_pins $gate_output]
        $gate setLocation {*}[centre_of $gate_registers]
        foreach register $gate_registers {
          set group_of([[$register getInst] getName]) [llength $groups]
        }
        lappend groups [list $gate [$gate findITerm CLK] $clock]
        lappend group_nets [$gate_output getName]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      dict lappend free [segment_of [lindex [$inst getLocation] 0]] $iterm
    } elseif {[$iterm isInputSignal]} {
      error "cts: $clock drives [$inst getName] ($master), neither a clock gate nor a register"
    }
  }
  dict for {segment registers} $free {
    set name clock_group_${clock}_$segment
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$driver findITerm A] connect $port_net
    [$driver findITerm Y] connect $output
    foreach register $registers {
      $register disconnect
      $register connect $output
      set group_of([[$register getInst] getName]) [llength $groups]
    }
    $driver setLocation {*}[centre_of $registers]
    $driver setPlacementStatus PLACED
    lappend groups [list $driver [$driver findITerm A] $clock]
    lappend group_nets [$output getName]
  }
}

# Clock entries
# Both clock pins lie on the north edge, beyond the north row of slices. For each clock, a buffer
# in the pin rows drives one wire across the row to a buffer on the spine, where its trunks start.
# With a crossing of their own, the root gates' path was mostly wire, so the slices came out 30 ps
# after the top's registers at FF while on time at SS, and no derate of the crossing was shared.
set spine_y $spine_middle
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set entry_y [expr {[$core yMax] - [ord::microns_to_dbu 2.0]}]
set entries {}
foreach clock {clk reg_clk} {
  set port [$block findBTerm $clock]
  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set net [trunk_buffer ${clock}_entry_pin $x $entry_y [$port getNet] BUFx24_ASAP7_75t_L]
  dict set entries $clock [trunk_buffer ${clock}_entry $x $spine_y $net BUFx24_ASAP7_75t_L]
}

# Register trunks
# For each clock, a buffer in the middle of the spine drives equal buffered wires to the middles of
# its halves, those to the middles of the quarters, and those to a tap in the middle of each
# eighth. Each group's driver takes its clock from the tap of its eighth, so that every gate and
# group buffer of a clock is clocked at one insertion delay; the balance below sets each group's
# delay behind it. While the tree builder took reg_clk from its pin, no count of delay buffers
# brought its groups closer than 30 ps to each other at both SS and FF.
set taps {}
proc register_trunk {clock name x net low high} {
  set centre [expr {($low + $high) / 2.0}]
  set net [trunk_wire $name $x $centre $::spine_y $net]
  if {$high - $low <= $::tap_width * 1.01} {
    dict set ::taps $clock [segment_of $centre] $net
    return
  }
  register_trunk $clock ${name}_0 $centre $net $low $centre
  register_trunk $clock ${name}_1 $centre $net $centre $high
}
set register_roots {}
foreach clock {clk reg_clk} {
  set root [trunk_buffer ${clock}_registers_root $middle_x $spine_y [dict get $entries $clock]]
  dict set register_roots $clock [$block findInst ${clock}_registers_root]
  register_trunk $clock ${clock}_registers_0 $middle_x $root [$core xMin] $middle_x
  register_trunk $clock ${clock}_registers_1 $middle_x $root $middle_x [$core xMax]
}
set group_tap {}
set index 0
foreach group $groups {
  lassign $group driver input clock
  set segment [segment_of [lindex [$driver getLocation] 0]]
  $input disconnect
  $input connect [dict get $taps $clock $segment]
  dict set group_tap $index $segment
  incr index
}

# Taps without groups
# A tap whose eighth holds no group of its clock is removed, with the trunk buffers that fed it
# alone.
dict for {clock clock_taps} $taps {
  dict for {segment net} $clock_taps {
    while {[llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset taps $clock $segment
      set net $input
    }
  }
}
detailed_placement

# Trees of the register groups
# Only the listed nets, one for each group, get a tree. The builder does not balance the groups
# against each other; the balance below does.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -clk_nets $group_nets \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
  -repair_clock_nets

# Trunk of the root gates
# A buffer at the middle of the spine takes the clock from the pin's net and drives a buffered
# wire to the middle of each half, each of those drives one to each column, and each column's
# node drives the column's two gates. The trunk is symmetric, so the gates arrive within a few
# picoseconds; the balance below evens out the rest.
# Columns of two gates, north and south, from west to east
set by_x {}
foreach pair $root_gates {
  set gate [lindex $pair 0]
  lappend by_x [list $gate [lindex [$gate getLocation] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set gates_by_x {}
for {set index 0} {$index < 8} {incr index 2} {
  set column [expr {([lindex $by_x $index 1] + [lindex $by_x $index+1 1]) / 2}]
  dict set gates_by_x $column [list [lindex $by_x $index 0] [lindex $by_x $index+1 0]]
}
set columns [dict keys $gates_by_x]
set gate_y 0
foreach pair $root_gates {
  set gate_y [expr {$gate_y + [lindex [[lindex $pair 0] getLocation] 1] / 8}]
}
set gate_middle_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set gate_root [trunk_buffer clock_trunk_middle $gate_middle_x $gate_y [dict get $entries clk]]
foreach half {west east} pair_of_columns [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_x [expr {([lindex $pair_of_columns 0] + [lindex $pair_of_columns 1]) / 2}]
  set half_net [trunk_wire clock_trunk_$half $gate_middle_x $half_x $gate_y $gate_root]
  foreach column $pair_of_columns {
    set column_net [trunk_wire clock_trunk_$column $half_x $column $gate_y $half_net]
    foreach gate [dict get $gates_by_x $column] {
      [$gate findITerm CLK] connect $column_net
    }
  }
}
detailed_placement

# Long leaves
# The column registers stand in a line under their slices' pins, so some of their leaf clusters
# are long. A leaf buffer whose registers see more than 30 ps of clock slew at SS gets a stronger
# cell. At 40 ps, one leaf of the write engine's registers came out at 75 ps at TT once routed and
# extracted (third top), against the 60 ps limit, so the bar leaves room for the routed wire.
set_propagated_clock [all_clocks]
set upsized [upsize_long_leaves 30.0 placement]
puts "leaf buffers upsized: $upsized"
# A leaf on BUFx24 that is still long is split, in two rounds. The routed leaves read about twice
# the placement estimate, so the bar is 25 ps at SS and the span 40 um.
set split [concat [split_long_leaves 25.0 40.0] [split_long_leaves 25.0 40.0]]
set leaves [open $report.leaves.rpt w]
puts $leaves "leaf buffers upsized: $upsized"
puts $leaves "leaves split on BUFx24: [llength $split]"
puts $leaves [join $split "\n"]
close $leaves

# Slice insertion delays at SS and FF
load_slice_insertion

# Clock balance
# Every group of a clock is aimed at one arrival at SS and one at FF. The slices' registers are
# clocked at their root gate's arrival, plus the gate and its wire to the slice pin, plus the
# slice's insertion delay, and count as one group each. Delay buffers go ahead of a group's
# driver. What every group of a trunk needs goes once ahead of the trunk's root, and what every
# group of an eighth needs goes ahead of its tap, so that the delay is shared by as many paths as
# possible and costs no derate between them.
foreach pair $root_gates {
  lappend groups [list [lindex $pair 0] [[lindex $pair 0] findITerm CLK] slice]
}
# {index clock slow fast low high count} of each group, with the mean arrivals at SS and FF and
# the spread at SS
proc group_arrivals {} {
  estimate_parasitics -placement
  array set times {}
  dict for {clock pins} [::clock_arrival::latencies {pce_slice}] {
    dict for {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[info exists ::group_of($name)]} {
        foreach corner {slow fast} {
          lappend times($::group_of($name),$corner) [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
    }
  }
  set arrivals {}
  set index 0
  foreach group $::groups {
    lassign $group driver input clock
    if {$clock eq "slice"} {
      set slice [lindex $::root_gates [expr {$index - [llength $::groups] + 8}] 1]
      set slice_pin [$slice getName]/clk
      set slew [get_property [get_pins $slice_pin] slew_max_rise]
      set slow [expr {[clock_arrival_at $slice_pin slow] + [insertion_at slow $slew]}]
      set fast [expr {[clock_arrival_at $slice_pin fast] + [insertion_at fast $slew]}]
      lappend arrivals [list $index clk $slow $fast $slow $slow 0]
    } else {
      if {![info exists times($index,slow)]} {
        error "cts: no clock arrival at the registers of [[lindex $group 0] getName]"
      }
      set means {}
      foreach corner {slow fast} {
        set values $times($index,$corner)
        lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      set values $times($index,slow)
      lappend arrivals [list $index $clock {*}$means [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    incr index
  }
  return $arrivals
}

# One BUFx2 adds about 18 ps at SS but only 10 ps at FF, so delay buffers alone cannot align a
# group that is on time at SS and late at FF. The SS target is the latest group's arrival. The
# FF target lies in the middle of the FF errors that would be left once every group met the SS
# target, and each group's count keeps the larger of its two errors smallest.
set delay_step {slow 18.0 fast 10.0}
proc targets {arrivals} {
  set target {}
  foreach arrival $arrivals {
    lassign $arrival index clock slow
    if {![dict exists $target $clock] || $slow > [dict get $target $clock slow]} {
      dict set target $clock slow $slow
    }
  }
  set ratio [expr {[dict get $::delay_step fast] / [dict get $::delay_step slow]}]
  set residuals {}
  foreach arrival $arrivals {
    lassign $arrival index clock slow fast
    dict lappend residuals $clock [expr {$fast + $ratio * ([dict get $target $clock slow] - $slow)}]
  }
  dict for {clock values} $residuals {
    dict set target $clock fast \
      [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $target
}
proc delay_count {arrival target} {
  lassign $arrival index clock slow fast
  set best 0
  set best_error {}
  for {set count 0} {$count <= 60} {incr count} {
    set slow_error [expr {$slow + $count * [dict get $::delay_step slow] - [dict get $target slow]}]
    set fast_error [expr {$fast + $count * [dict get $::delay_step fast] - [dict get $target fast]}]
    set error [expr {max(abs($slow_error), abs($fast_error))}]
    if {$best_error eq "" || $error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}
set delay_count 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}
proc least {entries} {
  return [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
}
proc reduced {entries common} {
  return [lmap entry $entries {list [lindex $entry 0] [expr {[lindex $entry 1] - $common}]}]
}
# Verdict registers one delay step early
# The verdict registers capture the slices' verdicts, which the slices hold only 20 ps after their
# mean clock. On the sixth top they came out 36 ps after the slices at SS once routed, where the
# tree had them within 10 ps, and the top's repair against the budget views then needed about 800
# hold buffers in front of them at the tree. Their groups are aimed one delay step (18 ps at SS,
# 10 ps at FF) ahead of the common target, which the plan's window of 20 ps allows, so that the
# routed top keeps them inside it. Their setup from the slices has over 500 ps to spare.
set verdict_groups {}
foreach name [array names group_of u_reducer.verdict_q*] {
  if {$group_of($name) ni $verdict_groups} {
    lappend verdict_groups $group_of($name)
  }
}
puts "verdict register groups aimed one step early: [llength $verdict_groups]"
proc group_target {index target} {
  if {$index in $::verdict_groups} {
    return [dict create slow [expr {[dict get $target slow] - [dict get $::delay_step slow]}] \
      fast [expr {[dict get $target fast] - [dict get $::delay_step fast]}]]
  }
  return $target
}

# Delay buffers of each group, with the shared parts ahead of the roots and taps in the first pass
proc balance {shared} {
  set arrivals [group_arrivals]
  set target [targets $arrivals]
  set counts {}
  foreach arrival $arrivals {
    lassign $arrival index clock
    set family [lindex $::groups $index 2]
    dict lappend counts $family \
      [list $index [delay_count $arrival [group_target $index [dict get $target $clock]]]]
  }
  foreach family {clk slice reg_clk} {
    if {![dict exists $counts $family]} {
      continue
    }
    if {$family eq "slice"} {
      set root [$::gate_root_buffer findITerm A]
    } else {
      set root [[dict get $::register_roots $family] findITerm A]
    }
    set entries [dict get $counts $family]
    if {$shared} {
      set common [least $entries]
      delay_chain $root $common clock_delay_ delay_count
      set entries [reduced $entries $common]
    }
    if {$shared && $family ne "slice"} {
      set by_tap {}
      foreach entry $entries {
        dict lappend by_tap [dict get $::group_tap [lindex $entry 0]] $entry
      }
      set entries {}
      dict for {segment tap_entries} $by_tap {
        set common [least $tap_entries]
        delay_chain [[net_driver [dict get $::taps $family $segment]] findITerm A] $common \
          clock_delay_ delay_count
        lappend entries {*}[reduced $tap_entries $common]
      }
    }
    foreach entry $entries {
      lassign $entry index count
      delay_chain [lindex $::groups $index 1] $count clock_delay_ delay_count
    }
  }
  detailed_placement
}
set gate_root_buffer [$block findInst clock_trunk_middle]
balance 1
balance 0
balance 0

set arrivals [group_arrivals]
set target [targets $arrivals]
set balance [open $report.clock_balance.rpt w]
foreach corner {slow fast} {
  puts $balance "slice insertion delay at $corner against clock pin slew:\
    [dict get $slice_insertion $corner]"
}
puts $balance [format "targets at SS and FF: clk %.1f and %.1f ps, reg_clk %.1f and %.1f ps" \
  [dict get $target clk slow] [dict get $target clk fast] \
  [dict get $target reg_clk slow] [dict get $target reg_clk fast]]
puts $balance "delay buffers $delay_count, leaf buffers upsized $upsized"
puts $balance "verdict register groups aimed one delay step early: [join [lmap index \
  [lsort -integer $verdict_groups] {[lindex $groups $index 0] getName}] {, }]"
puts $balance [format "%-40s %-8s %9s %8s %8s %8s %8s %8s %8s" group clock registers \
  "SS mean" low high offset "FF mean" offset]
foreach arrival $arrivals {
  lassign $arrival index clock slow fast low high count
  lassign [lindex $groups $index] driver input family
  puts $balance [format "%-40s %-8s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [$driver getName] \
    $family $count $slow $low $high [expr {$slow - [dict get $target $clock slow]}] $fast \
    [expr {$fast - [dict get $target $clock fast]}]]
}
close $balance

# Constraints on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Timing repair at both corners
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report.skew_before_repair.rpt
repair_design -slew_margin 20 -cap_margin 10
# Buffer removal stays off: it took the repeaters out of the broadcast register's wires to the
# far columns and left 460 ps of bare wire (-16 ps at SS after the tree).
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 8
detailed_placement
estimate_parasitics -placement
global_connect
check_placement -verbose

# Trunk nets at triple spacing
# On the third top the register trunk's segments were balanced within 10 ps at the tree, but the
# routed west segments ran beside dense signal wires and carried 7 to 17 fF of coupling each,
# against 0.5 to 9 fF in the east (same lengths, 61 um of M6 each), and the west groups came out
# up to 60 ps after the east ones at SS. Every clock net that drives no register (trunks, taps,
# delay chains, the gates' feeds to the slices) keeps three times the minimum spacing, which the
# tree's wire estimate, having no coupling, then describes more closely.
create_ndr -name clock_trunk -spacing {M5 0.072 M6 0.096 M7 0.096}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"
      || [llength [$net getITerms]] < 2} {
    continue
  }
  if {[llength [register_pins $net]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets at triple spacing: $trunk_nets"

write_db $::env(LEVEL_DIR)/5_cts.odb

source $::env(FLOW_DIR)/scripts/cts_reports.tcl
