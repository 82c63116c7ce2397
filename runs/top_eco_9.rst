Top: repeaters on the extraction's slew misses (ECO attempt on the release route)
==================================================================================

A build of both levels from an empty build/ on a new machine, at commit 7401d54 (``make
slice-final``, then ``make slice-abstract top-final top-abstract``, both levels at their pinned
thread counts). The slice and the top's route came out as before (below); the top's ECO ran with
three settings new in 7401d54. Sign-off ran its timing, electrical and routing groups on the
result (``signoff run signoff/pce_top.toml -j 8 --only
slack,electrical,routing,clocks,parasitics,corners``, signoff 1.6d). The repeater rule is the one
that a trial on a copy of the seventh top had tried by hand (runs/top_eco_7.rst), now in make with
a pass more to take what it moves; it misses the same way, so it is not a different approach. The
settings are left off again in the Makefile, so that ``make`` builds the ECO of release 1.0.

What was tried
--------------

Release 1.0 kept four load pins at 328 to 355 ps of slew at SS (limit 320 ps) through both ECO
passes. Each lies on a net that the first pass routed again beside its new cells, and the held
route took M2 (46 ohm/um in the platform's figures, against 12 to 20 on M4 to M7) for long runs.
Such a wire's own RC sets the slew, whatever drives it, and the resizer does not see the miss,
since it judges slew on its own estimate of the net, not on the extraction. So:

- ``ECO_SLEW_REPEATERS=BUFx4_ASAP7_75t_R`` (flow/scripts/eco.tcl, ``insert_slew_repeaters``): at
  the start of each pass, every load pin over the slew limit on the extraction gets a buffer
  halfway between its net's driver and its loads over the limit, off the hardened blocks, ahead
  of the resizer's repairs;
- a third pass in a session of its own (``ECO_PASSES=3``, ``5_3_eco_3``);
- the key inputs' hold padding at 30 ps in place of 22 ps (flat timing read -0.8 ps with 22).

Stages before the ECO
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - slice
     - route 2,059 s, ECO 1,501 s (one pass: hold -9.4 to +0.8 ps at FF, 57 cells, 1,032 nets, no
       marker); whole ``signoff run`` SIGNOFF PASS (28 passed, 2,055 s at ``-j 4``) with the same
       figures as release 1.0 (``--record`` left runs/signoff.csv unchanged), and
       ``signoff run --release`` SIGNOFF PASS (29 passed, record within 2%, 2,081 s)
   * - top
     - route 8,733 s at ten threads; the ECO's first extraction reads what the eighth top's did
       (setup +12.5 ps, hold -12.7 ps at FF on 61 endpoints, the two crossings at 997 ps and
       605 ps of slew)

ECO passes
----------

.. list-table:: The ECO's own timing on its extraction (flow/scripts/eco.tcl's passes report)
   :header-rows: 1

   * - Pass
     - setup at SS (ps)
     - hold at FF (ps)
     - slew and cap misses
     - key input hold buffers
     - slew repeaters
     - cells added
     - nets routed
     - router markers
   * - before
     - +12.5
     - -12.7
     - 2
     - 
     - 
     - 
     - 
     - 
   * - 1
     - +14.7
     - +3.2
     - 2
     - 133 on 75 endpoints
     - 0 (the two crossings are planned nets and are routed again)
     - 212
     - 1,592
     - 2
   * - 2
     - +4.7
     - +1.3
     - 3
     - 14 on 13 endpoints
     - 2 (``net9811``, ``net9256``)
     - 17
     - 432
     - 0
   * - 3
     - +0.1
     - +4.2
     - 2
     - 56 on 56 endpoints
     - 2 (``net11720``, ``net9286``)
     - 60
     - 802
     - 2 (Short on M2)

Pass 1's misses were ``wire9808/A`` (321.7 ps) and ``wire9256/A`` (321.3 ps); pass 2's
repeaters removed them, and its reroute of 432 nets beside its new cells left three others:
``wire11720/A`` at 369.4 ps, ``g_column[1].u_column_register.commit[1]_reg/D`` at 366.1 ps and
``wire9286/A`` at 328.8 ps. Pass 3 passed over the column register's pin: the timing report
prints the generate block's name as the netlist writes it, and the database keeps its brackets
escaped, so the lookup found no pin (fixed in commit 63b4e1b, which tries the escaped name).
The same third pass, run again by hand from pass 2's database with that fix (four threads),
put the third repeater on ``_04208_`` and ended at setup +0.2 ps, hold +4.2 ps, one slew miss
and four router markers (two Short on M2, two Metal Spacing on M3).

The corner step then read 283 markers of the router's checker (release 1.0: 169), patched 274
and 3, and left 11.

