Top: seventh route
==================

The seventh top is built on a new machine from an empty build/, on the slice's route-5 rebuilt in
the same build (``make slice-final slice-abstract THREADS=8``: the slice's ECO again gave +14.2 ps
setup and +0.8 ps hold with 57 cells and no marker). Its scripts are those of commit 162816e, which
change four things against the sixth top (runs/top_route_6.rst):

- The top's stages up to the ECO read the slice through budget views
  (flow/scripts/budget_view.py): each verdict output's earliest arc is cut to the slice's mean
  clock plus its 20 ps hold budget, and each lookup, write and reset input's hold check is raised
  to its -10 ps budget. The sixth top's hold repair saw the slice's own arcs, which hold the
  verdicts about 180 ps past the mean at SS, so flat timing found the verdict registers needing
  38.4 ps where the budget gives 20.
- The verdict registers' clock groups are aimed one delay step (18 ps at SS, 10 ps at FF) ahead of
  the common target, at the tree and in the ECO's routed balance (doc/plan.rst, Clock plan).
- Leaves already on BUFx24 that stay over 25 ps at SS or spread over more than 40 um are split in
  two at the tree (clock_balance.tcl).
- The first repair after the scan chains sees the scan-in wires: the functional SDC holds
  ``scan_in`` at 0, and the resizer repairs no net that case analysis holds constant. The sixth
  top's wire to ``scan_crossing_near_8`` kept 996 ps through every repair; freed, the repair put
  four buffers on two such nets and the slew read 86 ps at the tree.

The top's hold margin at global route was raised from 5 to 12 ps as well.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - At the tree (placement estimate)
     - Seventh top
     - Trial without the early verdict groups
     - Sixth top
   * - hold buffers inserted
     - 2,056
     - 2,256
     - 1,433
   * - worst setup at SS, hold at FF (ps)
     - +0.1, +7.5
     - +1.1, +7.5
     - +5.2
   * - verdict groups against the slices at SS
     - 0 to 8 ps before
     - 0.5 to 18 ps after
     - (routed: 36 ps after)
   * - leaves split
     - 15
     - 15
     - 0

