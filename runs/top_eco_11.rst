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

The top
-------

A top with these steps has not been finished yet. On this machine, which runs the flow at about
half the speed of release 1.0's (runs/release_1_0.rst, section "The slice on a third machine"),
the top's route at ten threads (``make top-route``, on the clock tree built from
slice-rebuild-3's build) took 18,302 s against release 1.0's 8,518 s and ended with 3 router
markers. ``make top-eco`` started on it: its first extraction reads what top-eco-9's did (setup
+12.5 ps, hold -12.7 ps at FF on 61 endpoints, two slew or capacitance misses), and its first
pass put 133 key input hold buffers on 75 endpoints and 212 cells in all and cleared 1,592 nets
for the held route, as top-eco-9's first pass did, so the route came out as before. The held
route of that pass was running when this record was written; the rest of the ECO, the final
stage and sign-off follow. Until they have run, the top's figures in the README stay release
1.0's, built with 22 ps padding and without the two steps.
