Top: the corner step takes back a patch that enters a third net's end-of-line area (top-eco-12)
===============================================================================================

``make signoff`` at ab30d22 failed sign-off's routing group on the top with one end-of-line pair
on M3, ``_01913_`` and ``_01918_`` at 364.509, 235.663 um (one Lef58SpacingEndOfLine and three
Lef58EolKeepOut items). It is the pair that top-eco-11's corner step made
(runs/top_eco_11.rst): round 2 carried ``_01918_``'s line end 7 nm up its track to clear a corner
pair with ``g_column[0].u_column_register.in_addr[4]``, to 25 nm of ``_01913_``'s line end,
where M3 wants 31 nm end to end. The router's checker keeps the design it read at its first call,
so round 2 does not see what its own patches make.

flow/scripts/eco_corners.tcl (commit dc22f07) now writes each round-2 patch with the patch that
would clear the same pair from the other net. Round 3 takes back every round-2 patch that a
marker other than a corner pair names and touches (its box within the 31 nm end-to-end spacing
of the patch) and adds the other net's patch in its place, then patches round 3's corner pairs
as before; round 4 checks.

Trial on the slice's routed database
------------------------------------

On a copy of the slice's routed database (``5_2_route.odb`` of this build, four threads, a
scratch folder outside the repository), a floating M3 rect of ``net10408`` 3 nm above and on the
track beside ``_00002_``'s line end (45.621, 121.019 um) made a corner pair, and a rect of
``net10266`` was put 25 nm from where round 2 would carry ``net10408``'s line end:

.. code-block:: text

   round 1 check: 28 markers
   round 1: 9 nets routed again
   round 2 check: 8 markers
   round 2: 8 patches                    (among them net10408 M3 45.648 121.015 45.666 121.022)
   round 3 check: 7 markers              (among them 1 Lef58SpacingEndOfLine and 3 Lef58EolKeepOut,
                                          net10408 and net10266, 45.648-45.666, 120.990-121.015)
   round 3: 1 patches of round 2 taken back, the other net's line end carried
     net10408 M3 45.648 121.015 45.666 121.022 -> _00002_ 45.612 121.019 45.63 121.026
   round 3: 3 patches
   round 4 check: 0 markers

Round 3's markers have the shape of the top's sign-off items; round 4 finds none in the whole
slice. Rounds took 400, 142, 136 and 130 s.

The build (top-eco-12)
----------------------

Both levels were built from an empty build/ on a new machine with the files of commit dc22f07
(``make -j2 slice-final synth-top``, ``make slice-abstract top-route``, ``make top-eco
top-final``), at the pinned eight threads for the slice and ten for the top.

.. list-table:: Run times (seconds)
   :header-rows: 1

   * - Level
     - 2_floorplan
     - 3_pdn
     - 4_1_global_place
     - 4_place
     - 5_cts
     - 5_route
     - 5_3_eco
     - 6_final
   * - slice
     - 14
     - 80
     - 80
     - 38
     - 87
     - 2,238
     - 1,973
     - 72
   * - top
     - 17
     - 371
     - 77
     - 27
     - 76
     - 11,378
     - 3,149
     - 89

The slice's whole ``signoff run signoff/pce_slice.toml -j 4`` (2,426 s, while the top routed)
ends SIGNOFF PASS, 29 passed, with release 1.0's figures (setup +21.9 ps, hold +0.8 ps, 65.107
mW). The top's route ended with 3 router markers, and its two ECO passes (1,850 and 466 s) repeat
top-eco-11's figure for figure, so the route came out as before:

.. code-block:: text

   pass   setup_ss     tns_ss   hold_ff  setup_ends  hold_ends   slew_cap  added  resized   nets  markers
   0          12.5        0.0     -12.7           0         61          2      -        -      -        -
   1          14.7        0.0       3.2           0          0          2    212        0   1592        2
   2          14.8        0.0       4.2           0          0          2     15        0    341        0

The corner step (build/pce_top/reports/5_3_eco_corners.rpt; rounds 348, 145, 136 and 139 s):

.. code-block:: text

   round 1 check: 199 markers
   round 1: 3 nets routed again
   round 2 check: 197 markers
   round 2: 190 patches
   round 3 check: 12 markers
   round 3: 1 patches of round 2 taken back, the other net's line end carried
     _01918_ M3 364.5 235.643 364.518 235.65 -> g_column\[0\].u_column_register.in_addr\[4\] 364.536 235.639 364.554 235.646
   round 3: 3 patches
   round 4 check: 5 markers

Round 3 took back the patch that made the pair and carried ``in_addr[4]``'s line end 7 nm down
its track instead. Round 4's check finds nothing at the pair (9 markers on top-eco-11): its 5
markers are those of ``net10789`` alone on M5 at 247.97, 234.08 um (one metal spacing, one
end-of-line spacing, three end-of-line keep-out), which stayed after round 1 routed that net
again, as on top-eco-11. The LVT step repeats top-eco-11's (``wire9256/A`` 316.9 ps,
``wire9808/A`` 320.04 ps, 0.04 ps over; setup +14.8 ps and hold +4.2 ps on the ECO's extraction).

Sign-off
--------

``signoff run signoff/pce_top.toml --only routing -j 4 --out build/signoff/pce_top_routing`` on
this build's final database (857 s):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 853 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=6.358e+05
   SIGNOFF PARTIAL pce_top (not signed off): 1 passed; not run: ...

The two items of ab30d22's run, rules/Lef58EolKeepOut/M3 and rules/Lef58SpacingEndOfLine/M3,
pass, and sign-off reports nothing for ``net10789``'s five checker markers, as on release 1.0.
The whole ``signoff run signoff/pce_top.toml -j 10 --out build/signoff/pce_top`` on the same
database, after the slice's whole run above (5,498 s), ends SIGNOFF OPEN:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 1 pins over; worst wire9808/A 0.32 ns (at most 0.32)
         fail slew/shift/FF: 1 pins over; worst wire9808/A 0.32 ns (at most 0.32)
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 2.3603 % (at most 1.5), 16.5 mV at u_slice2 (619.328, 323.438)
   PASS  routing      6 of 6 items passed, 2425 s
   PASS  drc          3 of 3 items passed, 5488 s
   PASS  record       22 of 22 items passed
   figures: ... setup_slack_ns=0.014802 hold_slack_ns=0.004233 ... power_mw=535.75 ...
   SIGNOFF OPEN pce_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

Both open items are under their pending rows: ``wire9808/A``'s slew, 0.04 ps over on the ECO's
extraction, now misses at FF in both modes only (release 1.0: 4 pins up to 355.2 ps at SS), and
the IR 'tool:' row, tried again, reads release 1.0's 2.36% on VSS at the same node. Setup is
+14.8 ps and hold +4.2 ps. This run was not recorded (no ``--record``): runs/signoff.csv stays
release 1.0's, within whose 2% the record check finds this run.

Flat timing
-----------

``make flat-timing THREADS=4`` on this build (593 s, beside the whole sign-off) ends
``flat_timing PASS``: the key port's worst hold at SS in func is +34.1 ps (release 1.0, padded to
22 ps: -0.8 ps; top-eco-10: +34.5 ps), +21.6 ps at FF and +27.6 ps at TT; every slice port budget
is met in all eight placements and both modes, and the worst flat setup is +14.8 ps at SS
(``u_reducer.column_q[19]_reg`` to ``u_reducer.pair_q[15]_reg``). Its table is
build/flat_timing/flat_timing.rst of this build; runs/flat_timing.rst stays release 1.0's.
