# ECO route of the changed nets, with every other wire held as routed
#
# A session of its own, started by eco.tcl: it reads the ECO's patched DEF (ECO_DEF), in which the
# changed nets have no wire, routes those nets, and writes their wires as text (ECO_ROUTES,
# flow/scripts/wire_steps.tcl) for eco.tcl to put into its database.
#
# The detailed router rips up and reroutes any net that has a wire in the regions it visits, so
# with the other nets left as regular wires it moved them too; on the top it visited and rerouted
# every region (runs/top_route_6.rst). Here each net that keeps its wire becomes a special net, its
# wire turned into special shapes of the same geometry, which both routers read as fixed shapes of
# that net: the global router counts them as blockage and the detailed router routes round them and
# never rips them up. Done so on a database read from the ECO's .odb, the router finished and then
# stopped the session with a double free; read from the DEF it runs, hence this session.

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/wire_steps.tcl
read_lefs
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set report $::env(ECO_REPORT)
repair_setup
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set_macro_extension 2
if {[info exists ::env(CROSSINGS)]} {
  source $::env(CROSSINGS)
  reserve_channels
}

# Held nets: every regular net with a wire, as special shapes of its own geometry
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set patches 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        # A via's shape is its outline, and its origin lies that outline's offset inside it.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] \
          [expr {[$box yMin] - [$outline yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
    }
  }
  # Patches, which the path iterator leaves out, sit on their path's layer at offsets from the
  # last point.
  foreach step [wire_steps $wire] {
    switch -- [lindex $step 0] {
      path - junction - short - vwire {
        set layer [[ord::get_db_tech] findLayer [lindex $step end-1]]
      }
      point - point_ext {
        lassign [lrange $step 2 3] x y
      }
      rect {
        lassign [lrange $step 1 4] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}] NONE
        incr patches
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1} {
    lappend routed $net
  }
}
puts "eco route: $held nets held with $patches patches, [llength $routed] to route"

# Global route of the changed nets; the router writes its congestion report only where overflow
# is left.
file delete $report.congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt
if {[file exists $report.congestion.rpt] && [file size $report.congestion.rpt] > 0} {
  error "eco route: global route left overflow, see $report.congestion.rpt"
}

# Detailed route; a pin without access point (DRT-1231) is named in ECO_ROUTES.failed for eco.tcl,
# which clears that pin's net as well and starts this session again.
file delete $::env(ECO_ROUTES).failed
set log $::env(ECO_ROUTES).log
# The top's global route may use M8 (flow/scripts/crossings.tcl gives it no track there), and the
# detailed router takes its top layer from the same setting: the seventh top's first held route put
# three nets on M8. The detailed route stops at the level's top layer.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
if {[catch {tee -file $log [list detailed_route -output_drc $report.drc.rpt -droute_end_iter 8 \
    -verbose 1]} message]} {
  set stream [open $log]
  set pin ""
  regexp {DRT-1231\] Pin (\S+) does not have access point} [read $stream] -> pin
  close $stream
  if {$pin ne ""} {
    set failed [open $::env(ECO_ROUTES).failed w]
    puts $failed $pin
    close $failed
  }
  error "eco route: detailed route failed: $message"
}

# Wires of the routed nets, and the router's marker count
set routes [open $::env(ECO_ROUTES).new w]
puts $routes "# markers [detailed_route_num_drvs]"
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    puts $routes [list [$net getName] [wire_steps [$net getWire]]]
  }
}
close $routes
file rename -force $::env(ECO_ROUTES).new $::env(ECO_ROUTES)
