# Last slew repairs of the ECO: nets near the slew limit routed again from M4 up, then a threshold
# swap of the drivers of the misses left, with every other wire kept
#
# The ECO's passes leave a few load pins at the slew limit on the extraction, at the end of nets
# that run 115 to 140 um along the spine, much of it on M2 (46 ohm/um, against 12 to 20 on M4 to
# M7), so that the wire's own RC sets the slew, whatever drives it; sign-off's extraction reads
# such pins within a few tenths of a ps of the flow's. A repair by the resizer reroutes the net and
# every net within 1 um of the changed cell, and such reroutes in the spine made new misses
# elsewhere (runs/top_eco_9.rst).
#
# So each net with a load pin over ECO_SLEW_TARGET (ps, below the limit) at either corner is routed
# again, alone with every other wire held, from M4 up (flow/scripts/eco_route.tcl), one net a
# session, and keeps its new wire only where that lowers its slews and keeps its loads' hold (see
# below). A new wire on M4 to M6 is not always faster: its vias and its neighbours count too, and a
# trial on top-eco-12's wires took one net from 318.9 to 365.1 ps.
#
# An RVT cell and its LVT twin share one footprint and the same pin shapes (the stage compares both
# before a swap), so the driver of a miss left can take the LVT twin with every wire left as
# routed. On the slice's routed wires the swap took 4.5 to 17.9% off the slew at such load pins
# (48 swaps on a trial with the limit cut to 200 ps on a scratch copy of its constraints). SLVT
# stays out, as in every repair. A swap stands only where the load pin's slew falls and the hold
# slack through the driver's output stays at the hold margin or above (or where it was); the others
# are undone. The stage reports each net and miss and what was done with it.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/wire_steps.tcl
read_db $::env(LEVEL_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(REPORT_DIR)/5_3_eco_slew.rpt
set ::clock_tree_built 1
read_constraints
set target $::env(ECO_SLEW_TARGET)
set hold_margin 4.0

# Extraction, as the ECO's passes make it (flow/scripts/eco.tcl): the wires wait in their nets'
# global wires while the extractor rewrites them and are put back unchanged, patches included.
define_process_corner -ext_model_index 0 X
proc extract {} {
  set spef $::env(LEVEL_DIR)/5_3_eco_slew.spef
  set routed {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend routed $net
    }
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach net $routed {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net 0] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  sta::delays_invalid
}

# Load pins over the slew limit at either corner, from the checker's report; with a limit, over that
# limit where the Liberty's is higher. The timer takes the lower of the design's limit and a pin's
# own, so a design limit far above every pin's puts the Liberty's limits back.
proc slew_misses {{limit ""}} {
  set file $::report.check
  if {$limit ne ""} {
    set_max_transition $limit [current_design]
  }
  tee -quiet -file $file {report_check_types -max_slew -violators}
  if {$limit ne ""} {
    set_max_transition 1e9 [current_design]
  }
  set stream [open $file]
  set misses {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      lappend misses [list $pin $limit $slew]
    }
  }
  close $stream
  file delete $file
  return $misses
}

proc find_iterm {pin} {
  # The report prints a generate block's name as the netlist writes it; the database keeps its
  # brackets escaped.
  set iterm [$::block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  return $iterm
}

proc net_driver {net} {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  return $driver
}

# A master's pin shapes, to compare twins
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc lvt_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_R $name]} {
    return ""
  }
  set twin [$::db findMaster "[string range $name 0 end-1]L"]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
      || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

# After swapMaster the incremental timing left stale figures (a worst setup slack of -651.7 ps on
# the slice where every path met its check, in a trial here), so each measurement after a change
# times the design again in full.
proc pin_value {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# A net's load pins by name, as the timer names them
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [string map {\\ ""} [$iterm getName]]
    }
  }
  return $loads
}

# A net's wire length by layer, in um, from its path shapes
proc layer_lengths {net} {
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set box [$shape getBox]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
  }
  return [join $text ", "]
}

