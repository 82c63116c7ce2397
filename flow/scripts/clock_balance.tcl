# Clock balance of the top's register groups against the slices
# Shared by the tree stage, which balances on the tree's wire estimate, and the ECO, which
# balances again on the routed database's extraction. The slice's tree stage takes the delay
# chains from here as well.

# Delay chain ahead of a clock pin
# The BUFx2 cells stand between the pin and its net, at the pin's cell unless a location is given.
# Each is named by the prefix and the next number of the named global count.
proc delay_chain {pin count prefix counter {location ""}} {
  upvar #0 $counter number
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$location eq ""} {
    set location [[$pin getInst] getLocation]
  }
  lassign $location x y
  set net [$pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name $prefix$number
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr number
  }
  if {$count > 0} {
    $pin disconnect
    $pin connect $net
  }
}

# Slice insertion delays at SS and FF
# Each view file gives the mean clock arrival at the slice's registers against the slew at its
# clock pin. The flow names the SS file, and the FF file lies beside it.
proc insertion_table {file} {
  set points {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew mean]} {
      lappend points [list $slew $mean]
    }
  }
  close $channel
  if {[llength $points] < 2} {
    error "clock balance: no slice insertion delays in $file"
  }
  return $points
}
proc load_slice_insertion {} {
  set slow_clock $::env(BLOCK_CLOCK_slow)
  if {[info exists ::env(BLOCK_CLOCK_fast)]} {
    set fast_clock $::env(BLOCK_CLOCK_fast)
  } else {
    set fast_clock [file join [file dirname $slow_clock] \
      [string map {_slow.clock _fast.clock} [file tail $slow_clock]]]
  }
  set ::slice_insertion [dict create slow [insertion_table $slow_clock] \
    fast [insertion_table $fast_clock]]
}
proc insertion_at {corner slew} {
  set points [dict get $::slice_insertion $corner]
  if {$slew > [lindex $points end 0]} {
    error "clock balance: slew $slew ps at a slice clock pin lies beyond the insertion table"
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low slew0 mean0
    lassign $high slew1 mean1
    if {$slew <= $slew1} {
      return [expr {$mean0 + ($mean1 - $mean0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    }
  }
}

# Register clock pins on a net, clock gates left out
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Long leaves
# A leaf buffer whose registers see more clock slew at SS than the bar gets the next stronger
# cell. On placement estimates the parasitics are estimated again and a second round follows. On
# an extraction one round is made on clock nets alone, since a resized cell's wires are routed
# again afterwards. Returns the count of resized buffers.
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}
proc upsize_long_leaves {bar parasitics} {
  set block [ord::get_db_block]
  set stronger {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set rounds [expr {$parasitics eq "placement" ? 2 : 1}]
  set upsized 0
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst [$block getInsts] {
      set strength [lsearch $stronger [[$inst getMaster] getName]]
      if {$strength < 0 || $strength == [llength $stronger] - 1} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [register_pins $output]] == 0
          || ($parasitics ne "placement" && [$output getSigType] ne "CLOCK")
          || [leaf_slew $output] <= $bar} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $stronger $strength+1]]
      incr upsized
    }
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
  }
  return $upsized
}

# Long leaves on the strongest cell
# A leaf buffer already on BUFx24 whose registers still see more than the bar, or whose loads
# spread over more than the span (width plus height, in um), is split in two: its loads (registers
# and any clock gate) are divided at the median of the wider axis, the second half gets a BUFx24 of
# its own on the same input net at the centre of that half, and the first buffer moves to the
# centre of the first half. Both halves keep the leaf's input, so their arrival stays the leaf's,
# less the wire saved. On the sixth top two such leaves (9 and 10 registers of the spine's direct
# groups, spread over 97 um) came out at 101 and 55 ps at SS once routed, where the placement
# estimate read about 50 ps, and no stronger cell was left. Returns the split leaves as report lines.
set leaf_split_count 0
proc split_long_leaves {bar span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set lines {}
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [register_pins $output]] < 4} {
      continue
    }
    set points {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
      }
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [ord::dbu_to_microns [expr {$width + $height}]]
    set slew [leaf_slew $output]
    if {$slew <= $bar && $extent <= $span} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set name "clock_leaf_split_$::leaf_split_count"
    incr ::leaf_split_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach point [lrange $points $half end] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] cell [list $inst $buffer] {
      set x 0
      set y 0
      foreach point $part {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
      }
      $cell setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $cell setPlacementStatus PLACED
    }
    lappend lines [format "%-36s %3d loads over %6.1f um, %6.1f ps at SS: halves of %d and %d" \
      [$inst getName] [llength $points] $extent $slew $half [expr {[llength $points] - $half}]]
  }
  estimate_parasitics -placement
  return $lines
}

# Clock leaves still over a bar, whatever their cell, as report lines
proc long_leaves_left {bar} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"
        && [llength [register_pins $output]] > 0} {
      set slew [leaf_slew $output]
      if {$slew > $bar} {
        lappend lines [format "%-32s %-22s %4d registers %6.1f ps" [$inst getName] \
          [[$inst getMaster] getName] [llength [register_pins $output]] $slew]
      }
    }
  }
  return $lines
}

