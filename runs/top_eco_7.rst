Top: ECO with held wires on the seventh route
=============================================

The seventh top (runs/top_route_7.rst) went to sign-off without ECO repair, because the ECO's
detailed router rips up and routes again every net that has a wire in the regions it visits: on the
sixth top it visited every region of the die, left 2,833 markers in the spine and diverged in its
second pass (runs/top_route_6.rst). This run gives the ECO a router that keeps every other wire
(commits fc15668 and 0422245) and runs it, by make, on the seventh top's routed database.

The held route
--------------

``flow/scripts/eco_route.tcl`` is a session of its own. It reads the ECO's patched DEF, in which
the nets that the repair changed have no wire, and turns every other net into a special net whose
wire becomes special shapes of the same geometry. Both routers read those shapes as fixed shapes of
their net: the global router counts them as blockage, and the detailed router routes round them and
never rips them up. It then routes the changed nets and writes their wires as text
(``flow/scripts/wire_steps.tcl``), which the ECO's own session puts back into its database. Three
things were met on the way:

- Done in the ECO's own session on its .odb, the detailed router finished (0 markers) and then
  stopped the session with ``double free or corruption``, with or without the held wires kept in
  the nets' second wire slot. On a database read from DEF the same steps ran to the end, hence the
  session of its own.
- The detailed router checks every guide in the database against its net's pins
  (``[ERROR DRT-0218] Guide is not connected to design``) and stopped while the held nets kept the
  route stage's guides; a held net is not routed again, so its guides go.
- The text form of a wire is checked by writing and reading back all routed nets of the seventh
  top's route in one session and comparing the DEF written before and after: identical, with its
  29,596 patches. A first version was checked only against itself (the steps read back equalled
  the steps written) and passed while it turned every patch into an empty rectangle at the die's
  origin, since a wire's getShape gives an empty box for a patch: sign-off's lvs group caught it on
  the first ECO database (``fail gds/wires: 2928 wires, vias or pins of the database are missing
  from the GDS: on M2 at 0.000 0.000 um``). A patch's offsets now come from the wire's data, and
  the held route holds the held nets' patches too, which the path iterator had left out.

A trial outside make on a copy of the routed top, with the wires of the two crossings over the slew
limit, of the marker's clock net and of the M8 net cleared, routed those four nets with 17,605 held
in 3.3 minutes at four threads, to no marker; each crossing took one M7 run (213.8 um and 213.6 um,
under 2 um on other layers) where the route stage had given them 180 um and 125 um of M2 and M3.

The ECO also:

- routes again a dont_touch net over its slew or capacitance limit (the crossings, which no buffer
  may repair) and any signal net with a wire above the level's top layer;
- pads the hold of the endpoints reached from ``key_*`` to 16 ps at each corner with BUFx2 cells
  before the resizer's own repair at 4 ps (``ECO_INPUT_HOLD``, flow/scripts/eco_hold.tcl). Flat
  timing counts the key inputs from the mean clock arrival of every register of the flat netlist,
  the slices' included, and read their hold 11.5 ps worse at SS than the top's own timing does;
- runs each pass in a session of its own (``ECO_PASS``). Run in one session, the second pass's first
  buffer insertion stopped it in the global router's callback (``grt::GlobalRouter::addDirtyNet``,
  signal 11), and in a session of its own too, on a net that the first pass had made and routed
  without guides. The ECO session now drops every guide, since with the held route it routes
  nothing itself, and a later pass buffers ahead of the earlier one's buffers, on the port's own
  net. Which of the two the callback trips on was not found. That was not yet enough: the second
  pass, in a session of its own on the first pass's database, stopped the same way on a buffer
  put in after the resizer's repairs (on ``u_key_input.key[59]_reg/D``, whose net a route-stage
  repair buffer drives), while the same buffers put in before the repairs went in cleanly in a
  session that ran the same steps. The key inputs' buffers now go in first in each pass.
