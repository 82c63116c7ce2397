# Last repairs on the routed database, timed on its own extraction

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/wire_steps.tcl

# Passes of this session
# Without ECO_PASS, one session runs up to ECO_PASSES passes on the routed database. With ECO_PASS,
# it runs that one pass, on the routed database for the first and on the last pass's database after
# that. The top runs each pass in a session of its own: once the held route (ECO_ROUTER=held) had
# put new nets in without the global router seeing them, the second pass's first buffer insertion
# stopped the session in the global router's callback (grt::GlobalRouter::addDirtyNet).
if {[info exists ::env(ECO_PASS)]} {
  set first_pass $::env(ECO_PASS)
  set max_passes $::env(ECO_PASS)
} else {
  set first_pass 1
  set max_passes $::env(ECO_PASSES)
}
if {$first_pass == 1} {
  read_db $::env(LEVEL_DIR)/5_2_route.odb
} else {
  read_db $::env(LEVEL_DIR)/5_3_eco.odb
}
set block [ord::get_db_block]
set report $::env(REPORT_DIR)/5_3_eco

# With the held route, this session routes nothing, and the route stage's guides go. The top's
# second pass stopped in the global router's callback (grt::GlobalRouter::addDirtyNet) on its first
# buffer, which went onto a net of the first pass's; that net had no guide where the others had the
# route stage's. Which of the two (no guide, or a net made in an earlier session) the callback trips
# on was not found, so both are avoided: no net has a guide here, and a later pass buffers ahead of
# the earlier one's buffers (pad_input_hold).
set held_route [expr {[info exists ::env(ECO_ROUTER)] && $::env(ECO_ROUTER) eq "held"}]
if {$held_route} {
  foreach net [$block getNets] {
    $net clearGuides
  }
}
repair_setup
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set_macro_extension 2
if {[info exists ::env(CROSSINGS)]} {
  source $::env(CROSSINGS)
  reserve_channels
}
set ::clock_tree_built 1
read_constraints

# Extraction
# The estimates of global routing missed hold at FF by up to 11 ps on the SRAM address pins and
# left slew misses, so the repairs read the routed wires. ASAP7 has one set of extraction rules.
# extract_parasitics rewrites every wire in path order and drops the router's patches (all 37,276
# on the slice). Kept so, the slice's wires had 447,721 markers a third of the way through the
# router's first iteration. The wires therefore wait in their nets' global wires during extraction
# and are put back unchanged, so that the wires the repairs leave alone stay exactly as routed.
define_process_corner -ext_model_index 0 X
set spef $::env(LEVEL_DIR)/5_3_eco_pass.spef

proc extract {} {
  set routed {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend routed $net
    }
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::spef
  foreach net $routed {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net 0] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
  }
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

# Timing figures of one pass
proc timing {} {
  dict create \
    setup [sta::worst_slack -max -scene slow] \
    tns [sta::total_negative_slack -max -scene slow] \
    hold [sta::worst_slack -min -scene fast] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min] \
    electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    violated [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
      || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Cells and terminals, to find what a pass changed
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_terminals {} {
  set terminals {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

proc destroy_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route of the changed nets in this session
# Nets that keep their wires are not routed again by the global router and count as blockages, and
# their guides stay as the first route saved them. The router writes its congestion report only
# where overflow is left.
# With wires in the database, the detailed router's first three iterations route only the nets
# without one, but each still visits every region (18 minutes an iteration on the slice at four
# threads), and it may rip up kept wires near the new ones. The slice's router stopped in its third
# iteration on a pin without access point (DRT-1231) of a net whose wire it had kept, so that net's
# wire goes and the route runs again from the start.
proc route_in_place {} {
  set report $::report
  file delete $report.congestion.rpt
  global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt
  if {[count_violations $report.congestion.rpt] > 0} {
    error "eco: global route left overflow, see $report.congestion.rpt"
  }
  set route_log $::env(LEVEL_DIR)/5_3_eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route -output_drc $report.drc.rpt \
        -droute_end_iter 5 -save_guide_updates -verbose 1]} message]} {
      break
    }
    set log [open $route_log]
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin
    close $log
    if {$pin eq "" || [set iterm [$::block findITerm $pin]] eq "NULL" || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    puts "eco: clearing [[$iterm getNet] getName] for DRT-1231 on $pin"
    destroy_wire [$iterm getNet]
  }
  file delete $route_log
  return [detailed_route_num_drvs]
}

