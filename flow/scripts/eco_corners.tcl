# Line-end patches for the corner spacing that the held route leaves
#
# The held route (flow/scripts/eco_route.tcl) reads every kept wire as a fixed shape, and the router
# checks corner spacing only from the corners of the net it routes. A kept line end that lies
# diagonal to a new one, under 20 nm away on the next track, therefore goes unseen (sign-off's
# M2.S.6 and M3.S.6). Here the router's own checker finds such pairs on the routed database, and
# each pair gets a patch that carries one of the two line ends on along its track until the two
# overlap by 4 nm. The corner pair then becomes two parallel edges at the track spacing, which the
# rules allow.
#
# A carried line end can come within a third net's end-of-line spacing or keep-out (on M3, 31 nm
# end to end). The checker sees that only in the next session, so round 3 takes back each patch of
# round 2 that a marker other than a corner pair names and touches, and carries the pair's other
# line end in its place.
#
# The same blindness leaves end-of-line pairs of the route itself: a held line end whose keep-out a
# new wire enters. A patch cannot clear those, so round 1 routes the nets of every marker that is
# not a corner pair again, together, with every other wire held (flow/scripts/eco_route.tcl); each
# of two such nets then sees the other's line ends. That route can leave corner pairs of its own,
# so the patches come after it, in rounds 2 and 3, and round 4 checks what is left.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/wire_steps.tcl
read_db $::env(LEVEL_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)/5_3_eco_corners

# Check grid
# On the route's 0.57 um gcell grid the checker reported 229 markers more than sign-off on the
# seventh top's ECO wires (end-of-line keep-out and spacing at gcell edges), so it runs on a 2 um
# grid, and the route's grid is put back before the database is written.
set grid [$block getGCellGrid]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  error "eco corners: the gcell grid has more than one pattern"
}
set pattern_x [$grid getGridPatternX 0]
set pattern_y [$grid getGridPatternY 0]
set die [$block getDieArea]
set step [expr {2 * $dbu}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Markers of a checker report: type, nets, box and layer
proc read_markers {file} {
  set dbu [$::block getDbUnitsPerMicron]
  set markers {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lappend markers [list $type $nets $box $layer]
    } elseif {[string trim $line] ne ""} {
      error "eco corners: unparsed line in $file: $line"
    }
  }
  close $stream
  return $markers
}

proc check {name area} {
  set file $::report.$name.rpt
  drt::check_drc -box $area -output_file $file -marker_name eco_$name
  set markers [read_markers $file]
  set kinds [dict create]
  foreach marker $markers {
    dict incr kinds "[lindex $marker 0] on [lindex $marker 3]"
  }
  puts "eco corners: check $name, [llength $markers] markers"
  dict for {kind count} $kinds {
    puts "  $count $kind"
  }
  return $markers
}

proc marker_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# A net's rectangles on one layer within a box: wire segments, via enclosures and patches
proc layer_rects {net layer_name box} {
  lassign $box x0 y0 x1 y1
  set rects {}
  set wire [$net getWire]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set outline [$shape getBox]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend rects [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set dx [expr {[$outline xMin] - [$via_box xMin]}]
      set dy [expr {[$outline yMin] - [$via_box yMin]}]
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend rects [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      }
    }
  }

  # Patches lie at offsets from their path's last point, outside the path iterator
  set layer ""
  foreach step [wire_steps $wire] {
    switch -- [lindex $step 0] {
      path - junction - short - vwire {
        set layer [lindex $step end-1]
      }
      point - point_ext {
        lassign [lrange $step 2 3] x y
      }
      rect {
        if {$layer eq $layer_name} {
          lassign [lrange $step 1 4] a b c d
          lappend rects [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        }
      }
    }
  }

  set near {}
  foreach rect $rects {
    lassign $rect a b c d
    if {$c >= $x0 && $a <= $x1 && $d >= $y0 && $b <= $y1} {
      lappend near $rect
    }
  }
  return $near
}

# Gaps between two rectangles along x and y, negative where they overlap
proc gaps {r s} {
  lassign $r a b c d
  lassign $s e f g h
  list [expr {max($e - $c, $a - $g)}] [expr {max($f - $d, $b - $h)}]
}

# The patch that carries rectangle r along the axis until it overlaps s by overlap
proc extension {r s axis overlap} {
  lassign $r a b c d
  lassign $s e f g h
  if {$axis eq "x"} {
    if {$e >= $c} {
      return [list $c $b [expr {$e + $overlap}] $d]
    }
    return [list [expr {$g - $overlap}] $b $a $d]
  }
  if {$f >= $d} {
    return [list $a $d $c [expr {$f + $overlap}]]
  }
  return [list $a [expr {$h - $overlap}] $c $b]
}

