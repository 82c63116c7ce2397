Top: 30 ps key padding, line-end markers routed again, LVT twins on the last slew misses
=========================================================================================

The ECO of top-eco-10 (two passes, key inputs padded to 30 ps) met flat timing (+34.5 ps on the
key port) and left two slew misses 1.7 ps and 1.3 ps over and one end-of-line pair on M3 that
sign-off's routing group failed (runs/top_eco_9.rst). The Makefile's ECO now pads the key inputs
to 30 ps and has two new steps for what that build left:

- flow/scripts/eco_corners.tcl gains a first round: the nets of every marker of the router's
  checker that is not a corner pair (end-of-line keep-out and spacing, metal spacing, minimum
  width, shorts) are routed again together in a held-route session (flow/scripts/eco_route.tcl),
  so that each sees the other's line ends. The corner patches follow in rounds 2 and 3, since
  that route makes corner pairs of its own; round 4 checks.
- flow/scripts/eco_slew.tcl, a last session: the driver of each load pin over the slew limit on
  the extraction takes its LVT twin (same footprint and pin shapes, compared by the stage) with
  every wire kept, where the pin's slew falls and the hold slack through the driver stays at the
  ECO's 4 ps margin or where it was.

Trials on the slice's routed database
-------------------------------------

Both steps were run first on copies of the slice's routed database (four threads, scratch
folders outside the repository):

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Result
   * - corner rounds 1 to 4
     - the slice's ECO database with one floating M3 patch added to ``net10408``, 10 nm beside
       ``_00000_``'s wire and across the next track (``net7610``)
     - round 1: 26 markers (the patch's metal spacing and short and 23 that the database already
       had: end-of-line keep-out and spacing, metal spacing and minimum width on M2 and M3, and
       three corner pairs); 11 nets routed again, the route session with no marker. Round 2: 11
       markers, 6 patches; round 3: 8 markers, 3 patches; round 4: 5 markers, all on
       ``_04104_`` alone at 37.98, 70.87 um on M3, in the same box before and after its route,
       against a shape of no net (the slice's whole sign-off, run on the unchanged database,
       reports no marker there). Round times 543, 148, 153 and 172 s.
   * - LVT swap
     - the slice's final database with a scratch SDC that adds ``set_max_transition 200``
     - 172 load pins over 200 ps; 48 drivers took their LVT twins, each kept, taking 4.5 to 17.9%
       off the pin's slew; 112 misses had LVT drivers and 12 SLVT ones, and were left; 92 pins
       stayed over; setup at SS +14.2 ps and hold at FF +0.8 ps before and after. 516 s.

In the first LVT trial the design's worst setup slack read -651.7 ps after the swaps while every
path met its check: the incremental timing after ``swapMaster`` left stale figures. The stage
therefore times the design again in full after each swap and each undo.

The top (top-eco-11)
--------------------

On this machine, which runs the flow at about half the speed of release 1.0's
(runs/release_1_0.rst, section "The slice on a third machine"), the top's route at ten threads
(``make top-route``, on the clock tree built from slice-rebuild-3's build) took 18,302 s against
release 1.0's 8,518 s and ended with 3 router markers. ``make top-eco`` then ran at commit
6d4293d (passes 2,653 s and 537 s, corner rounds 429, 209, 183 and 166 s, LVT step 81 s). Its
passes repeat top-eco-9's first and top-eco-10's second figure for figure, so the route came out
as before:

.. code-block:: text

   pass   setup_ss     tns_ss   hold_ff  setup_ends  hold_ends   slew_cap  added  resized   nets  markers
   0          12.5        0.0     -12.7           0         61          2      -        -      -        -
   1          14.7        0.0       3.2           0          0          2    212        0   1592        2
   2          14.8        0.0       4.2           0          0          2     15        0    341        0

The corner step (build/pce_top/reports/5_3_eco_corners.rpt):

.. code-block:: text

   round 1 check: 199 markers
   round 1: 3 nets routed again          (net10789, _04785_, _04054_)
   round 2 check: 197 markers
   round 2: 190 patches                  (among them _01918_ M3 364.5 235.643 364.518 235.65)
   round 3 check: 12 markers
   round 3: 3 patches
   round 4 check: 9 markers

The end-of-line pair ``_01913_``/``_01918_`` is not among round 1's markers: round 1 reads a
corner pair of ``_01918_`` with ``g_column[0].u_column_register.in_addr[4]`` at 364.52, 235.64 um
on M3, and round 2's patch carries ``_01918_``'s line end 7 nm on to clear it, into
``_01913_``'s end-of-line area. Round 4's 9 markers are that pair (1 Lef58SpacingEndOfLine and 3
Lef58EolKeepOut on M3 at 364.50 to 364.52, 235.65 to 235.68 um) and five markers of
``net10789`` alone on M5 at 247.97, 234.08 um, which stayed where they were after round 1 routed
it again. So the pair is made by the corner patch, and the new round 1 does not reach it; the
patch rule needs to patch the other net of a corner pair where the carried line end would enter
a third net's end-of-line area. That is not done.

The LVT step (build/pce_top/reports/5_3_eco_slew.rpt):

.. code-block:: text

   before the swaps: setup at SS 14.8 ps, hold at FF 4.2 ps
   wire9808/A 321.68 ps (limit 320.00): driver load_slew9812 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, slew 321.7 -> 320.0 ps, hold at its output 131.6 -> 128.5 ps, kept
   wire9256/A 321.31 ps (limit 320.00): driver wire9257 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, slew 321.3 -> 316.9 ps, hold at its output 71.0 -> 66.8 ps, kept
   slew misses at SS on the extraction after the swaps: 1
     wire9808/A 320.00 320.04
   after the swaps: setup at SS 14.8 ps, hold at FF 4.2 ps

``wire9256/A`` meets the limit; ``wire9808/A`` stays 0.04 ps over, its driver being the largest
buffer already. The final stage, sign-off, flat timing and the own checks were not run on this
build, so the top's figures in the README stay release 1.0's, built with 22 ps padding and
without the two steps.