# Route of the changed nets in a session of their own, every other wire held
# (flow/scripts/eco_route.tcl). The session reads this database's DEF and gives back the new wires
# as text; a net whose pin had no access point is cleared as well and the session starts again.
proc route_held {pass} {
  set def $::env(LEVEL_DIR)/5_3_eco_patched.def
  set routes $::env(LEVEL_DIR)/5_3_eco_routes.txt
  for {set attempt 1} {1} {incr attempt} {
    write_def $def
    file delete $routes
    set start [clock seconds]
    set failed [catch {exec env ECO_DEF=$def ECO_ROUTES=$routes ECO_REPORT=$::report \
      openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco_route.tcl \
      > $::env(LEVEL_DIR)/logs/5_3_eco_route_$pass.log 2>@1} message]
    puts "eco pass $pass: route session [expr {[clock seconds] - $start}] s"
    if {!$failed} {
      break
    }
    set pin ""
    if {[file exists $routes.failed]} {
      set stream [open $routes.failed]
      set pin [string trim [read $stream]]
      close $stream
    }
    if {$pin eq "" || [set iterm [$::block findITerm $pin]] eq "NULL" || $attempt == 3} {
      error "eco: route session failed, see $::env(LEVEL_DIR)/logs/5_3_eco_route_$pass.log"
    }
    puts "eco: clearing [[$iterm getNet] getName] for DRT-1231 on $pin"
    destroy_wire [$iterm getNet]
  }
  set stream [open $routes]
  gets $stream line
  if {![regexp {^# markers (\d+)$} $line -> count]} {
    error "eco: $routes has no marker count"
  }
  set nets 0
  while {[gets $stream line] >= 0} {
    lassign $line name steps
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: routed net $name is not in the database"
    }
    set_wire_steps $net $steps
    incr nets
  }
  close $stream
  puts "eco pass $pass: wires of $nets nets put in"
  file delete $def $routes
  return $count
}

# Planned nets over a slew or capacitance limit
# A dont_touch net (the north row's crossings, flow/scripts/crossings.tcl) is not repaired by
# buffers. The seventh top's two worst crossings had detoured 124 um and 180 um on M2 and M3 near
# their ends (997 ps of slew); routed again alone with every other wire held, each took one M7 run
# with under 2 um elsewhere. Such nets are routed again.
proc pins_over_limits {checks} {
  set file $::report.limits.rpt
  tee -quiet -file $file [list report_check_types {*}$checks -violators]
  set stream [open $file]
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      # The report prints names as written in the netlist, and the database keeps the brackets
      # of a generate block's name escaped (g_column\[1\].u_column_register...).
      set iterm [$::block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin]]
      }
      if {$iterm eq "NULL"} {
        puts "eco: $pin over a limit is not a cell pin of the database"
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $found $iterm] < 0} {
        lappend found $iterm
      }
    }
  }
  close $stream
  file delete $file
  return $found
}

