The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail, to show that it can.
The bad inputs were scratch copies in the build folder and are not kept. The figures on the real
design are those of commit 49cf773.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
     - On the design
   * - ``check_floorplan.tcl`` (``make ci-flow``, ``slice-check``)
     - placed slice with one trie macro turned to R0, one pin moved to the north edge and one plain
       DFFHQN flop added
     - 6 failures, exit 1
     - all passed: 53.1% utilization, 18 macros by role, 431 pins on their edge, M2 to M6, 4,252
       scan flops, 95 clock gates with SE on ``scan_en``
   * - the same
     - the stage's ``check_setup`` and SDC reports removed
     - 3 failures, exit 1
     -
   * - the same
     - a constraint that matches nothing, in a copy of the SDC run through global placement
     - ``sdc_matches`` failed, exit 1
     -
   * - ``make check-four-state``
     - a copy of ``pce_verdict_output.sv`` with the reset of ``verdict_priority`` removed
     - ``four_state: verdict_priority unknown at 40.0 ns`` and ``four_state FAIL: 400 unknown
       outputs in 400 samples``
     - PASS: 400 samples of 8 outputs, none unknown
   * - the same
     - ``reg_req`` left unknown in a copy of the testbench
     - ``four_state: reg_ack unknown at 69.0 ns``
     -
   * - ``make check-slvt``
     - limit set to 1%
     - ``check_slvt: FAIL, SLVT share 6.5% over the limit of 1%``
     - 6.5% of 173,980 cells over both levels
   * - ``make check-channels``
     - limit set to 5 um, and a top database with ``u_slice5`` unplaced
     - six ``FAIL channel ... 10.260 um (limit 5 um)`` lines; ``FAIL u_slice5 unplaced``
     - six channels of 10.26 um
   * - ``python3 model/pce_cases.py --check``
     - one digit of ``basic.keys.hex`` edited
     - exit 1, naming ``basic.keys.hex``
     - 14 generated files match
   * - ``budget_view.py`` (the slice's budget views for the top's repairs, ``make top-floorplan``)
     - the slice's fast view with its earliest output arcs unmarked; and a budget named on
       ``scan_in*``, which has no hold check in the functional view
     - ``budget_view: no arc to change on 30 ports, first ['sv_action[0]', ...]`` and ``... on 4
       ports, first ['scan_in[0]', ...]``, exit 1 each
     - 421 ports bounded in each corner's view (30 verdict outputs, 391 inputs)

A missing tool, database or report, and a time-out, also fail each of these checks. Not yet
written: the scan shift simulation through every chain (the chains are not stitched yet), flat
timing across both levels and the idle-power comparison, which need the routed levels.