# Rise arrival of the clock at a pin, at one corner, in ps
proc clock_arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The group that clocks a register: the clock gate or group buffer behind its clock pin, through
# the tree's buffers
proc clock_group_of {net} {
  if {[info exists ::group_of_net([$net getName])]} {
    return $::group_of_net([$net getName])
  }
  set group ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_group_* [$inst getName]]} {
      set group $inst
    } elseif {[string match BUF* $master] && ![string match clock_delay_* [$inst getName]]
        && [[$inst findITerm A] getNet] ne "NULL"} {
      set group [clock_group_of [[$inst findITerm A] getNet]]
    }
  }
  set ::group_of_net([$net getName]) $group
  return $group
}

# Routed balance
# At SS the slow delay buffer adds about 18 ps and at FF about 10 ps. Each register group of clk
# whose mean arrival lies more than the tolerance from the slices' mean arrival gets delay buffers
# ahead of its input, or loses delay buffers of its own chain, by the count that keeps the larger
# of its SS and FF errors smallest. Only a chain that feeds the group alone is shortened. Returns
# the lines of a report.
proc balance_routed_groups {tolerance} {
  set block [ord::get_db_block]
  array unset ::group_of_net
  set step {slow 18.0 fast 10.0}
  array unset early
  # Arrivals exist only once timing has been updated.
  sta::worst_slack -max

  # The slices' mean arrival
  set slice_means {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "pce_slice"} {
        continue
      }
      set pin [$inst getName]/clk
      set slew [get_property [get_pins $pin] slew_max_rise]
      set sum [expr {$sum + [clock_arrival_at $pin $corner] + [insertion_at $corner $slew]}]
      incr count
    }
    dict set slice_means $corner [expr {$sum / $count}]
  }

  # The groups' mean arrivals
  array set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {pce_slice}] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set group [clock_group_of [$iterm getNet]]
    if {$group eq ""} {
      continue
    }
    if {[string match u_reducer.verdict_q* [[$iterm getInst] getName]]} {
      set early([$group getName]) 1
    }
    foreach corner {slow fast} {
      lappend times([$group getName],$corner) [sta::time_sta_ui [dict get $corners $corner]]
    }
  }

  set lines [list [format "slices' mean arrival: %.1f ps at SS, %.1f ps at FF" \
    [dict get $slice_means slow] [dict get $slice_means fast]]]
  lappend lines [format "%-24s %9s %8s %8s %8s %8s %6s" group registers "SS mean" offset \
    "FF mean" offset change]
  set added 0
  set removed 0
  foreach key [lsort [array names times *,slow]] {
    set name [string range $key 0 end-5]
    set group [$block findInst $name]
    # Verdict register groups are aimed one delay step ahead of the slices, as at the tree.
    set errors {}
    foreach corner {slow fast} {
      set values $times($name,$corner)
      set aim [expr {[dict get $slice_means $corner] - ([info exists early($name)] ? [dict get $step $corner] : 0)}]
      dict set errors $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $aim}]
    }
    set input [expr {[string match ICG* [[$group getMaster] getName]] ? "CLK" : "A"}]
    set input [$group findITerm $input]

    # Removable buffers: the chain of delay buffers that feeds this group alone
    set chain {}
    set net [$input getNet]
    while {[llength [$net getITerms]] == 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }

    set best 0
    set best_error ""
    for {set count [expr {-[llength $chain]}]} {$count <= 12} {incr count} {
      set error [expr {max(abs([dict get $errors slow] + $count * [dict get $step slow]),
        abs([dict get $errors fast] + $count * [dict get $step fast]))}]
      if {$best_error eq "" || $error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    set now [expr {max(abs([dict get $errors slow]), abs([dict get $errors fast]))}]
    if {$now <= $tolerance || $now - $best_error < [dict get $step fast]} {
      set best 0
    }
    set values_slow $times($name,slow)
    set values_fast $times($name,fast)
    lappend lines [format "%-24s %9d %8.1f %8.1f %8.1f %8.1f %6d%s" $name \
      [llength $values_slow] \
      [expr {[tcl::mathop::+ {*}$values_slow] / [llength $values_slow]}] [dict get $errors slow] \
      [expr {[tcl::mathop::+ {*}$values_fast] / [llength $values_fast]}] [dict get $errors fast] \
      $best [expr {[info exists early($name)] ? " (aimed one step early)" : ""}]]

    if {$best < 0} {
      foreach buffer [lrange $chain 0 [expr {-$best - 1}]] {
        set output [[$buffer findITerm Y] getNet]
        set source [[$buffer findITerm A] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        foreach iterm $loads {
          $iterm connect $source
        }
        incr removed
      }
    } elseif {$best > 0} {
      delay_chain $input $best clock_balance_delay_ balance_delay_count
      incr added $best
    }
  }
  lappend lines "delay buffers added $added, removed $removed"
  return $lines
}
set balance_delay_count 0