proc planned_nets_over_limits {} {
  set found {}
  foreach iterm [pins_over_limits {-max_slew -max_capacitance}] {
    if {[[$iterm getNet] isDoNotTouch] && [lsearch -exact $found [$iterm getNet]] < 0} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

# Repeaters on long routed wires over the slew limit (ECO_SLEW_REPEATERS names the buffer cell)
# The resizer times its repairs on its own estimate of each net's tree, so a net that the held
# route laid along M2 (46 ohm/um, against 12 to 20 on M4 to M7) keeps its extracted slew miss:
# the eighth top and release 1.0 kept four load pins at 336 to 355 ps against 320 ps through both
# passes, each on a net that the first pass had routed again beside its new cells. Such a wire's
# own RC sets the slew, whatever drives it, so a repeater goes halfway between the driver and the
# loads over the limit, and takes those loads; the net's other loads stay. A point over a
# hardened block is moved to a corner of the driver's and loads' box that is not, so that the
# legalizer finds a row nearby.
proc insert_slew_repeaters {pass cell} {
  set blocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set loads {}
  foreach iterm [pins_over_limits -max_slew] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set added {}
  dict for {name iterms} $loads {
    set net [$::block findNet $name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set point {}
    foreach candidate [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        [list $x0 $y1] [list $x1 $y0]] {
      lassign $candidate x y
      set inside 0
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set point $candidate
        break
      }
    }
    if {$point eq ""} {
      continue
    }
    set index [llength $added]
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
      -location [lmap v $point {ord::dbu_to_microns $v}] \
      -buffer_name eco_slew_${pass}_$index -net_name eco_slew_net_${pass}_$index
    lappend added [list $name [llength $iterms] \
      [format "%.1f %.1f" {*}[lmap v $point {ord::dbu_to_microns $v}]]]
  }
  return $added
}

# Signal nets with a wire above the level's top layer
proc nets_above_top_layer {} {
  set top [[[ord::get_db_tech] findLayer $::env(MAX_LAYER)] getRoutingLevel]
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach step [wire_steps [$net getWire]] {
      if {[lindex $step 0] in {path junction short vwire}
          && [[[ord::get_db_tech] findLayer [lindex $step end-1]] getRoutingLevel] > $top} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

if {$first_pass == 1} {
  set passes [open $report.passes.rpt w]
  puts $passes [format "%-5s %9s %10s %9s %11s %10s %10s %6s %8s %6s %8s" pass setup_ss tns_ss \
    hold_ff setup_ends hold_ends slew_cap added resized nets markers]
} else {
  set passes [open $report.passes.rpt a]
}

proc report_pass {pass figures added resized nets markers} {
  puts $::passes [format "%-5s %9.1f %10.1f %9.1f %11d %10d %10d %6s %8s %6s %8s" $pass \
    [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] \
    [dict get $figures setup_ends] [dict get $figures hold_ends] [dict get $figures electrical] \
    $added $resized $nets $markers]
  flush $::passes
}

# Entries of a router report
proc count_violations {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[regexp {^violation type: } $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

extract
set figures [timing]
if {$first_pass == 1} {
  report_pass 0 $figures - - - -
  report_worst_slack -max -digits 1 > $report.before.rpt
  report_worst_slack -min -digits 1 >> $report.before.rpt
  report_check_types -max_slew -max_capacitance -violators >> $report.before.rpt
} else {
  report_check_types -max_slew -max_capacitance -violators > $report.before_$first_pass.rpt
}

# Repair passes
# Each pass repairs on the latest extraction and reroutes only what it changed, while every other
# wire stays as routed. Passes stop once the extraction is clean or a repair changes nothing.
# Without a pass, the routing stage's markers stand.
if {$first_pass == 1} {
  set router_report $::env(REPORT_DIR)/5_route.drc.rpt
  set markers [open $report.markers.rpt w]
  puts $markers "router markers [count_violations $router_report]"
  close $markers
} else {
  set router_report $report.drc.rpt
}
for {set pass $first_pass} {$pass <= $max_passes
    && ([dict get $figures violated] || [count_violations $router_report] > 0
      || [llength [nets_above_top_layer]] > 0)} {incr pass} {
  set cells [cell_state]
  set terminals [net_terminals]
  set planned [planned_nets_over_limits]

  # Clock balance on the routed wires, at the top in the first pass
  # The third top's routed register groups lay 40 to 60 ps apart at SS where the tree's estimate
  # had them within 20 ps, because routed trunk segments carried different coupling.
  if {[info exists ::env(CLOCK_BALANCE)] && $pass == 1} {
    source $::env(FLOW_DIR)/scripts/clock_balance.tcl
    load_slice_insertion
    set balance [open $report.clock_balance.rpt w]
    puts $balance [join [balance_routed_groups $::env(CLOCK_BALANCE)] "\n"]

    # Long leaves on the routed wires
    # The fifth top's reset copies came out at 108 ps of clock slew at TT once routed, against
    # the 60 ps limit. Slews at SS lie above those at TT, so a bar of 50 ps at SS leaves room for
    # the wires routed again.
    puts $balance "leaf buffers upsized on the extraction: [upsize_long_leaves 50.0 extracted]"
    puts $balance "leaves over 50 ps at SS after that, with their cell (a cell below BUFx24 was upsized one step):"
    puts $balance [join [long_leaves_left 50.0] "\n"]
    close $balance
  }

  # The key inputs' hold buffers go in before the resizer's repairs: put in after them, the top's
  # second pass stopped on the first one in the global router's callback
  # (grt::GlobalRouter::addDirtyNet), and put in first, it did not.
  if {[info exists ::env(ECO_INPUT_HOLD)]} {
    source $::env(FLOW_DIR)/scripts/eco_hold.tcl
    lassign [pad_input_hold {*}$::env(ECO_INPUT_HOLD)] ends pads
    puts "eco pass $pass: $pads hold buffers on $ends endpoints from $::env(ECO_INPUT_HOLD)"
  }
  if {[info exists ::env(ECO_SLEW_REPEATERS)]} {
    foreach entry [insert_slew_repeaters $pass $::env(ECO_SLEW_REPEATERS)] {
      puts "eco pass $pass: slew repeater on [lindex $entry 0] for [lindex $entry 1] loads at [lindex $entry 2]"
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -max_passes 5
  repair_timing -hold -hold_margin 4

  # Legalization of the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of changed nets
  # A net loses its wire when its terminals changed or one of its cells was added, resized or
  # moved. The resizer's own global routing has already cleared some of them.
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      destroy_wire [$iterm getNet]
    }
  }
  dict for {name names} [net_terminals] {
    if {![dict exists $terminals $name] || [dict get $terminals $name] ne $names} {
      destroy_wire [$block findNet $name]
    }
  }

  # Neighbours of the changed cells
  # A new cell can cover the access points of a pin beside it, and the router then stops with
  # DRT-1231 on a net it had kept. The signal nets of every cell within a site row and 1 um of a
  # changed cell are routed again too; clock nets keep their wires.
  set near [ord::microns_to_dbu 1.0]
  set band [ord::microns_to_dbu 2.0]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
      for {set y [expr {[lindex $area 1] / $band}]} {$y <= [lindex $area 3] / $band} {incr y} {
        dict lappend changed_boxes $y $area
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    if {![dict exists $changed_boxes $y] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach area [dict get $changed_boxes $y] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            destroy_wire $net
          }
        }
        break
      }
    }
  }
  foreach net $planned {
    puts "eco pass $pass: [$net getName] is planned and over a limit"
    destroy_wire $net
  }
  # Nets above the level's top layer
  foreach net [nets_above_top_layer] {
    puts "eco pass $pass: [$net getName] has wire above $::env(MAX_LAYER)"
    destroy_wire $net
  }
  # Nets of the router's last markers
  # The router leaves a few markers between a signal and a supply patch, which the later passes
  # of a full route no longer move. Those signal nets are routed again with the changed ones.
  if {[file exists $router_report]} {
    set stream [open $router_report]
    while {[gets $stream line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        destroy_wire [$block findNet $name]
      }
    }
    close $stream
  }

  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr nets
    }
  }
  puts "eco pass $pass: $added cells added, $resized resized, $nets nets to route"
  if {$nets == 0 && $added == 0 && $resized == 0} {
    report_pass $pass $figures 0 0 0 -
    break
  }

  if {$held_route} {
    set count [route_held $pass]
  } else {
    set count [route_in_place]
  }
  set router_report $report.drc.rpt
  set markers [open $report.markers.rpt w]
  puts $markers "router markers $count"
  close $markers

  extract
  set figures [timing]
  report_pass $pass $figures $added $resized $nets $count
}
close $passes

global_connect
check_placement -verbose

write_db $::env(LEVEL_DIR)/5_3_eco.odb
if {[info exists ::env(ECO_PASS)]} {
  # Each pass's database stays, so that a later pass can start again from it.
  file copy -force $::env(LEVEL_DIR)/5_3_eco.odb $::env(LEVEL_DIR)/5_3_eco_$::env(ECO_PASS).odb
}
file delete $spef