Sign-off's groups on the result
-------------------------------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst wire9416/A 0.4707 ns (at most 0.32), wire9676/A 0.3228 ns
   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      4 of 8 items passed
         fail rules/Lef58EolKeepOut/M3: 3 (_01913_ and _01918_ at 364.5 235.7 um)
         fail rules/Lef58SpacingEndOfLine/M3: 1 (the same pair)
         fail shorts: 2 shorts: _01134_ to net14611 on M2 at 9.423 233.865 um,
                      _01866_ to g_column[0].u_column_register.in_data[198] on V2 at 378.340 234.477 um
   figures: setup_slack_ns=8e-05 hold_slack_ns=0.004233

Against release 1.0: setup +0.1 ps against +16.9 ps, slew 2 pins with the worst at 470.7 ps
against 4 pins at 355.2 ps, and two shorts and four end-of-line markers where release 1.0 had
none. The drc, ir and function groups were not run on this build.

``make flat-timing`` on the same build (375 s) ends ``flat_timing PASS``: the key port's worst hold
at SS in ``func`` is +42.3 ps (release 1.0: -0.8 ps) and its setup +148.5 ps, and every slice port
budget is met in all eight placements. The 30 ps padding, over three passes with 203 key input
buffers in all, is what moved it; whether two passes at 30 ps without the repeaters do the same is
not known from this run.

Cause
-----

Every pass routes again, with the rest held, each net of a cell within 1 um of a new or moved
cell (the guard against pins without an access point, see flow/scripts/eco.tcl), so two
repeaters and 14 hold buffers put 432 nets back into the held route, and the held route, with
the spine's upper layers full of held wires, lays some of them on long M2 runs. A repeater fixes
the net it splits, and the reroute around it makes new ones: the misses moved from pass to pass
(4, then 2 and 3 and 2 pins, on different nets), and the setup margin went with them. The 30 ps
padding did not settle either: the held route's wires left 13 and then 56 endpoints below it
again in the following passes, each adding buffers and reroutes. So the misses are set by the
held route's detours, not by the repairs, and any repair that reroutes neighbours in the spine
moves them.

What limits it, and what is left
--------------------------------

The four pins of release 1.0 (355.2 ps worst) stay the best figure, listed in signoff/pending. The
repeater rule has now been tried twice (runs/top_eco_7.rst and here) and routing the planned nets
again alone closed the crossings but does not reach the spine's repeaters. What is left is the
route itself: the held route's layer choice in the spine, which a change of the ECO's global-route
layer adjustment above M3, or a route of the changed nets without the 1 um neighbours, would
address; neither has been tried.

Two passes at 30 ps, without the repeaters (top-eco-10, branch eco-pad-30)
--------------------------------------------------------------------------

Commit 27f5967 (branch eco-pad-30) keeps release 1.0's ECO, two passes and no repeaters, with the
key inputs padded to 30 ps. It ran by ``make -o build/pce_slice/stamps/5_3_eco top-final
top-abstract`` on a copy of the build above, so that the slice's ECO, whose stamp holds eco.tcl of
7401d54, was not run again for commit 63b4e1b's lookup change, which the slice does not use; every
stage before the top's ECO was kept by its stamp. Pass 1 was the one above; pass 2 added 14 key
input buffers and one of the resizer's and routed 341 nets to no marker (setup +14.8 ps, hold
+4.2 ps, two slew misses). The corner step read 199 markers of the router's checker, patched 187
and 3, and left 14 (10 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine, 1 Metal Spacing, 1 Min Width).

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 2 pins over; worst wire9808/A 0.3217 ns (at most 0.32), wire9256/A 0.3213 ns
   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M3: 3 (_01913_ and _01918_ at 364.500 235.663 um and two more points of the pair)
         fail rules/Lef58SpacingEndOfLine/M3: 1 (the same pair)
   figures: setup_slack_ns=0.014802 hold_slack_ns=0.004233

``make flat-timing`` on it (458 s): ``flat_timing PASS``, the key port's hold at SS +34.5 ps and
setup +136.9 ps.

Against release 1.0: setup +14.8 ps against +16.9 ps, hold +4.2 ps against +4.5 ps, slew 2 pins
1.7 ps and 1.3 ps over against 4 pins up to 35.2 ps over, flat timing passed against -0.8 ps, and
one end-of-line pair on M3 (``_01913_``, ``_01918_``) where release 1.0 had no marker. The pair
comes from the first pass (top-eco-9 has it too); the corner step patches only Corner Spacing,
and release 1.0's checker had kept four Lef58EolKeepOut markers that sign-off did not report.
The drc, ir and function groups were not run. The Makefile on main stays at release 1.0's 22 ps,
since this build is not through a whole sign-off and breaks the routing rules that release 1.0
meets; the end-of-line pair is the next thing to clear before the 30 ps setting is taken.