proc add_patch {net layer_name rect} {
  lassign $rect a b c d
  set x [expr {($a + $c) / 2}]
  set y [expr {($b + $d) / 2}]
  set steps [wire_steps [$net getWire]]
  lappend steps [list path $layer_name ROUTED] [list point patch $x $y] \
    [list rect [expr {$a - $x}] [expr {$b - $y}] [expr {$c - $x}] [expr {$d - $y}]]
  set_wire_steps $net $steps
}

# Patches of one round
# A marker whose pair is not two diagonal line ends of routed wires at the track spacing or more
# is left for the report.
proc patch_round {markers side} {
  set margin [expr {round(0.1 * [$::block getDbUnitsPerMicron])}]
  set spacing [expr {round(0.018 * [$::block getDbUnitsPerMicron])}]
  set overlap [expr {round(0.004 * [$::block getDbUnitsPerMicron])}]
  set patches {}
  foreach marker $markers {
    lassign $marker type names box layer_name
    if {$type ne "Corner Spacing" || [llength $names] != 2} {
      continue
    }
    set nets [lmap name $names {marker_net $name}]
    if {"NULL" in $nets || [[lindex $nets 0] isSpecial] || [[lindex $nets 1] isSpecial]
        || [[lindex $nets 0] getWire] eq "NULL" || [[lindex $nets 1] getWire] eq "NULL"} {
      continue
    }
    set layer [$::tech findLayer $layer_name]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "x" : "y"}]
    lassign $box x0 y0 x1 y1
    set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]]

    # The diagonal pair of the two nets' rectangles whose gap is the marker's box
    # A line end between two of the other net's tracks faces both at the same distance, so the
    # nearest pair can be the wrong one (the seventh top's M2 marker at 906.97 um).
    set best {}
    foreach r [layer_rects [lindex $nets 0] $layer_name $window] {
      foreach s [layer_rects [lindex $nets 1] $layer_name $window] {
        lassign [gaps $r $s] gap_x gap_y
        if {$gap_x < 0 || $gap_y < 0} {
          continue
        }
        lassign $r a b c d
        lassign $s e f g h
        set gap [list [expr {min($c, $g)}] [expr {min($d, $h)}] [expr {max($a, $e)}] [expr {max($b, $f)}]]
        set mismatch 0
        foreach edge $gap corner $box {
          incr mismatch [expr {abs($edge - $corner)}]
        }
        if {$best eq "" || $mismatch < [lindex $best 0]} {
          set best [list $mismatch $r $s $gap_x $gap_y]
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best mismatch r s gap_x gap_y
    if {($axis eq "x" ? $gap_y : $gap_x) < $spacing} {
      continue
    }
    if {$side == 1} {
      set net [lindex $nets 0]
      set patch [extension $r $s $axis $overlap]
      set other [list [[lindex $nets 1] getName] [extension $s $r $axis $overlap]]
    } else {
      set net [lindex $nets 1]
      set patch [extension $s $r $axis $overlap]
      set other [list [[lindex $nets 0] getName] [extension $r $s $axis $overlap]]
    }
    if {[lsearch -exact -index 0 $patches [list [$net getName] $layer_name $patch]] >= 0} {
      continue
    }
    add_patch $net $layer_name $patch
    lappend patches [list [list [$net getName] $layer_name $patch] $other]
  }
  return $patches
}

# Take a patch back: the path, point and rectangle that add_patch appended
proc remove_patch {net layer_name rect} {
  lassign $rect a b c d
  set x [expr {($a + $c) / 2}]
  set y [expr {($b + $d) / 2}]
  set offsets [list [expr {$a - $x}] [expr {$b - $y}] [expr {$c - $x}] [expr {$d - $y}]]
  set steps [wire_steps [$net getWire]]
  for {set i 0} {$i + 2 < [llength $steps]} {incr i} {
    lassign [lrange $steps $i [expr {$i + 2}]] path point patch
    if {[lindex $path 0] eq "path" && [lindex $path 1] eq $layer_name
        && [lindex $point 0] eq "point" && [lrange $point 2 3] eq [list $x $y]
        && [lindex $patch 0] eq "rect" && [lrange $patch 1 4] eq $offsets} {
      set_wire_steps $net [lreplace $steps $i [expr {$i + 2}]]
      return
    }
  }
  error "eco corners: no patch of [$net getName] on $layer_name at $rect to take back"
}

# Round 2's patches that a marker other than a corner pair names and touches
# The marker's box may lie up to the end-to-end spacing beyond the carried line end.
proc patches_in_markers {patches markers} {
  set reach [expr {round(0.031 * [$::block getDbUnitsPerMicron])}]
  set found {}
  foreach record $patches {
    lassign [lindex $record 0] name layer_name rect
    lassign $rect a b c d
    foreach marker $markers {
      lassign $marker type names box marker_layer
      if {$type eq "Corner Spacing" || $marker_layer ne $layer_name
          || [lsearch -exact [lmap n $names {string map {\\ ""} $n}] [string map {\\ ""} $name]] < 0} {
        continue
      }
      lassign $box e f g h
      if {$g >= $a - $reach && $e <= $c + $reach && $h >= $b - $reach && $f <= $d + $reach} {
        lappend found $record
        break
      }
    }
  }
  return $found
}

# The regular signal nets of the markers that are not corner pairs
proc marker_signal_nets {markers} {
  set nets {}
  foreach marker $markers {
    lassign $marker type names
    if {$type eq "Corner Spacing"} {
      continue
    }
    foreach name $names {
      set net [marker_net $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
          && [$net getWire] ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Route of the given nets in a session of their own, every other wire held
# The session reads this database's DEF, routes the nets without a wire, and gives their wires
# back as text. A failed session or a net left without a wire stops the stage; the router's own
# markers are left to round 4's check.
proc route_again {nets} {
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  set def $::env(LEVEL_DIR)/5_3_eco_corners.def
  set routes $::env(LEVEL_DIR)/5_3_eco_corners_routes.txt
  write_def $def
  file delete $routes
  set log $::env(LEVEL_DIR)/logs/5_3_eco_corners_route.log
  if {[catch {exec env ECO_DEF=$def ECO_ROUTES=$routes ECO_REPORT=$::report \
      openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco_route.tcl > $log 2>@1} message]} {
    error "eco corners: route session failed, see $log"
  }
  set stream [open $routes]
  gets $stream line
  if {![regexp {^# markers (\d+)$} $line -> count]} {
    error "eco corners: $routes has no marker count"
  }
  puts "eco corners: the route session left $count router markers"
  while {[gets $stream line] >= 0} {
    lassign $line name steps
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco corners: routed net $name is not in the database"
    }
    set_wire_steps $net $steps
  }
  close $stream
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco corners: [$net getName] came back without a wire"
    }
  }
  file delete $def $routes
}

proc write_patches {patches} {
  set stream [open $::env(LEVEL_DIR)/5_3_eco_corners_patches.txt w]
  foreach record $patches {
    puts $stream [list $record]
  }
  close $stream
}

proc read_patches {} {
  set stream [open $::env(LEVEL_DIR)/5_3_eco_corners_patches.txt]
  set patches {}
  while {[gets $stream line] >= 0} {
    lappend patches [lindex $line 0]
  }
  close $stream
  return $patches
}

# One round a session
# The router's checker keeps the design it read at its first call, so a check after a change needs
# a session of its own. Each round checks the whole level. Round 1 routes the nets of the markers
# that are not corner pairs again; rounds 2 and 3 patch the corner pairs they find, the first
# carrying the first net of each marker on and the second the other net. Round 3 first takes back
# round 2's patches that made a marker other than a corner pair (a line end carried into a third
# net's end-of-line area, say) and carries the pair's other line end instead. Round 4 only checks.
set round $::env(ECO_CORNER_ROUND)
set markers [check round_$round [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set summary [open $report.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $summary "round $round check: [llength $markers] markers"
set nets {}
if {$round == 1} {
  set nets [marker_signal_nets $markers]
  puts $summary "round $round: [llength $nets] nets routed again"
  foreach net $nets {
    puts $summary "  [$net getName]"
  }
} elseif {$round < 4} {
  if {$round == 3} {
    set taken [patches_in_markers [read_patches] $markers]
    puts $summary "round $round: [llength $taken] patches of round 2 taken back, the other net's line end carried"
    foreach record $taken {
      lassign $record patch other
      lassign $patch name layer_name rect
      remove_patch [marker_net $name] $layer_name $rect
      lassign $other other_name other_rect
      add_patch [marker_net $other_name] $layer_name $other_rect
      puts $summary "  $name $layer_name [lmap value $rect {expr {$value / double($dbu)}}] ->\
        $other_name [lmap value $other_rect {expr {$value / double($dbu)}}]"
    }
  }
  set patches [patch_round $markers [expr {$round - 1}]]
  if {$round == 2} {
    write_patches $patches
  }
  puts $summary "round $round: [llength $patches] patches"
  foreach record $patches {
    lassign [lindex $record 0] name layer_name rect
    puts $summary "  $name $layer_name [lmap value $rect {expr {$value / double($dbu)}}]"
  }
}
close $summary
puts "eco corners: round $round, [llength $markers] markers"

if {$round < 4} {
  $grid resetGrid
  $grid addGridPatternX {*}$pattern_x
  $grid addGridPatternY {*}$pattern_y
  if {[llength $nets] > 0} {
    route_again $nets
  }
  write_db $::env(LEVEL_DIR)/5_3_eco.odb
}
