# Top power grid: spine rails, M8 and M9 over the whole core, M7 straps on the slices' M6 pins

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset]

# North pin rows
# The rows between the north slices and the core's edge are too narrow for the regular M8
# straps, so a pair of their own runs along the rows' middle. The pair is made first, and the
# regular straps give way to it.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pce_slice"} {
    set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
  }
}
set pin_rows_middle [expr {([ord::dbu_to_microns $north_top] + 4 * 0.27
  + [ord::dbu_to_microns [$core_box yMax]]) / 2}]
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.6 -pitch 100.0 -number_of_straps 1 \
  -offset [expr {$pin_rows_middle - 0.7 - [ord::dbu_to_microns [$core_box yMin]]}] -nets {VDD VSS}

# M8 and M9 over the whole core
# M8 and M9 carry nothing but power, so both are dense: M8 has a strap of each net every 6 um
# and M9 one every 10 um. The M8 straps run over the slices too, since the slices' grid below
# leaves M8 to the core grid.
set m8_width 1.6
set m8_pitch 6.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 1.0
# Every fifth M9 strap of a net lies under a column of bumps (integration notes), VDD centred at
# x = 17 um and VSS 25 um further, so that each bump's pad lies over a strap of its own rail. The
# straps run to the die's edges, under the whole pads of the first and last rows. The offset
# places a strap's centre, and the nets are named in order: with the offset taken as the strap's
# edge and the domain's order, the first grid stood 1.6 um west with VDD and VSS swapped.
set bump_pitch 25.0
set m9_width 3.2
set m9_pitch [expr {2 * $bump_pitch / 5}]
set core_x [ord::dbu_to_microns [$core_box xMin]]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {17.0 - $core_x}] \
  -nets {VDD VSS} -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked via arrays are cut to a few rows or columns at a pitch of 0.114 um. The first top's
# arrays filled each crossing, and their pads on M6 and M7 broke the deck's 640 nm width limit
# (M6.W.2, M7.W.2), and V8 at the 0.078 um pitch broke its spacing (V8.S.1-2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice's M6 straps are its supply pins. M7 straps cross them and are joined to every pin
# and every M8 strap of their net. The slices' grid makes no via stack and no M8: pdngen drops a
# stack wherever a strap, even one of the same grid, lies within spacing on a layer that the
# stack passes, and it cuts the core grid's straps at a slice's outline on the layers that the
# slices' grid uses.
define_pdn_grid -name slices -macro -cells pce_slice -halo {0 0 0 0} -voltage_domains CORE
set m7_width 0.288
set m7_pitch 10.0
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 4}]
# pdngen's default V6 array puts its bar cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen

# One M7-to-M8 array a crossing
# Where a spine M5 strap ends under the M8 strap that runs along a slice's edge, and a slice M7
# strap of the same net starts on that M8 strap, pdngen puts the core grid's M5-to-M8 stack and the
# slices' M7-to-M8 array on one crossing: the seventh top's VDD grid did so at 842.7 um, 254.1 um,
# and the deck found V7.S.1-2-3 and V7.W.1 there. The stack's M7 pad lies on the M7 strap, which
# the larger array already joins to M8, so the smaller array of such a pair goes.
proc via_arrays_on_layer {net bottom} {
  set arrays {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL"
          && [[[$shape getBlockVia] getBottomLayer] getName] eq $bottom} {
        lappend arrays $shape
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $arrays]
}
proc via_array_clashes {arrays gap} {
  # Pairs of arrays whose boxes lie closer than the cut layer's spacing, by a sweep along x
  set clashes {}
  set count [llength $arrays]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $arrays $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $arrays $j]
      if {[$b xMin] >= [$a xMax] + $gap} {
        break
      }
      if {[$b yMin] < [$a yMax] + $gap && [$a yMin] < [$b yMax] + $gap} {
        lappend clashes [list $a $b]
      }
    }
  }
  return $clashes
}
set v7_gap [expr {round(0.045 * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set removed 0
  set gone {}
  foreach pair [via_array_clashes [via_arrays_on_layer $net M7] $v7_gap] {
    lassign $pair a b
    if {$a in $gone || $b in $gone} {
      continue
    }
    set area_a [expr {([$a xMax] - [$a xMin]) * ([$a yMax] - [$a yMin])}]
    set area_b [expr {([$b xMax] - [$b xMin]) * ([$b yMax] - [$b yMin])}]
    set smaller [expr {$area_a < $area_b ? $a : $b}]
    puts "pdn: $name [[$smaller getBlockVia] getName] at\
      [ord::dbu_to_microns [$smaller xMin]] [ord::dbu_to_microns [$smaller yMin]] um removed"
    lappend gone $smaller
    odb::dbSBox_destroy $smaller
    incr removed
  }
  set left [llength [via_array_clashes [via_arrays_on_layer $net M7] $v7_gap]]
  if {$left > 0} {
    error "pdn: $name has $left pairs of M7-to-M8 arrays within the cut spacing"
  }
  puts "pdn: $name $removed M7-to-M8 arrays removed from shared crossings"
}

# Slice pin contacts
# Every M6 pin of a slice must be joined at least once for each M7 pitch of its length, wherever
# the slice's own grid puts its pins.
set dbu [$block getDbUnitsPerMicron]
set pitch_dbu [expr {round($m7_pitch * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pce_slice"} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach net {VDD VSS} {
    set contacts {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] || [$shape getBlockVia] eq "NULL"
            || [[[$shape getBlockVia] getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend contacts $x $y
        }
      }
    }
    set pins 0
    set joints 0
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        switch $orient {
          R0 {
            set y0 [expr {[$box yMin] + [$geometry yMin]}]
            set y1 [expr {[$box yMin] + [$geometry yMax]}]
          }
          MX {
            set y0 [expr {[$box yMax] - [$geometry yMax]}]
            set y1 [expr {[$box yMax] - [$geometry yMin]}]
          }
          default {
            error "pdn: [$inst getName] orientation $orient is not handled"
          }
        }
        set x0 [expr {[$box xMin] + [$geometry xMin]}]
        set x1 [expr {[$box xMin] + [$geometry xMax]}]
        set count 0
        foreach {x y} $contacts {
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            incr count
          }
        }
        if {$count < ($x1 - $x0) / $pitch_dbu} {
          error "pdn: [$inst getName] $net pin at y = [ord::dbu_to_microns $y0] um has $count contacts"
        }
        incr pins
        incr joints $count
      }
    }
    if {$pins == 0} {
      error "pdn: [$inst getName] has no M6 pin of $net"
    }
    puts "pdn: [$inst getName] $net $pins M6 pins, $joints contacts"
  }
}

write_db $::env(LEVEL_DIR)/3_pdn.odb

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.rpt
}
