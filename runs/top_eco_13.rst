Top: the ECO's slew step routes the nets near the limit again from M4 up (top-eco-13)
=====================================================================================

top-eco-12's whole sign-off (runs/top_eco_12.rst) left one pin over the 320 ps slew limit:
``wire9808/A``, at FF in both modes, 0.32 ns as sign-off prints it. The ECO's LVT step had taken
it only from 321.7 to 320.04 ps on the ECO's extraction. Its net, ``net9811``, runs 117 um along
the spine from ``load_slew9812`` (x = 431.2 um) to ``wire9808`` (x = 314.2 um), 84 um of it on
M2, so the wire's own RC sets the slew, whatever drives it. The two next pins, ``wire9286/A``
(318.9 ps) and ``wire9256/A`` (316.9 ps), sit at the ends of nets of the same kind.

flow/scripts/eco_slew.tcl (commit e463b42) now routes each net with a load over 310 ps at
either corner again, one net a session with every other wire held (flow/scripts/eco_route.tcl),
with the global route's signal layers starting at M4; the detailed route keeps M2 to M7 for pin
access. A net keeps its new wire only where its loads' slews fall, no other load of it rises
over 310 ps, and its loads' hold stays at the 4 ps margin (or where it was); otherwise its old
wire goes back. The LVT swaps then take any miss left. The step now runs ahead of the corner
rounds, so that their checks and patches see its wires, and the two ECO passes have a stamp of
their own, so that a change to the later sessions starts again from the passes' database.

Trial on top-eco-12's ECO database
----------------------------------

On a scratch copy of top-eco-12's ECO database (eight threads, outside the repository), the
three nets were first routed together in one session and judged together:

.. code-block:: text

   net9811: slew 320.0/317.2 -> 253.7/250.8 ps    M2 84.0 -> 12.2 um, M6 11.6 -> 76.4 um
   net9286: slew 318.9 -> 365.1 ps                M2 60.9 -> 34.2 um, M4 36.3 -> 56.2 um
   net9256: slew 316.9 -> 288.7 ps                M2 28.3 -> 14.6 um

So a wire from M4 up is not always faster (``net9286`` has less M2 and a higher slew), and a
net has to be judged alone. With nets routed together, a net that fails leaves the others' new
wires beside a wire that goes back; routed again without it, the others came out differently
(``net9256`` at 333.0 ps in the second round). Hence one net a session, in which a wire that
goes back finds its place free.

The build (top-eco-13)
----------------------

The slice and the top up to the ECO's two passes are top-eco-12's (commit dc22f07, built from
an empty build/ on this machine): the passes' database ``5_3_eco_2.odb``, made from the same
files and settings, was kept, its new stamp written by ``make`` and the database then marked as
newer by hand, so that ``make top-eco top-final`` at e463b42 ran the slew step, the corner
rounds, the final stage and the GDS (ten threads). A build from an empty build/ runs the passes
as well; they repeat top-eco-11's and top-eco-12's figures exactly.

The slew step (build/pce_top/reports/5_3_eco_slew.rpt, 835 s):

.. code-block:: text

   before the step: setup at SS 14.8 ps, hold at FF 4.2 ps
   load pins over 310 ps at either corner on the extraction: 4
     net9811 (285 s, 0 router markers): slew 321.7/319.2 -> 295.9/293.7 ps; worst hold at its loads 131.6 -> 123.3 ps; stands
       wire (um) before: M2 84.0, M3 29.9, M4 22.9, M5 4.1, M6 11.6
       wire (um) routed: M2 22.0, M3 17.6, M4 31.8, M5 18.6, M6 65.5, M7 10.2
     net9256 (225 s, 0 router markers): slew 319.8 -> 305.4 ps; worst hold at its loads 70.6 -> 53.8 ps; stands
       wire (um) before: M2 28.3, M3 10.5, M4 74.7, M5 9.9, M6 37.6, M7 2.8
       wire (um) routed: M2 19.6, M3 14.6, M4 84.5, M5 12.5, M6 37.0, M7 1.1
     net9286 (230 s, 0 router markers): slew 317.9 -> 347.4 ps; worst hold at its loads 67.7 -> 77.0 ps; slew rose to 347.4 ps at wire9286/A, old wire put back
       wire (um) before: M2 60.9, M3 27.4, M4 36.3, M5 9.3, M6 43.7
       wire (um) routed: M2 27.8, M3 19.3, M4 47.0, M5 21.2, M6 66.5, M7 6.5
   nets routed again and kept: 2 of 3
   slew misses at either corner before the swaps: 0
   swaps kept: 0
   slew misses at either corner after the step: 0
   load pins over 310 ps after the step: 1
     wire9286/A 310.00 317.89
   after the step: setup at SS 14.2 ps, hold at FF 4.2 ps