- stops the detailed route at the level's top layer. The top's global route may use M8
  (``reserve_channels`` in flow/scripts/crossings.tcl gives it no track there), and the detailed
  router takes its top layer from the same setting: the first complete held route put three nets
  on M8 (``g_column[0].u_column_register.in_addr[6]``, ``net9794`` and ``net9241``). The route
  stage (flow/scripts/route.tcl) runs its detailed route after the same setting, so the seventh
  top's net on M8 may come from it rather than from the resumed session that runs/top_route_7.rst
  blames; route.tcl was not changed, since that reruns the route stage.

ECO by make
-----------

``make -o build/pce_slice/stamps/5_3_eco top-final top-abstract THREADS=12``, scripts of commit
e3a1807. The slice's ECO stamp was held old: the slice's ECO, run by make twice on the changed
eco.tcl at eight threads (1,364 s and 1,346 s), gave its database byte for byte again, so that its
final stage did not run, and the later changes act only with the top's settings. Each pass on the
extraction, timed with the slice's budget views:

.. list-table::
   :header-rows: 1

   * - ECO pass
     - setup at SS (ps)
     - hold at FF (ps)
     - hold endpoints
     - slew/cap pins
     - cells added
     - nets routed (held, held patches)
     - router markers
     - route session
   * - 0 (route stage, extracted)
     - +12.5
     - -12.7
     - 61
     - 2
     -
     -
     - 3
     -
   * - 1
     - +17.8
     - +3.2
     - 0
     - 3
     - 115
     - 1,093 (16,631, 27,900)
     - 1
     - 14.2 min
   * - 2
     - +17.8
     - +4.2
     - 0
     - 3
     - 2
     - 27 (17,699, 30,717)
     - 0
     - 2.9 min

Pass 1 put in 32 hold buffers on 18 key-input endpoints, 77 hold buffers of the resizer's, 4 slew
buffers and two delay buffers of the clock balance, and routed the two crossings, the M8 net and
the marker's clock net again. The held route's markers after its iterations were 5,084, 511, 358,
25, 11, 11, 1, 1 and 1 in pass 1, and 65, 2, 2, 2 and 0 in pass 2. The stage took 15.2 and 4.0
minutes. The final stage, with the slice's own views, reads setup +17.8 ps at SS, hold +4.2 ps at
FF and no router marker.

The first database of this ECO (commit 77256bd, before the patches were kept) read +18.5 ps and
+5.5 ps; its sign-off run was stopped once the lvs group had failed on the lost patches, and its
figures are not used here.

Three slew misses stay, on repeaters of the key broadcast along the spine: ``wire9286/A``
(351.4 ps at SS), ``wire9276/A`` (351.1 ps) and ``wire9256/A`` (323.6 ps), each behind a BUFx16f
about 138 um away, with 24 um, 93 um and 104 um of the wire on M2. They
were within the limit on the route stage's wires, so pass 1 routed them again (a cell on them or
beside them changed). repair_design judges slew on its own wire estimate, not on the extraction
(``EST-0027``): in pass 2 it counted nine misses and changed nothing.

A trial outside make, a third pass on a copy of the first database with a repeater of the driver's
strength put halfway between each such net's driver and loads before the resizer's repairs, put in
three repeaters and routed 72 nets to no marker, but two other repeaters of the same broadcast then
read 349.4 ps and 320.7 ps (``wire9431/A``, ``wire9416/A``) and setup at SS fell from +18.5 ps to
+8.5 ps (path ``u_reducer.column_q[19]`` to ``pair_q[15]``). The rule was not kept. The nets that the held route takes again as neighbours of changed
cells run on M2 where the route stage had them higher; why the global router of the route session
puts them there, with the same layer adjustments as the route stage, was not found.

Sign-off
--------

