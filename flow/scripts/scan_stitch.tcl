# Slice scan chains by placement
# The scan flops sit in four strips from west to east, one chain each, with equal counts. Each strip
# is split into a west column, walked northwards, and an east column, walked back south, in bands
# of alternating direction, so that both ends of a chain lie near the south edge and its pins.

source $::env(FLOW_DIR)/scripts/scan_chains.tcl
set chain_count 4
set band_height [ord::microns_to_dbu 5.4]

set flops [scan_flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $half-1] $band_height north] \
    [serpentine [lrange $strip $half end] $band_height south]]
  set insts {}
  foreach flop $order {
    lappend insts [lindex $flop 0]
  }
  dict set chains $chain $insts
}
set chain_report [stitch_chains $chains]
