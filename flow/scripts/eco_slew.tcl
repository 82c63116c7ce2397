# Threshold swap of the drivers of the extraction's last slew misses, with every wire kept
#
# The ECO's passes leave a few load pins just over the slew limit at SS on the extraction: with the
# key inputs padded to 30 ps, the two passes of top-eco-10 left wire9808/A at 321.7 ps and
# wire9256/A at 321.3 ps against 320 ps. A repair by the resizer reroutes the net and every net
# within 1 um of the changed cell, and such reroutes in the spine made new misses elsewhere
# (runs/top_eco_9.rst). An RVT cell and its LVT twin share one footprint and the same pin shapes
# (the stage compares both before a swap), so the driver can take the LVT twin with every wire left
# as routed. On the slice's routed wires the swap took 4.5 to 17.9% off the slew at such load pins
# (48 swaps on a trial with the limit cut to 200 ps on a scratch copy of its constraints). SLVT
# stays out, as in every repair.
#
# A swap stands only where the load pin's slew falls and the hold slack through the driver's
# output stays at the ECO's hold margin or above (or where it was, if it was below); the others
# are undone. The stage reports each miss and what was done with it.

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(REPORT_DIR)/5_3_eco_slew.rpt
set ::clock_tree_built 1
read_constraints

# Extraction, as the ECO's passes make it (flow/scripts/eco.tcl): the wires wait in their nets'
# global wires while the extractor rewrites them and are put back unchanged, patches included.
define_process_corner -ext_model_index 0 X
set spef $::env(LEVEL_DIR)/5_3_eco_slew.spef
set routed {}
foreach net [$block getNets] {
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

# Load pins over the slew limit, from the checker's report
proc slew_misses {} {
  set file $::report.check
  tee -quiet -file $file {report_check_types -max_slew -violators}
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
# the slice where every path met its check, in a trial here), so each measurement after a swap
# times the design again in full.
proc pin_value {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

set hold_margin 4.0
set out [open $report w]
set misses [slew_misses]
puts $out [format "before the swaps: setup at SS %.1f ps, hold at FF %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
puts $out "slew misses at SS on the extraction before the swaps: [llength $misses]"
set swapped 0
foreach miss $misses {
  lassign $miss pin limit slew
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco slew: $pin is not a connected cell pin of the database"
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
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
puts $out "slew misses at SS on the extraction after the swaps: [llength $left]"
foreach miss $left {
  puts $out "  [join $miss { }]"
}
puts $out [format "after the swaps: setup at SS %.1f ps, hold at FF %.1f ps" [sta::worst_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast]]
close $out
puts "eco slew: [llength $misses] misses, $swapped swaps kept, [llength $left] misses left"

write_db $::env(LEVEL_DIR)/5_3_eco.odb
