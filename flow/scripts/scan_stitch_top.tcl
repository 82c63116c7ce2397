# Top scan chains by placement
# The top's flops form two chains of their own, one for each clock: chain 32 holds the clk flops
# and chain 33 the reg_clk flops, so that no chain crosses between the asynchronous clocks. Each
# is walked from west to east in upright bands 5.4 um wide, north and south in turn. Bands across
# the spine's length left links of up to 850 um between groups of flops at its two ends.

source $::env(FLOW_DIR)/scripts/scan_chains.tcl
set band_height [ord::microns_to_dbu 5.4]
set chain_by_clock {clk 32 reg_clk 33}

# The clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan stitch: no clock port behind [$inst getName]"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set by_clock {}
foreach flop [scan_flops] {
  dict lappend by_clock [clock_port [lindex $flop 0]] $flop
}
set chains {}
dict for {clock flops} $by_clock {
  if {![dict exists $chain_by_clock $clock]} {
    error "scan stitch: [llength $flops] scan flops on clock $clock"
  }
  set upright {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend upright [list $inst $y $x]
  }
  set insts {}
  foreach flop [serpentine $upright $band_height north] {
    lappend insts [lindex $flop 0]
  }
  dict set chains [dict get $chain_by_clock $clock] $insts
}
set chain_report [stitch_chains $chains]