The budget views cost hold buffers: the verdict registers' inputs took 804 of the trial's 2,256,
three on each. The views are pessimistic by the derate of the two clock paths' unshared parts
(the top's early clock to the slice pin and its late clock to the verdict register are both
derated, where the budget counts from the slice's mean arrival), about 16 ps at SS; that was left
as it is. With the verdict groups one step early, 200 fewer were needed. After the split the
leaves of the sixth top's two long groups read 15 to 16 ps at SS on the estimate, and the
sign-off's worst clock slew at TT fell from 97.9 ps to 32.0 ps.

Global route
------------

Both builds routed with no overflow after 50 extra iterations of the first global route (18
minutes), and with the same demand (M2 288,569, M3 199,699, M4 382,178 and M6 170,839 gcell
edges; sixth top 327,869, 237,209, 395,203 and 118,637).

.. list-table::
   :header-rows: 1

   * - Global route
     - Seventh top
     - Trial
     - Sixth top
   * - repair: slew, setup, hold
     - 92 buffers on 63 nets; 26 endpoints to +2.7 ps; 458 hold endpoints, no buffer (RSZ-0064),
       +7.5 ps
     - 98 buffers on 68 nets; 27 endpoints to +0.1 ps; 407 hold endpoints, one buffer (RSZ-0064),
       +8.6 ps
     - 202 buffers on 145 nets; 217 hold buffers for 295 endpoints
   * - after the second global route: setup at SS (TNS), hold at FF (ps)
     - -24.8 (-55.5), +7.6
     - -79.0 (-619.2), -35.7
     - -15.6 (-76.0), -32.2
   * - worst setup path
     - ``key_valid`` to ``u_key_input.valid_reg``
     - ``u_reducer.column_q[19]_reg`` to ``u_reducer.pair_q[6]_reg``
     -

The trial, built first, was judged at global route and stopped in its second detailed-route
iteration (4,793 and 836 markers). Its worst paths are in the reducer's column stage, where most
of its extra hold buffers stood; how much of the difference comes from those buffers and how much
from the second global route, which routes every net again after the repair, was not separated.
The hold repair at global route inserted almost nothing in either build: at a 12 ps margin the
resizer found 407 and 458 endpoints below the margin and left them (RSZ-0064), since their worst
stood at +7.5 to +8.6 ps. The raised margin therefore did not do what it was meant to.

Detailed route
--------------

The seventh top's global route ran in a second build folder with two threads while the trial's
detailed route ran; once judged, its detailed route was resumed from that folder's saved global
route (5_1_grt.odb) at twelve threads, in a session of its own that runs route.tcl's lines from
the detailed route on. That session lacked the route stage's routing layer limits, which the
global route sets in the same session, and it put one net (net11666, the clock entry's wire at
486 um, 256 um) on M8. The make-built route stage would not do that; this database is therefore
not exactly the one that ``make top-route`` writes.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Seventh top
     - Sixth top
   * - markers after iterations 0 to 4
     - 6,251, 1,110, 692, 29, 3
     - 5,537, 881, 598, 11, 0
   * - time
     - 86.7 minutes (12 threads)
     - 72.5 minutes (10 threads)
   * - wire: total, M2, M3, M4, M6, M7 (um)
     - 636,418, 163,792, 116,562, 220,319, 89,918, 34,006
     - 660,229, 180,670, -, 229,116, 64,065, -

The three markers are one place: Lef58EolKeepOut on M2 between the clock net
``clknet_0__05576__6`` and ``u_reducer.handle_q[0][5]_reg``.

Extraction, ECO and final
-------------------------

The ECO's extraction (with the budget views) read setup +12.5 ps, hold -12.7 ps at FF on 61
endpoints and two slew misses, ``crossing_far_15/A`` at 997 ps and ``crossing_far_13/A`` at
605 ps. These two register-port crossings run 211 um on M7 as planned, but near their ends the
router took 179 um and 124 um of M2 and 86 um and 24 um of M3. The ECO's repair would route them
again with everything it changes, and on the top that router visits and rips up every region
(runs/top_route_6.rst). The top went to the final stage without repair:
``make top-final top-abstract THREADS=12 TOP_ECO="ECO_PASSES=0 CROSSINGS=flow/scripts/crossings.tcl
CLOCK_BALANCE=12"``.

A trial of the router's single-step mode on the top, run outside the repository on a copy of the
seventh top's ECO database with four threads: the wires of the two crossings and of the marker's
clock net were cleared and routed globally again (14 s), and ``drt::step_dr`` was run in its
incremental ripup mode, which routes only nets without a wire. Its first step had covered 10% of
the die's regions after 7.5 minutes and was stopped: at that rate one step takes over an hour for
three nets, so the mode does not make the top's ECO short either.

Sign-off, timing and layout groups
----------------------------------

``signoff run signoff/pce_top.toml -j 8 --only timing,layout`` (signoff 1.6d,
build/signoff/pce_top_7, 32 minutes) on the seventh top and slice route-5's own views:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst crossing_far_15/A 0.9971 ns (at most 0.32),
                crossing_far_13/A 0.6048 ns
   OPEN  slack        24 of 30 items passed
           fail hold/func/FF: -0.006432 ns (at least 0), key_dst_addr[18] to
                u_key_input.key[72]_reg/D; 6 of 10003 endpoints miss
           fail hold/func/SS: -0.001919 ns, the same endpoint, 1 of 10003
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row pce_top:clocks: remove the row
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 6 items passed
           fail rules/Lef58EolKeepOut/M2: 3
           fail top_layer: 1 nets above M7: net11666 on M8 at 485.968 256.436 um
   SIGNOFF FAIL pce_top (not signed off): 10 passed; failed: routing, clocks; open: slack,
   electrical

Setup passes everywhere (+12.5 ps at SS, ``u_reducer.carry_q[30]_reg`` to
``final_action_q[5]_reg``). Clock slew at TT is 32.0 ps at most (limit 60), so the clocks row was
removed. Port skew is 11.6 ps on ``clk`` at SS. The IR pass is no result: the run's power is
14.7 mW, where the sixth top's was 535.4 mW, so the grid carried the top's own current alone. A
hardened block's power comes from its own sign-off run, and none had run on this machine; after
``signoff run signoff/pce_slice.toml --only power --out build/signoff/pce_slice`` (65.1 mW a
slice), ``--only power,ir`` on the top (build/signoff/pce_top_7ir) gave the same 14.7 mW and the
same pass. Where sign-off looks for the slice's own power was not found this session; the 'tool:'
row stays. The routing markers and the M8 net are in a new pending row; the
function, logic and deck groups (DRC and LVS among them) were not run on this top.

Flat timing
-----------

``make flat-timing`` on the seventh top (runs/flat_timing.rst): 5 items, against 19 on the sixth.
Every slice port budget now passes in all eight placements: the verdicts' hold at SS by 59.7 ps
(-18.4 ps on the sixth), the lookup inputs at FF by 11.5 ps (3.6) and the write bus at FF by
15.8 ps (-1.3). What is left is the top's own hold from the key inputs to their input registers
(``key_dst_addr[13]`` to ``[18]``): -13.4 ps at SS, -6.0 ps at TT, -1.4 ps at FF in ``func`` and
-4.4 ps at FF in ``shift``. These paths' hold needs the most delay at SS, where the registers'
clock arrives about 800 ps after the port's edge, and the route stage's repair added nothing at
its margin.