``signoff run signoff/pce_top.toml -j 12 --record`` (signoff 1.6d, build/signoff/pce_top), whole,
on this database and slice route-5's views, after the slice's own whole run on the same GDS
(SIGNOFF PASS, 29 checks, 30 minutes). It took 57 minutes and ended ``SIGNOFF FAIL pce_top (not
signed off): 24 passed; failed: drc, slack; open: routing, ir, electrical``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed   (each pce_slice counts with the 65.11 mW of its own run)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire9286/A 0.3514 ns (at most 0.32), wire9276/A 0.3511 ns
           fail slew/func/TT: 2 pins over; worst wire9286/A 0.3477 ns, wire9276/A 0.3471 ns
   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row pce_top:slack: remove the row
   PASS  clocks       16 of 16 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.3603 % (at most 1.5), 16.5 mV at u_slice2 (619.328, 323.438)
   FAIL  drc          3 of 7 items passed
           fail rule/M2.S.6: 9 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 139 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/V7.S.1-2-3: 14 of 'Min. spacing between V7 : 45nm' at (842.71, 254.09) ...
           fail rule/V7.W.1: 8 of 'Min. width of V7 : 32nm' at (842.67, 254.09) ...
   OPEN  routing      5 of 9 items passed
           fail rules/Corner_Spacing/M2: 9
           fail rules/Corner_Spacing/M3: 139
           fail rules/Corner_Spacing/M4: 2
           fail rules/Corner_Spacing/M5: 2

bench, coverage, gatesim, mutants, crossings, equiv, design, structure, size, lock, placement,
parasitics, corners, constrained, exceptions, sdc, grid, macros, levels and goals passed; the run
wrote its figures to runs/signoff.csv (power 535.7 mW). The deck's two V7 rules sit at one place,
842.7 um, 254.1 um, where the top's VDD grid has two M7-to-M8 via arrays on one crossing
(``via7_8_288_1600_21_4_78_78`` and ``via7_8_120_184_2_1_114_114``, with a VIA56 and a via6_7
under the second): a fault of the grid (flow/scripts/pdn_top.tcl), which the ECO does not touch.
The deck had not run on a top since the fifth, whose DRC verdict was not recorded. Worst slack from the
run's reports, in both modes: setup +17.8 ps at SS, +185.5 ps at TT, +259.4 ps at FF; hold
+19.0 ps at SS, +12.1 ps at TT, +4.2 ps at FF. The slack group's only failure is its pending row,
now removed. The IR group, tried again as the 'tool:' row asks with the slices' power now in it,
reads the same 2.36% on VSS at the same node; ``make check-ir`` on the same run's power reads
0.70% and 0.73% at the slices' pins and 0.66% and 0.60% at the top's cells (PASS).

The routing group's 152 Corner Spacing markers all lie in the spine (y 227 um to 237 um), between
nets such as ``_00125_`` and ``_02728_`` at 842.8 um, 235.2 um. The held route's own report ended
with no marker, and the route stage's check of the same region had none of this kind; the held
route reads the kept wires as special shapes, so the detailed router seems not to keep corner
spacing against them. This was not confirmed. Comparing each marker's two nets with the route stage's
database: in 140 markers one net's wire was changed by the ECO and the other kept, in 3 both were
changed, and in 9 neither net's wire changed (these were not looked at further; a new cell beside
them may be the cause). The next step is to route the marker nets again in a pass whose kept wires stay regular
nets within a window round the markers, or to check the put-back database with the router's own
checker inside the ECO, so that its passes see these markers.

Own checks
----------

On the same databases, commit e3a1807 (flat timing ran with the earlier flat-timing record as the
only uncommitted change): ``make flat-timing`` fails with 1 item, the top's own hold from
``key_dst_addr[20]`` and ``key_dst_addr[0]`` to their input registers, -1.5 ps and -0.2 ps at SS in
func; every slice port budget passes in all eight placements and both modes (runs/flat_timing.rst).
The 16 ps padding was not enough for flat timing's reference; 20 ps or more would be the next
setting, not tried. ``make check-scan-shift`` passes on both levels, the four-state simulation
passes, the SLVT share is 5.7% and the channels are 10.26 um. ``make idle-power`` and ``make
handoff`` were not run on this top.
