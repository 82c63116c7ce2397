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

Release 1.0's routed top (987 x 469 um, commit 8cd7f6e) with the slice's final route
(236 x 210 um) in each of its eight places, drawn by `flow/scripts/layout_image.py` (`make
top-final`) from both levels' final DEFs. Grey boxes are SRAM macros, blue are standard cells:
the spine across the middle and the pin rows along the north edge are full of fill cells.

<img src="doc/images/pce_slice_placed.png" alt="Placed slice" width="300">

## Targets and results

The design is **not signed off**. Release 1.0 (runs/release_1_0.rst) built both levels from an
empty build/. The rule slice's whole `signoff run` ends SIGNOFF PASS (29 checks passed). The
top's ends SIGNOFF FAIL: 25 checks pass, among them setup and hold in both modes at every corner,
the clock limits, lvs, and the deck's DRC and the router's rules with no marker; it misses slew
on 4 spine repeaters (up to 355.2 ps against 320 ps) and IR as sign-off's solver reads it (a
'tool:' row), and its routing and drc groups failed only on their pending rows, which had nothing
left under them and are now removed. Flat timing finds every slice port budget met in all eight
placements and misses the top's own hold on one key input by 0.8 ps at SS. A later build,
top-eco-13 (e463b42, runs/top_eco_13.rst), pads the key inputs to 30 ps and routes the nets near
the slew limit again from M4 up in its ECO; it passes flat timing and slew, and its whole top run
ends SIGNOFF OPEN (29 passed; open only on IR's 'tool:' row). Every timing, power and IR figure
rests on the abstract SRAM views, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one lookup per cycle | 1.000 lookups per cycle over 20,000 cycles | bench `workload` in release 1.0, 8cd7f6e |
| Key-to-verdict latency | at most 30 cycles | 29 cycles | bench `workload` in release 1.0, 8cd7f6e |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (whole `signoff run`, signoff 1.6d, 35 minutes); `signoff run --release` SIGNOFF PASS on a rebuild with the same figures; whole run SIGNOFF PASS again on a third machine, all recorded figures equal | release 1.0 (slice final DEF byte for byte that of route-5, a0c8062); `--release` on top-eco-9, 7401d54; slice-rebuild-3, 0366d13 |
| Setup at SS, 5% OCV, slice | slack >= 0 | +21.9 ps routed, extracted | release 1.0 (slice as route-5, a0c8062) |
| Hold at SS, TT and FF, slice | slack >= 0 | +0.8 ps at FF, +8.1 ps at TT, +13.4 ps at SS | release 1.0 (slice as route-5, a0c8062) |
| Clocks, slice | slew at most 60 ps at TT, port skew at most 50 ps | 27.4 ps, 32.9 ps | release 1.0 (slice as route-5, a0c8062) |
| Static IR drop, slice | 0.5% per rail | 0.22% (VDD), 0.30% (VSS), each SRAM at 3 mW | release 1.0 (slice as route-5, a0c8062) |
| Routing, slice | no DRC marker | no router marker, deck DRC clean | release 1.0 (slice as route-5, a0c8062) |
| Setup at SS, 5% OCV, top | slack >= 0 | met in both modes at every corner; **+16.9 ps** at SS | release 1.0, 8cd7f6e (whole `signoff run`) |
| Hold at SS, TT and FF, top | slack >= 0 | met in both modes at every corner; +4.5 ps (worst) | release 1.0, 8cd7f6e (same run) |
| Slew, top | at most 320 ps | release 1.0: **4 pins over** at SS: `wire9286/A` 355.2 ps, `wire9808/A` 336.3 ps, `g_column[1].u_column_register.data[1]_reg/D` 332.8 ps, `wire9256/A` 328.4 ps, along the spine; top-eco-13: none over, worst `wire9286/A` 317.9 ps at SS (314.8 ps at FF, 313.8 ps at TT) in both modes | release 1.0, 8cd7f6e (same run); top-eco-13, e463b42 (whole `signoff run`) |
| Clocks, top | slew at most 60 ps at TT, port skew at most 50 ps on `clk` | clock slew 31.9 ps at TT; port skew on `clk` 17.3 ps at SS (`reg_clk`, 100 MHz: 126.5 ps against its 500 ps) | release 1.0, 8cd7f6e (same run) |
| Routing, top | no DRC marker | no router marker; the deck's DRC finds no rule broken on its 931 windows (the corner spacing and the V7 rules of the seventh top are gone) | release 1.0, 8cd7f6e (same run) |
| Flat timing and port budgets in all eight placements | no boundary path beyond its budget | passes: key port hold +35.6 ps at SS, every slice port budget met (release 1.0, padded to 22 ps, failed with 1 item: `key_dst_addr[0]` hold -0.8 ps at SS) | `make flat-timing`, top-eco-13, e463b42 (runs/top_eco_13.rst); release 1.0, 8cd7f6e (runs/flat_timing.rst) |
| Scan shift through all 34 chains | every chain shifts | passes | `make check-scan-shift`, release 1.0, 8cd7f6e |
| SLVT share | at most 28% of cells | 5.7% over both levels | `make checks`, release 1.0, 8cd7f6e |
| Idle standard-cell power (TT) | at most 15% of full-rate power | 2.37% (2.45 mW idle against 103.2 mW at full rate, both levels) | `make idle-power`, release 1.0, 8cd7f6e (runs/power.rst) |
| Channels between partitions | at most 12 um | 10.26 um | `make checks`, release 1.0, 8cd7f6e |
| Static IR drop, top | 1.5% per rail | sign-off: **2.36%** on VSS (1.49% VDD) at the node where its solver attaches a slice's whole current, each slice at its own run's 65.11 mW; own check with each slice's current spread over its pins: 0.70% (VDD) and 0.73% (VSS) at the slices' pins, 0.66% and 0.60% at the top's cells | release 1.0, 8cd7f6e (same run); `make check-ir` on it |
| Slice size | about 15,700 cells (first estimate 24,000), at most 48,000 | 15,658 cells and 18 macros | release 1.0, 8cd7f6e (synthesis, as 8dd81b0) |
| Top's own logic | about 8,700 cells (first estimate 10,000), at most 20,000 | 8,650 cells synthesized | release 1.0, 8cd7f6e (synthesis) |

The top's figures come from release 1.0's whole `signoff run signoff/pce_top.toml -j 10 --record`
(runs/release_1_0.rst); runs/top_eco_8.rst records the ECO's line-end patches.
The runs are recorded in
[runs/](runs/runs.rst): the slice's routes in runs/slice_route_2.rst, runs/slice_route_4.rst and
runs/slice_route_5.rst, the top's in runs/top_route_1.rst to runs/top_route_7.rst,
runs/top_eco_7.rst, runs/top_route_8.rst, runs/top_eco_8.rst and runs/top_trial_3.rst, release 1.0 in runs/release_1_0.rst, the ECO trials and builds after it in runs/top_eco_9.rst, runs/top_eco_11.rst, runs/top_eco_12.rst and runs/top_eco_13.rst; flat timing in runs/flat_timing.rst and power in runs/power.rst.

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
  of 20 in control logic) at the top and 30 of 30 (19 of 20) in the slice's last run
  (slice-rebuild-3). The top's survivors are shown equivalent at the ports or invisible in the
  check's simulator, and the slice's survivor, a lost reset of one trie level's flag, is read from
  the netlist to show only after a one-cycle reset at the slice's pin, which the top never gives
  (not proved or simulated), in runs/rtl_freeze.rst.
