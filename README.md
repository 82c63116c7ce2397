# Verwood-PCE

Verwood-PCE is a 5-tuple packet classification engine for one ingress pipe of a 4.8 Tb/s router,
built in ASAP7 for 1.0 GHz at the slow corner. It takes one key per cycle (source and destination
address, ports, protocol, TCP flags and DSCP) and returns the priority and action of the best
matching rule 29 cycles later. The rule list is spread over eight identical rule slices
(`pce_slice`, 18 SRAM macros each), hardened once and placed eight times. Each slice walks two
tree-bitmap tries, picks a rule set through a cross-product table and compares ten entries in
parallel. The top (`pce_top`) broadcasts the key, reduces the eight slice verdicts and writes the
tables in idle lookup slots for a 100 MHz register port.

![Routed top: eight slices in two rows around the spine](doc/images/pce_top_routed.png)

The seventh routed top (987 x 469 um, scripts of commit 162816e) with the fifth route of the slice
(236 x 210 um) in each of its eight places, drawn by `flow/scripts/layout_image.py` (`make
top-final`) from both levels' final DEFs. Grey boxes are SRAM macros, blue are standard cells:
the spine across the middle and the pin rows along the north edge are full of fill cells.

<img src="doc/images/pce_slice_placed.png" alt="Placed slice" width="300">

## Targets and results

