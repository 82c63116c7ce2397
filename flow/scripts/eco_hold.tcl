# Hold margin of named inputs, for the ECO (flow/scripts/eco.tcl, with ECO_INPUT_HOLD)
#
# Flat timing counts the top's key inputs from the mean clock arrival of every register in the flat
# netlist, the slices' included, which lay up to 12 ps before the top's own mean at SS: the seventh
# top's key input registers read -13.4 ps of hold at SS there against -1.9 ps in the top's own
# timing (runs/top_route_7.rst). ECO_INPUT_HOLD names input ports and a margin in ps; each endpoint
# reached from them below that margin at any corner gets a buffer in front of it for each step of
# delay it lacks (14 ps at SS, 7 ps at FF for a BUFx2, from below), before the resizer's own hold
# repair. Their setup is not at stake: the key inputs arrive 400 ps into a 1 ns cycle. A later
# pass puts its buffers ahead of the earlier passes' ones, on the port's own net (see the guides
# in eco.tcl).
set hold_step {slow 14.0 typical 10.0 fast 7.0}
set hold_pads 0
proc pad_point {pin} {
  while {1} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return $pin
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {![string match eco_hold_pad_* $inst]} {
      return $pin
    }
    set pin $inst/A
  }
}
proc pad_input_hold {patterns margin} {
  set need {}
  foreach corner $::corners {
    set step [dict get $::hold_step $corner]
    foreach path_end [find_timing_paths -from [get_ports $patterns] -path_delay min \
        -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [$path_end pin]]
      set slack [expr {[sta::time_sta_ui [$path_end slack]]}]
      set steps [expr {int(ceil(($margin - $slack) / $step))}]
      if {![dict exists $need $pin] || $steps > [dict get $need $pin]} {
        dict set need $pin $steps
      }
    }
  }
  set added 0
  dict for {pin steps} $need {
    set pin [pad_point $pin]
    for {set i 0} {$i < $steps} {incr i} {
      set load [get_pins $pin]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $load]] \
        -load_pins $load -buffer_name eco_hold_pad_${::pass}_[incr ::hold_pads]
      incr added
    }
  }
  return [list [dict size $need] $added]
}