- The rule slice: SIGNOFF PASS on route-4 (runs/slice_route_4.rst) and on route-5, built from an
  empty build/ (runs/slice_route_5.rst); rebuilt from an empty build/ on a new machine, the same
  figures, and `signoff run --release` ends SIGNOFF PASS (29 passed; runs/release_1_0.rst).
- Constraints for `func` and `shift` with slice budgets derived from one clock plan, synthesis,
  scan, floorplans, power grids, placement, clock trees, routing, the incremental ECO stage,
  extraction and GDS of both levels, by `make`; hand-off views by `make handoff`.
- Release 1.0 from an empty build/ (runs/release_1_0.rst): the slice SIGNOFF PASS; on the top,
  setup and hold in both modes at every corner, the clock limits, lvs, the deck's DRC and the
  router's rules in sign-off, every slice port budget in flat timing in all eight placements and
  both modes, scan shift, idle power, SLVT share and channels. The ECO repairs on the extraction
  and routes only the nets it changed with every other wire held (`flow/scripts/eco_route.tcl`),
  and its last step patches the line ends that the held route left at corner spacing
  (`flow/scripts/eco_corners.tcl`, runs/top_eco_8.rst): 169 markers of the router's checker
  before, none of sign-off's after. The hand-off views read back within 0.1 ps of sign-off on the
  top (`make handoff`).
