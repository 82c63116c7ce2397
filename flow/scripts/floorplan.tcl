# Rule slice floorplan

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/port_terms.tcl

read_lefs
read_verilog $::env(NETLIST)
link_design pce_slice
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
read_sdc $::env(SDC_FILE)

# Die and core
# At eight entries a set the macros take 21,482 um2 (12 x 33.25 x 46.8, 3 x 16.72 x 42,
# 2 x 8.36 x 42) and the cells about 4,000 um2, so 52% gives 49,000 um2; ten entries add a
# macro (23,038 um2). We take 4370 sites by 776 rows and a margin of one row and four sites:
# the even row count and equal margins keep the rails and M2 tracks of the MX copies in the
# top on its row grid.
set site_width 0.054
set row_height 0.27
set core_x [expr {4 * $site_width}]
set core_y $row_height
set core_width [expr {4370 * $site_width}]
set core_height [expr {776 * $row_height}]
set width [expr {$core_width + 2 * $core_x}]
set height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Memories by role
set block [ord::get_db_block]
proc find_macros {master pattern {exclude {^$}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern $name]
        && ![regexp -nocase $exclude $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}
set source_trie [find_macros fakeram7_64x256 {src|source}]
set destination_trie [find_macros fakeram7_64x256 {dst|dest}]
set rule_sets [find_macros fakeram7_64x256 {rule}]
set source_level0 [find_macros fakeram_256x64 {src|source}]
set destination_level0 [find_macros fakeram_256x64 {dst|dest}]
set cross_product [find_macros fakeram_256x64 {cross|pair} {src|source|dst|dest}]
set source_result [find_macros fakeram7_256x32 {src|source}]
set destination_result [find_macros fakeram7_256x32 {dst|dest}]
foreach {role count} {source_trie 4 destination_trie 4 source_level0 1 destination_level0 1
    cross_product 1 source_result 1 destination_result 1} {
  if {[llength [set $role]] != $count} {
    error "floorplan: found [llength [set $role]] macros for $role, expected $count"
  }
}
if {[llength $rule_sets] < 3 || [llength $rule_sets] > 5} {
  error "floorplan: found [llength $rule_sets] rule-set macros, expected 3 to 5"
}

# Macro columns
# Fakeram pins sit on the left edge (M4), so R0 faces west and MY faces east. Every macro
# y is a multiple of 0.048 to keep its pins on the M4 tracks. The tries and the rule sets
# are flush with the north edge of the core and leave a band of at least 20 um along the
# south edge for the boundary registers and the write holder.
set trie_width 33.25
set trie_height 46.8
set level0_width 16.72
set result_width 8.36
set short_height 42.0

# Stacked macros stand 0.48 um apart (ten M4 tracks). Abutted, each macro's lowest M4 pin lay
# within spacing of the obstruction of the one below, and the router left a marker at every joint.
set stack_gap 0.48
set stack_pitch [expr {$trie_height + $stack_gap}]
set trie_channel 32.0
proc on_m4 {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Every macro x is a multiple of 0.108 um, on both the site grid and the M3 tracks. An east
# column at the core's edge minus its width came off that grid, and the router then left M4
# spacing markers at the pins of every destination trie macro.
proc place_on_grid {name x y orientation {direction down}} {
  set steps [expr {$x / 0.108}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set x [expr {$steps * 0.108}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  return $x
}
set core_east [expr {$core_x + $core_width}]
set core_north [expr {$core_y + $core_height}]
set trie_base [on_m4 [expr {$core_north - 4 * $stack_pitch + $stack_gap}]]
set centre_left [expr {$core_x + $trie_width + $trie_channel}]
set centre_right [expr {$core_east - 2 * $trie_width - $trie_channel}]
set central_channel [expr {$centre_right - $centre_left - $trie_width}]

# Tries, level 1 at the south
set y $trie_base
foreach source $source_trie destination $destination_trie {
  place_on_grid $source $core_x $y MY
  place_on_grid $destination [expr {$core_east - $trie_width}] $y R0
  set y [expr {$y + $stack_pitch}]
}

# Rule sets, pins facing the central channel
# With an odd count the west column takes the extra macro.
set west_count [expr {([llength $rule_sets] + 1) / 2}]
foreach {macros x orientation} [list [lrange $rule_sets 0 $west_count-1] $centre_left MY \
    [lrange $rule_sets $west_count end] $centre_right R0] {
  set y [on_m4 [expr {$core_north - [llength $macros] * $stack_pitch + $stack_gap}]]
  foreach macro $macros {
    place_on_grid $macro $x $y $orientation
    set y [expr {$y + $stack_pitch}]
  }
}

# Level 0 and result tables side by side under the rule sets
# Level 0 faces its trie channel. The result table, whose identifier goes to the
# cross-product logic, backs onto it and faces the central channel.
set table_y [expr {[on_m4 [expr {$core_north - $west_count * $stack_pitch + $stack_gap}]] \
  - $stack_gap - $short_height}]
set centre_right_east [expr {$centre_right + $trie_width}]
set x [place_on_grid $source_level0 $centre_left $table_y R0]
place_on_grid $source_result [expr {$x + $level0_width}] $table_y MY up
set x [place_on_grid $destination_level0 [expr {$centre_right_east - $level0_width}] $table_y MY]
place_on_grid $destination_result [expr {$x - $result_width}] $table_y R0

# Cross-product table in the middle of the central channel between them, pins facing west
set tables_width [expr {$level0_width + $result_width}]
set cross_x [expr {($centre_left + $centre_right_east - $level0_width) / 2}]
place_on_grid $cross_product $cross_x $table_y R0
set table_channel [expr {$centre_right_east - $centre_left - 2 * $tables_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# Every signal pin is on the south edge, on an M3 track, so that the top reaches it from the
# spine in both rows. The address groups stand under their trie channels with the top byte,
# which level 0 reads, nearest the centre; the groups between them share one pitch.
set pin_layer M3
set pin_track 0.036
set pin_offset 0.009
set pin_groups {
  source_address {lk_src_addr}
  write_bus {wr_load wr_commit wr_mem wr_addr wr_data}
  control_verdict {clk rst_n lk_valid scan_en scan_in scan_out sv_valid sv_hit sv_priority
    sv_action}
  transport {lk_src_port lk_dst_port lk_protocol lk_tcp_flags lk_dscp}
  destination_address {lk_dst_addr}
}
# Pins take M3 tracks spread evenly over their range, leaving out the tracks within 0.25 um of
# an M5 strap pair. The grid's M2-M5 via stacks stand there on the first row's rail, and their
# M3 pads broke spacing to the pins (17 router markers in the first route).
proc clear_of_straps {x} {
  set pitch [dict get $::m5_strap pitch]
  set low [expr {[dict get $::m5_strap offset] - 0.25}]
  set high [expr {[dict get $::m5_strap offset] + 2 * [dict get $::m5_strap width] \
    + [dict get $::m5_strap spacing] + 0.25}]
  set phase [expr {fmod($x - $::core_x, $pitch)}]
  return [expr {$phase < $low || $phase > $high}]
}
proc place_pin_row {terms low high} {
  set tracks {}
  set first [expr {int(ceil(($low - $::pin_offset) / $::pin_track))}]
  set last [expr {int(floor(($high - $::pin_offset) / $::pin_track))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$::pin_offset + $index * $::pin_track}]
    if {[clear_of_straps $x]} {
      lappend tracks $x
    }
  }
  set count [llength $terms]
  if {[llength $tracks] < $count} {
    error "floorplan: [llength $tracks] free M3 tracks for $count pins"
  }
  set position 0
  foreach term $terms {
    set x [lindex $tracks [expr {int(($position + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $term -layer $::pin_layer -location [list $x 0] \
      -pin_size {0.018 0.216} -force_to_die_boundary
    incr position
  }
}
set margin 2.0
set source_terms [port_terms [dict get $pin_groups source_address]]
set destination_terms [port_terms [dict get $pin_groups destination_address] -decreasing]
set middle_terms {}
foreach group {write_bus control_verdict transport} {
  lappend middle_terms {*}[port_terms [dict get $pin_groups $group]]
}
place_pin_row $source_terms [expr {$core_x + $trie_width + $margin}] \
  [expr {$centre_left - $margin}]
place_pin_row $middle_terms $centre_left [expr {$centre_right + $trie_width}]
place_pin_row $destination_terms [expr {$centre_right + $trie_width + $margin}] \
  [expr {$core_east - $trie_width - $margin}]
set grouped [expr {[llength $source_terms] + [llength $middle_terms] + [llength $destination_terms]}]
if {[llength [$block getBTerms]] != $grouped} {
  error "floorplan: [llength [$block getBTerms]] ports, but the pin groups hold $grouped"
}

# Taps and macro halos
# tapcell cuts the rows 2 um around each macro, which is the keep-out for cells.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(LEVEL_DIR)/2_floorplan.odb

# Reports
set macro_area 0
set macro_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] \
      * [ord::dbu_to_microns [$box getDY]]}]
    lappend macro_lines [format "macro %-52s %-16s %8.3f %8.3f %s" [$inst getName] \
      [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}
set report [open $::env(REPORT_DIR)/2_floorplan.rpt w]
puts $report "die_um [format {%.3f %.3f} $width $height]"
puts $report "core_um [format {%.3f %.3f at %.3f %.3f} $core_width $core_height $core_x $core_y]"
puts $report "row_segments [llength [$block getRows]] in [expr {round($core_height / $row_height)}] rows"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "trie_channel_um $trie_channel"
puts $report "central_channel_um [format %.3f $central_channel]"
puts $report "central_channel_at_tables_um [format %.3f $table_channel]"
puts $report [join [lsort $macro_lines] "\n"]
close $report
report_design_area
