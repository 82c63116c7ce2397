# Wires as text: decode a net's wire into a list of steps with names for layers, vias, rules and
# terminals, and encode such a list into a wire, in this database or another of the same technology.

proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        # A patch's four offsets from the last point lie in the wire's data; the decoder's getRect
        # takes references, and the wire's getShape gives an empty box for a patch.
        set id [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}]]
      }
      9 { lappend steps [list iterm [[$decoder getITerm] getName]] }
      10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      12 { break }
      default { error "wire_steps: opcode $op" }
    }
  }
  return $steps
}

proc set_wire_steps {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    set kind [lindex $step 0]
    switch -- $kind {
      path - junction - short - vwire {
        set layer [$tech findLayer [lindex $step end-1]]
        set type [lindex $step end]
        switch -- $kind {
          path { set call [list newPath $layer $type] }
          junction { set call [list newPath [dict get $ids [lindex $step 1]] $type] }
          short { set call [list newPathShort [dict get $ids [lindex $step 1]] $layer $type] }
          vwire { set call [list newPathVirtualWire [dict get $ids [lindex $step 1]] $layer $type] }
        }
        set next [lindex $steps [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          lappend call [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
        }
        $encoder {*}$call
      }
      point {
        lassign $step - id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step - id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        dict set ids [lindex $step 1] [$encoder addVia [$block findVia [lindex $step 2]]]
      }
      tech_via {
        dict set ids [lindex $step 1] [$encoder addTechVia [$tech findVia [lindex $step 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $step 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      rule {
      }
      default {
        error "set_wire_steps: step $kind"
      }
    }
  }
  $encoder end
}
