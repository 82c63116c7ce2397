Release 1.0
===========

Release 1.0 is the build of both levels from an empty build/ by the Makefile, sign-off on each
level, and the project's own checks, on commit 8cd7f6e for every stage from the top's ECO onward
and for the top's sign-off. It is not signed off: the top's whole ``signoff run`` ends
SIGNOFF FAIL (25 passed; failed: routing, drc; open: ir, electrical), and the misses are listed below and in signoff/pending.

What ran
--------

A fresh clone of commit 56d38f2 with an empty build/ (linked to a cache folder) started
``make signoff SIGNOFF_JOBS=12``. That first run was stopped during the slice's route, so that the
top's ECO could take the line-end patches of commits b3497ee and cbce5b1, and its parts were then
run one by one:

#. ``make slice-final`` and ``make slice-abstract top-route`` at 56d38f2. The slice's route was
   started twice: its first session was stopped by the kernel's out-of-memory killer while other
   sessions of the corner step's trials ran beside it. A ``make slice-abstract top-route`` that
   ran while the slice had no final database made the slice's views from its placed database and
   started the top's floorplan and grid; both were stopped, and the content stamps made them again
   from the routed slice's views.
#. The slice's whole ``signoff run signoff/pce_slice.toml -j 4`` while the top routed.
#. A clone of commit 8cd7f6e on the same build/ folder: ``make slice-final`` (nothing to do),
   ``make slice-abstract top-final top-abstract`` (the top's ECO and later stages), then the
   top's whole ``signoff run signoff/pce_top.toml -j 10 --record`` beside ``make -k checks
   check-scan-shift flat-timing idle-power``.
#. ``make check-ir`` and ``make handoff`` again after the top's sign-off, since the first ran
   before sign-off had written the power file and the report they read.

Commits 56d38f2 to 8cd7f6e change no file that a stage before the top's ECO reads, so the stamps
kept those stages. The slice's final DEF and views and the top's routed database are byte for
byte those of the builds recorded before (slice route-5 at eight threads, the eighth top's route
at ten).

.. list-table:: Run times (seconds)
   :header-rows: 1

   * - Stage
     - Slice (8 threads)
     - Top (10 threads)
   * - floorplan, grid, placement, clock tree
     - 247
     - 419
   * - route
     - 1,867
     - 8,518
   * - ECO
     - 1,333
     - 1,340
   * - line-end patches (three sessions)
     - 
     - 279
   * - final, GDS and views
     - 159
     - 258
   * - whole ``signoff run``
     - 2,121
     - 4,086
   * - ``make -k checks check-scan-shift flat-timing idle-power``
     - 
     - 2,787 (both levels)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run`` on pce_slice
     - SIGNOFF PASS, 29 checks passed; the same figures as route-5 (setup +21.9 ps at SS, hold
       +0.8 ps at FF)
   * - ``signoff run`` on pce_top
     - SIGNOFF FAIL, 25 checks passed. routing and drc failed only with ``nothing fails under the pending row ... remove the row``: no router marker, and the deck (931 windows) breaks no judged rule; both rows are now removed. ir open under its 'tool:' row (1.49% VDD, 2.36% VSS at u_slice2); electrical open, 4 pins over 320 ps (``wire9286/A`` 355.2 ps at SS). Setup +16.9 ps at SS, hold +4.5 ps, clock slew 31.9 ps at TT, port skew 17.3 ps on ``clk``
   * - four-state simulation, SLVT share, channels (``make checks``)
     - pass (SLVT 5.7%, channels 10.26 um)
   * - ``make check-ir``
     - pass after sign-off: 0.70% and 0.73% at the slices' pins, 0.66% and 0.60% at the top's cells; its first run, beside sign-off, failed on the missing power file
   * - ``make check-scan-shift``
     - pass, all 34 chains
   * - ``make flat-timing``
     - fails with 1 item: the top's own hold from ``key_dst_addr[0]`` to
       ``u_key_input.key[54]_reg``, -0.8 ps at SS in ``func`` (runs/flat_timing.rst)
   * - ``make idle-power``
     - pass, idle standard-cell power 2.37% of full rate (runs/power.rst)
   * - ``make handoff``
     - ``handoff_check PASS (6 figures within 5 ps of sign-off)``; the top's setup and hold from the hand-off views lie within 0.06 ps of sign-off; its first run, before sign-off had written its report, failed on the missing figures

Differences from the figures before
-----------------------------------

Against the seventh top after its ECO (runs/top_eco_7.rst), the last top with a whole sign-off
run: setup +16.9 ps against +17.8 ps, hold +4.5 ps against +4.2 ps, router markers 0 against 152,
the deck's judged rules 0 against M2.S.6 9, M3.S.6 139, V7.S.1-2-3 14 and V7.W.1 8, slew 4 pins
against 3 (355.2 ps against 351.4 ps), flat timing 1 item at -0.8 ps against -1.5 ps, idle power
2.37% against 2.18% (the fifth top), IR unchanged. runs/signoff.csv holds the top's new figures;
the slice's are unchanged.

``signoff run --release`` was not run on the top, which has open items.

The slice under the release bars
--------------------------------

The slice has no open item, so ``signoff run signoff/pce_slice.toml --release`` ran on it, on a
rebuild of both levels from an empty build/ on a new machine at commit 7401d54 (run top-eco-9,
runs/top_eco_9.rst). Commit 7401d54 changes no file that the slice's stages read but
flow/scripts/eco.tcl, whose new step the slice does not use. The rebuild's whole
``signoff run signoff/pce_slice.toml -j 4 --record`` ended SIGNOFF PASS (28 passed, 2,055 s)
with the figures of release 1.0 (runs/signoff.csv unchanged), and the release run:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS pce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 2,081 s at ``-j 4``, with setup +21.9 ps at SS and hold +0.8 ps at FF.

The slice on a third machine
----------------------------

On a third machine, with an empty build/, ``make -j2 slice-final synth-top`` rebuilt the slice at
commit 0366d13 (no file that the slice's stages read has changed since). Its route took 3,858 s
and its ECO 3,039 s at eight threads, about twice release 1.0's 1,867 s and 1,333 s, so this
machine runs the flow about half as fast, and the top's route (8,518 s at ten threads on release
1.0's machine) did not fit the time that was left; the top was not rebuilt.

``signoff run signoff/pce_slice.toml -j 10`` on it ended SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults) in 1,743 s. All 20 of the slice's figures in
runs/signoff.csv agree with the run's report to the csv's six significant figures: setup +21.89 ps
at SS, hold +0.76 ps at FF, 65.107 mW, 15,658 cells synthesized.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 924 s
   PASS  slack        36 of 36 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1731 s
         note: survivor 105 (control): rtl/pce_trie_level.sv:61: ... read_best_valid
   figures: ... setup_slack_ns=0.02189 hold_slack_ns=0.000763 ... power_mw=65.107
   SIGNOFF PASS pce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant survivor is treated in runs/rtl_freeze.rst. The electrical group, run alone with
``-v`` on the same build (441 s), lists its 13 items:
``slew/MODE/CORNER`` and ``capacitance/MODE/CORNER`` for ``func`` and ``shift`` at SS, TT and FF,
and ``port_buffers``. The two modes read the same worst slew (``_21094_/B2``, 283.7 ps at SS), so a
slew miss on a net of the top fails the item of both modes; the top's pending row is keyed
``pce_top:electrical:slew/*`` for that reason.