The design is **not signed off**. The rule slice is: its whole `signoff run` ends SIGNOFF PASS on
its fourth route and again on its fifth, the first built by make from an empty build/. The top is
not: its seventh route, without an ECO repair (the ECO's router does not converge on the top,
runs/top_route_6.rst and runs/top_route_7.rst) and measured by sign-off's timing and layout groups,
meets setup in both modes at every corner and the clock limits, and misses hold by 6.4 ps at FF on
key inputs, slew on 2 pins, routing (3 router markers at one place and one net on M8) and IR as
sign-off's solver reads it. Flat timing now finds every slice port budget met in all eight
placements. The function, logic and deck groups come from the whole run on the fifth top. Every timing figure rests on the abstract SRAM views, and so does every power and IR
figure, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one lookup per cycle | 1.000 lookups per cycle over 20,000 cycles | bench `workload`, ac5c0c2 |
| Key-to-verdict latency | at most 30 cycles | 29 cycles | bench `workload`, ac5c0c2 |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed (`signoff run --record`, runs/signoff.csv) | slice route-5, a0c8062 (route-4, 7a6f5b2, passed too) |
| Setup at SS, 5% OCV, slice | slack >= 0 | +21.9 ps routed, extracted | slice route-5, a0c8062 |
| Hold at SS, TT and FF, slice | slack >= 0 | +0.8 ps at FF, +8.1 ps at TT, +13.4 ps at SS | slice route-5, a0c8062 |
| Clocks, slice | slew at most 60 ps at TT, port skew at most 50 ps | 27.4 ps, 32.9 ps | slice route-5, a0c8062 |
| Static IR drop, slice | 0.5% per rail | 0.22% (VDD), 0.30% (VSS), each SRAM at 3 mW | slice route-5, a0c8062 |
| Routing, slice | no DRC marker | no router marker, deck DRC clean | slice route-5, a0c8062 |
| Setup at SS, 5% OCV, top | slack >= 0 | met in both modes at every corner; +12.5 ps at SS, routed, no ECO repair (+8.9 ps on the sixth top) | top-route-7, 162816e (`signoff run --only timing,layout`) |
| Hold at SS, TT and FF, top | slack >= 0 | **-6.4 ps at FF** on 6 of 10,003 endpoints, **-1.9 ps at SS** and -1.7 ps at TT on one (key inputs to their input registers; -7.0 ps at FF on the sixth top) | top-route-7, 162816e (same run) |
| Slew, top | at most 320 ps | **2 pins over**, up to 997 ps at SS on two register-port crossings whose wires detour on M2 and M3 near their ends (the sixth top's 996 ps scan-in wire is repaired) | top-route-7, 162816e (same run) |
| Clocks, top | slew at most 60 ps at TT, port skew at most 50 ps | slew 32.0 ps (97.9 ps on the sixth top), port skew 11.6 ps on `clk` | top-route-7, 162816e (same run) |
| Routing, top | no DRC marker | **3 router markers** at one place on M2 and one net on M8 (from a detailed route resumed in a session of its own); the deck's DRC was not run on it | top-route-7, 162816e (same run) |
| Flat timing and port budgets in all eight placements | no boundary path beyond its budget | **fails** with 5 items (19 on the sixth top), all the top's own hold on key inputs (-13.4 ps at SS, -1.4 ps at FF); every slice port budget is met (verdict hold window +59.7 ps at SS, inputs +11.5 ps at FF) | `make flat-timing` on top-route-7 (unrepaired) and slice route-5, 162816e (runs/flat_timing.rst) |
| Scan shift through all 34 chains | every chain shifts | passes (the top's 34 chains in about 21 minutes; a first run under load ran out of its 1,200 s limit, now 2,400 s) | `make check-scan-shift` on top-route-5 and slice route-5, 95d12c5 |
| SLVT share | at most 28% of cells | 5.7% over both levels (0.5% of the top's cells) | `make check-slvt` on top-route-5 and slice route-5, 95d12c5 |
| Idle standard-cell power (TT) | at most 15% of full-rate power | 2.18% (2.24 mW idle against 102.9 mW at full rate, both levels) | `make idle-power` on top-route-5 and slice route-5, 5584961 (runs/power.rst) |
| Channels between partitions | at most 12 um | 10.26 um | `make check-channels` on top-route-5, 95d12c5 |
| Static IR drop, top | 1.5% per rail | sign-off: 1.49% (VDD), **2.36%** (VSS), at the node where its solver attaches a slice's whole current (5.07% and 9.10% on the second top); own check with each slice's current spread over its pins: 0.70% and 0.73% at the slices' pins, 0.64% and 0.56% at the top's cells | top-route-5, 31f1b3d; `make check-ir` on it, f2a9463 |
| Slice size | about 15,700 cells (first estimate 24,000), at most 48,000 | 15,658 cells and 18 macros | synth, 8dd81b0 |
| Top's own logic | about 8,700 cells (first estimate 10,000), at most 20,000 | 8,658 cells synthesized (8,626 before the pipeline reset's copies) | synth, 31f1b3d |

The top's timing, slew, clock and routing figures come from sign-off's timing and layout groups
on the seventh top (runs/top_route_7.rst); its IR, power and function figures and runs/signoff.csv
from the whole `signoff run signoff/pce_top.toml --record` on the fifth top (runs/top_route_5.rst).
The scan shift, SLVT, idle-power and channel figures are from the fifth top and were not run again
on the sixth or seventh. The seventh top's own run of the IR group read a pass with no slice power
in it (14.7 mW in all), which is no result, so the IR row keeps the fifth top's figures.
The runs are recorded in
[runs/](runs/runs.rst): the slice's routes in runs/slice_route_2.rst, runs/slice_route_4.rst and
runs/slice_route_5.rst, the top's in runs/top_route_1.rst to runs/top_route_7.rst and
runs/top_trial_3.rst; flat timing in runs/flat_timing.rst and power in runs/power.rst.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan with floorplan pictures, clock plan and port budgets
  (`doc/plan.rst`), design review table (`doc/design_review.rst`) and integration notes with the
  bump map and the hand-off views (`doc/integration.rst`).
- Reference model and rule compiler (`model/`), test cases (`tests/cases/`).
- RTL of both levels at full size, frozen at fe39b0b with two changes since, both in the top
  (runs/rtl_freeze.rst). The self-checking testbench passes all 12 runs on the RTL; sign-off's
  gate-level simulation passes on both levels' final netlists, the top's with the second change
  (the pipeline reset's copies) on its fifth route. Coverage
  is 99.6% of lines and branches at the top and 100% in the slice; mutants are caught 28 of 30 (19
  of 20 in control logic) at the top and 30 of 30 (20 of 20) in the slice. The top's survivors are
  shown equivalent at the ports or invisible in the check's simulator in runs/rtl_freeze.rst.
- The rule slice: SIGNOFF PASS on route-4 (runs/slice_route_4.rst) and on route-5, built from an
  empty build/ (runs/slice_route_5.rst).
- Constraints for `func` and `shift` with slice budgets derived from one clock plan, synthesis,
  scan, floorplans, power grids, placement, clock trees, routing, the incremental ECO stage,
  extraction and GDS of both levels, by `make`; hand-off views by `make handoff`.
- On the seventh top: the clock limits (clock slew 32.0 ps at TT, after the long leaves on the
  strongest buffer were split at the tree) and every slice port budget in flat timing, in all
  eight placements and both modes (the top's stages up to the ECO repair against the slice's
  budget views, `flow/scripts/budget_view.py`).
- The project's own checks, each seen failing on a bad input: scan shift simulation through every
  chain (`make check-scan-shift`), flat timing with a table by interface and placement
  (`make flat-timing`), idle against full-rate power by group (`make idle-power`), the four-state
  simulation after reset, SLVT share, channel widths and the top's static drop with each slice's
  current spread over its pins (`make checks`, `make check-ir`), the floorplan and scan-target check
  of the placed slice, the hand-off views' read-back (`make handoff-check`) and the budget views
  (runs/own_checks.rst).

Open (each miss is listed in `signoff/pending`):
- The top's ECO. Its repair works on the extraction (the sixth top: +16.1 ps setup, +4.0 ps hold),
  but its router, whose first iterations rip up and route every region of the die again, does not
  converge on the top: the sixth top's ECO left 2,833 markers in the spine and its second pass
  diverged (runs/top_route_6.rst). The router's single-step mode in its incremental ripup mode,
  which routes only nets without a wire, took 35.0 minutes against 42.5 on a copy of the slice and
  had covered a tenth of the top's regions after 7.5 minutes for three cleared nets
  (runs/top_route_7.rst). The fifth, sixth and seventh tops therefore went to sign-off unrepaired.
  An ECO router step that visits only the changed regions has not been found.
- The top's hold on key inputs to their input registers (-6.4 ps at FF, -1.9 ps at SS on the
  seventh top; -13.4 ps at SS in flat timing): the route stage's hold repair inserted no buffer at
  its 12 ps margin (RSZ-0064), and the ECO that repairs on the extraction was not run.
- The top's two slew misses (register-port crossings whose wires detour on M2 and M3 near their
  ends, up to 997 ps) and its routing (3 markers at one place on M2, and one net on M8 because the
  seventh top's detailed route was resumed in a session of its own, outside make): each is what
  the ECO would route again.
- The top's IR drop as sign-off measures it (2.36% on VSS on the fifth and sixth tops): a fault of
  the command for hardened blocks, whose solver attaches a slice's whole current at one node
  (pending row 'tool:', tried again with signoff 1.6d, same figure). The project's own check
  stands in (`make check-ir`) and is no sign-off. The seventh top's run of the IR group read a
  pass only because the slices' power was missing from it.
- Flat timing (5 items on the seventh top, runs/flat_timing.rst): only the top's own hold on the
  key inputs above; every slice port budget is met since the top's repairs read the slice's
  budget views and the verdict registers are clocked one delay step early.
- Release 1.0 (a `make signoff` from a clean checkout) has not been run; the slice's fifth route
  and the fourth top are the first builds from an empty build/.

## Building and testing

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS at every
level signs the design off. It also needs OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make test

It runs the model's unit tests, checks the generated cases, runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, takes the slice through global placement with its
floorplan check, and runs early sign-off (`signoff run --early`) on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make synth-slice synth-top` | synthesis of each level |
| `make place abstract` | floorplan, power grid and placement of both levels, the slice's views |
| `make slice-final top-final` | both levels to GDS, through clock tree, routing, ECO and extraction |
| `make top-abstract slice-abstract` | LEF and Liberty views (SS, TT, FF) of each routed level |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks |
| `make checks` | four-state simulation, SLVT share, channel widths, the top's static drop (`check-ir`, after both sign-off runs) |
| `make check-scan-shift` | scan shift simulation through all 34 chains of the final netlists |
| `make flat-timing` | flat timing of both levels with extracted parasitics, port budgets in all eight placements; `flat-timing-record` writes runs/flat_timing.rst |
| `make idle-power` | idle against full-rate power by group from signoff's power check; `idle-power-record` writes runs/power.rst |
| `make handoff` | hand-off views of both levels in build/handoff, read back and compared with sign-off |
| `make plan-pictures` | the floorplan and pin pictures of doc/plan.rst, from the routed databases |
| `python3 model/pce_cases.py` | regenerates the test cases from the rule lists |

`THREADS` (default 4) pins every tool's thread count. Results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM models |
| `tb/` | top-level testbench |
| `model/` | rule compiler and lookup model |
| `tests/` | test cases and the four-state simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, make fragments |
| `designs/`, `signoff/` | sign-off configuration of both levels and the open items |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | table and records of the runs |