The four pins over 310 ps are on three nets (``g_column[1].u_column_register.data[1]_reg/D``
shares ``net9811``). No miss is left, so no driver is swapped: ``load_slew9812`` and
``wire9257`` stay RVT, where top-eco-12 had made both LVT. The corner rounds (378, 163, 147 and
158 s) found 195 markers (199 on top-eco-12), took back the same round-2 patch (``_01918_`` on
M3) and carried ``in_addr[4]``'s line end as before; round 4 leaves the same 5 markers, all
``net10789``'s on M5 at 247.97, 234.08 um. The final stage (112 s) reads setup +14.2 ps and hold
+4.2 ps with no router marker.

Sign-off
--------

``signoff run signoff/pce_top.toml --only routing -j 4 --out build/signoff/pce_top_routing`` on
this build's final database (936 s): PASS, 6 of 6 items. The whole ``signoff run
signoff/pce_top.toml -j 10 --out build/signoff/pce_top`` on the same database (6,193 s, the slice's
whole run of top-eco-12 in build/signoff/pce_slice) ends:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row pce_top:electrical:slew/*: remove the row
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 2.3603 % (at most 1.5), 16.5 mV at u_slice2 (619.328, 323.438)
   PASS  routing      6 of 6 items passed, 2586 s
   PASS  drc          3 of 3 items passed, 6174 s
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every slew item passes, in both modes at every corner:

.. code-block:: text

   slew/func/SS pass 0 pins over; worst wire9286/A 0.3179 ns (at most 0.32)
   slew/func/TT pass 0 pins over; worst wire9286/A 0.3138 ns (at most 0.32)
   slew/func/FF pass 0 pins over; worst wire9286/A 0.3148 ns (at most 0.32)
   slew/shift/SS, TT, FF: the same figures

So electrical failed only on its pending row, which had nothing left under it and is removed
(commit 1f87330). The whole run again at that commit (``signoff run signoff/pce_top.toml -j 8
--out build/signoff/pce_top_2``, 6,601 s) ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  ir           1 of 2 items passed
   SIGNOFF OPEN pce_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Both runs read setup +14.2 ps (SS, func; ``u_reducer.column_q[19]_reg`` to
``u_reducer.pair_q[15]_reg`` in flat timing), hold +4.2 ps (FF), clock slew 31.86 ps at TT, port
skew on ``clk`` 17.5 ps at SS and 535.75 mW. The IR 'tool:' row reads 2.36% on VSS at the same
node as release 1.0 and top-eco-12 (also read again on top-eco-12's database with ``--only ir``,
1,595 s, the same 2.3603%). Neither run was recorded (no ``--record``): runs/signoff.csv stays
release 1.0's, within whose 2% the record check finds both.

Flat timing
-----------

``make flat-timing`` on this build (677 s, after the routing run) ends ``flat_timing PASS``: the
key port's worst hold in func is +35.6 ps at SS, +19.8 ps at FF and +27.7 ps at TT (top-eco-12:
+34.1, +21.6 and +27.6 ps); every slice port budget is met in all eight placements and both
modes, and the worst flat setup is +14.2 ps at SS. Its table is build/flat_timing/flat_timing.rst
of this build; runs/flat_timing.rst stays release 1.0's.

Views, hand-off and own checks
------------------------------

On this build, at commit 1f87330: ``make top-abstract`` (173 s; one session a corner) wrote the
top's views; ``make handoff`` (344 s) collected both levels' views and ended ``handoff_check PASS
(6 figures within 5 ps of sign-off)``, the top's read-back slacks within 0.81 ps of the whole run
above, with both manifests finding every stage's inputs as in the checkout; ``make
check-scan-shift`` (1,312 s) shifted all 34 chains (0 to 31 of 927 flip-flops, 32 of 3,211, 33 of
327) and ended ``scan_shift PASS``; ``make check-ir`` (841 s) ended ``check_ir: PASS`` with 0.70%
(VDD) and 0.73% (VSS) at the slices' pins and 0.66% and 0.60% at the top's cells. The clock view's
mean arrivals at SS are 800.8 ps with an ideal edge at the pin and 814.4, 823.3 and 834.9 ps at
50, 100 and 200 ps of slew. doc/integration.rst gives these figures.