- The project's own checks, each seen failing on a bad input: scan shift simulation through every
  chain (`make check-scan-shift`), flat timing with a table by interface and placement
  (`make flat-timing`), idle against full-rate power by group (`make idle-power`), the four-state
  simulation after reset, SLVT share, channel widths and the top's static drop with each slice's
  current spread over its pins (`make checks`, `make check-ir`), the floorplan and scan-target check
  of the placed slice, the hand-off views' read-back (`make handoff-check`) and the budget views
  (runs/own_checks.rst).

- Flat timing with the key inputs padded to 30 ps: release 1.0 (22 ps) missed the top's own hold
  from `key_dst_addr[0]` by 0.8 ps at SS, since flat timing counts the key inputs from the mean
  clock arrival of every register, the slices' included. The ECO's corner step takes back a line-end
  patch that enters a third net's end-of-line area and carries the pair's other line end
  (runs/top_eco_11.rst, runs/top_eco_12.rst). top-eco-13 passes flat timing (+35.6 ps on the key
  port at SS) and sign-off's routing and drc groups.
- The top's slew: the ECO's slew step routes each net with a load over 310 ps on the extraction
  again from M4 up, one net a session with every other wire held, and keeps a new wire only where
  its loads' slews fall and their hold stays met (`flow/scripts/eco_slew.tcl`); the LVT swaps take
  any miss left. On top-eco-13 it kept new wires for two of the three spine nets (`wire9808/A` 321.7
  to 295.9 ps on the ECO's extraction), and sign-off finds no pin over the limit; the worst,
  `wire9286/A` at 317.9 ps at SS, kept its old wire since its new one was slower, so its margin is
  2.1 ps. Release 1.0 had 4 pins over, up to 355.2 ps. top-eco-13's setup is +14.2 ps and hold
  +4.2 ps. The table's other top figures stay release 1.0's.

Open (each miss is listed in `signoff/pending`):
- The top's IR drop as sign-off measures it (2.36% on VSS, on every top since the third and on
  release 1.0, with each slice at its own run's 65.11 mW): a fault of the command for hardened
  blocks, whose solver attaches a slice's whole current at one node (pending row
  `pce_top:ir:drop/VSS`, 'tool:'; VDD, at 1.49%, is judged). The project's own check stands in
  (`make check-ir`, 0.73% at worst) and is no sign-off.
- Release 1.0's run was started as one `make signoff` and then run in its parts, with the top's
  ECO and later stages at a later commit than the stages before (runs/release_1_0.rst).
  `signoff run --release` was not run on the top; on the slice it passes. The figures of
  doc/plan.rst are the seventh top's, which release 1.0 moves by at most a few picoseconds and
  0.3 mW. doc/integration.rst gives top-eco-13's clock, scan, power, IR and hand-off figures; its
  idle supply current is still top-route-5's, not measured again.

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

`SLICE_THREADS` (default 8) and `TOP_THREADS` (default 10) pin the thread count of each level's
OpenROAD stages, and `THREADS` (default 4) that of every other tool; the placer and the routers
repeat a result exactly only at one count. Results go to `build/`.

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