# One held route of the given nets from M4 up (flow/scripts/eco_route.tcl), their old wires gone;
# the session's router marker count is returned. The route session takes the level's global-route
# setting from the script that CROSSINGS names (reserve_channels, which at the top also sets the
# layer range); this step hands it a script of its own, written here, that calls the level's and
# then moves the signal layers' bottom to M4. The detailed route keeps the level's layers, so it
# reaches the pins as before, within guides that leave M2 and M3 but at the pins.
proc layer_hook {} {
  set hook $::env(LEVEL_DIR)/5_3_eco_slew_layers.tcl
  set stream [open $hook w]
  puts $stream "# Written by flow/scripts/eco_slew.tcl for its route sessions"
  if {[info exists ::env(CROSSINGS)]} {
    puts $stream [list source [file normalize $::env(CROSSINGS)]]
    puts $stream "rename reserve_channels reserve_level_channels"
  } else {
    puts $stream "proc reserve_level_channels {} {}"
  }
  puts $stream {proc reserve_channels {} {
  reserve_level_channels
  set_routing_layers -signal M4-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
}}
  close $stream
  return $hook
}

proc route_from_m4 {names attempt} {
  foreach name $names {
    odb::dbWire_destroy [[$::block findNet $name] getWire]
  }
  set def $::env(LEVEL_DIR)/5_3_eco_slew.def
  set routes $::env(LEVEL_DIR)/5_3_eco_slew_routes.txt
  write_def $def
  file delete $routes
  set log $::env(LEVEL_DIR)/logs/5_3_eco_slew_route_$attempt.log
  if {[catch {exec env ECO_DEF=$def ECO_ROUTES=$routes ECO_REPORT=$::env(REPORT_DIR)/5_3_eco_slew \
      CROSSINGS=[layer_hook] openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco_route.tcl \
      > $log 2>@1} message]} {
    error "eco slew: route session failed, see $log"
  }
  set stream [open $routes]
  gets $stream line
  if {![regexp {^# markers (\d+)$} $line -> markers]} {
    error "eco slew: $routes has no marker count"
  }
  while {[gets $stream line] >= 0} {
    lassign $line name steps
    if {$name ni $names} {
      error "eco slew: the route session gave back $name, which it was not given"
    }
    set_wire_steps [$::block findNet $name] $steps
  }
  close $stream
  file delete $def $routes
  foreach name $names {
    if {[[$::block findNet $name] getWire] eq "NULL"} {
      error "eco slew: $name came back without a wire"
    }
  }
  return $markers
}

extract
set out [open $report w]
puts $out [format "before the step: setup at SS %.1f ps, hold at FF %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Nets near the slew limit, routed again from M4 up with every other wire held
set near [slew_misses $target]
puts $out "load pins over $target ps at either corner on the extraction: [llength $near]"
set nets [dict create]
foreach miss $near {
  lassign $miss pin limit slew
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "eco slew: $pin is not a connected cell pin of the database"
  }
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
      || [llength [$net getBTerms]] > 0 || [net_driver $net] eq "" || [$net getWire] eq "NULL"} {
    puts $out "  $pin $slew ps: net [$net getName] is not a routed signal net between cells, left"
    continue
  }
  dict lappend nets [$net getName] $pin
}
# One net a session, worst first, so that each is judged on its own wire: it stands if the slew
# falls at each of its loads over the target, no other load of the net rises over the target, and
# the hold slack at each load stays at the hold margin or above (or where it was, if it was
# below); otherwise it gets its old wire back, which
# no other wire has taken, since only this net was routed. Nets that stand are held in the
# sessions after.
set order [lsort -real -decreasing -index 1 [lmap name [dict keys $nets] {
  list $name [tcl::mathfunc::max {*}[lmap pin [dict get $nets $name] {pin_value $pin slew_max}]]
}]]
set kept {}
set attempt 0
foreach entry $order {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  set pins [dict get $nets $name]
  set old_wire [wire_steps [$net getWire]]
  set old_layers [layer_lengths $net]
  # Figures of this net as the earlier sessions left it
  set slews_before [lmap pin $pins {pin_value $pin slew_max}]
  set loads [net_loads $net]
  set load_slews_before [lmap pin $loads {pin_value $pin slew_max}]
  set holds_before [lmap pin $loads {pin_value $pin slack_min}]
  set start [clock seconds]
  set markers [route_from_m4 [list $name] [incr attempt]]
  extract
  set slews [lmap pin $pins {pin_value $pin slew_max}]
  set load_slews [lmap pin $loads {pin_value $pin slew_max}]
  set holds [lmap pin $loads {pin_value $pin slack_min}]
  set verdict stands
  foreach pin $loads old $load_slews_before new $load_slews {
    if {$new > $old && ($pin in $pins || $new > $target)} {
      set verdict "slew rose to [format %.1f $new] ps at $pin, old wire put back"
    }
  }
  foreach pin $loads old $holds_before new $holds {
    if {$new < min($old, $hold_margin)} {
      set verdict "hold fell to [format %.1f $new] ps at $pin, old wire put back"
    }
  }
  puts $out [format "  %s (%d s, %d router markers): slew %s -> %s ps; worst hold at its loads %.1f -> %.1f ps; %s" \
    $name [expr {[clock seconds] - $start}] $markers \
    [join [lmap v $slews_before {format %.1f $v}] /] [join [lmap v $slews {format %.1f $v}] /] \
    [tcl::mathfunc::min {*}$holds_before] [tcl::mathfunc::min {*}$holds] $verdict]
  puts $out "    wire (um) before: $old_layers"
  puts $out "    wire (um) routed: [layer_lengths $net]"
  if {$verdict eq "stands"} {
    lappend kept $name
  } else {
    set_wire_steps $net $old_wire
    extract
  }
}
puts $out "nets routed again and kept: [llength $kept] of [dict size $nets]"

# Threshold swaps on the misses left
set misses [slew_misses]
puts $out "slew misses at either corner before the swaps: [llength $misses]"
set swapped 0
foreach miss $misses {
  lassign $miss pin limit slew
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco slew: $pin is not a connected cell pin of the database"
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    puts $out "  $pin $slew ps (limit $limit): no cell drives its net, left"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set twin [lvt_twin $master]
  if {$twin eq ""} {
    puts $out "  $pin $slew ps (limit $limit): driver [$inst getName] is [$master getName], not an RVT cell with an LVT twin of its footprint, left"
    continue
  }
  set driver_pin [$driver getName]
  set hold_before [pin_value $driver_pin slack_min]
  set slew_before [pin_value $pin slew_max]
  $inst swapMaster $twin
  sta::delays_invalid
  set hold_after [pin_value $driver_pin slack_min]
  set slew_after [pin_value $pin slew_max]
  set floor [expr {min($hold_before, $hold_margin)}]
  if {$slew_after < $slew_before && $hold_after >= $floor} {
    incr swapped
    set verdict "kept"
  } else {
    $inst swapMaster $master
    sta::delays_invalid
    set verdict "undone"
  }
  puts $out [format "  %s %s ps (limit %s): driver %s %s -> %s, slew %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps, %s" \
    $pin $slew $limit [$inst getName] [$master getName] [$twin getName] $slew_before $slew_after \
    $hold_before $hold_after $verdict]
}
set left [slew_misses]
puts $out "swaps kept: $swapped"
puts $out "slew misses at either corner after the step: [llength $left]"
foreach miss $left {
  puts $out "  [join $miss { }]"
}
set near_left [slew_misses $target]
puts $out "load pins over $target ps after the step: [llength $near_left]"
foreach miss $near_left {
  puts $out "  [join $miss { }]"
}
puts $out [format "after the step: setup at SS %.1f ps, hold at FF %.1f ps" [sta::worst_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast]]
close $out
puts "eco slew: [llength $kept] nets routed again, [llength $misses] misses, $swapped swaps kept,\
  [llength $left] misses left"

write_db $::env(LEVEL_DIR)/5_3_eco.odb
