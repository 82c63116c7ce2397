# Verwood-PCE

Verwood-PCE is a 5-tuple packet classification engine for one ingress pipe of a 4.8 Tb/s router,
built in ASAP7 for 1.0 GHz at the slow corner. It takes one key per cycle (source and destination
address, ports, protocol, TCP flags and DSCP) and returns the priority and action of the best
matching rule 28 cycles later. The rule list is spread over eight identical rule slices
(`pce_slice`, 18 SRAM macros each), hardened once and placed eight times. Each slice walks two
tree-bitmap tries, picks a rule set through a cross-product table and compares ten entries in
parallel. The top (`pce_top`) broadcasts the key, reduces the eight slice verdicts and writes the
tables in idle lookup slots for a 100 MHz register port.

![Routed top: eight slices in two rows around the spine](doc/images/pce_top_routed.png)

Routed top (987 x 469 um) and one placed slice (236 x 210 um), drawn by
`flow/scripts/layout_image.py` from runs top-route-1 and route-3 (commit 5e36173). Grey boxes are
macros (slices and SRAMs), blue are standard cells; in the routed top the spine is full of fill
cells.

<img src="doc/images/pce_slice_placed.png" alt="Placed slice" width="300">

## Targets and results

The design is **not signed off**. Both levels have been taken through placement, clock tree,
routing, the ECO stage, extraction and GDS. `signoff run` has been run whole on the slice, and on
the top in full except its DRC, which was stopped after 77 of its 931 windows (about four hours
here); the checks that had not reported by then were run again on their own. The slice's misses are small; the top misses setup by 618 ps in the reducer's first stage
(see below). The RTL is frozen at fe39b0b (runs/rtl_freeze.rst). Every timing figure rests on
the abstract SRAM views, and so does every power and IR figure, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one lookup per cycle | 1.000 lookups per cycle over 20,000 cycles | bench `workload`, fe39b0b |
| Key-to-verdict latency | at most 30 cycles | 28 cycles | bench `workload`, fe39b0b |
| Setup at SS, 5% OCV, slice | slack >= 0 | +6.2 ps routed, extracted | route-3, 72c9fff |
| Hold at SS and FF, slice | slack >= 0 | **-6.7 ps at FF** on 6 of 11,249 endpoints | route-3, 72c9fff |
| Setup at SS, 5% OCV, top | slack >= 0 | **-618 ps** routed, extracted (-613 ps flat), every miss in the reducer's first stage | top-route-1, 5e36173 |
| Hold at SS and FF, top | slack >= 0 | **-13.1 ps at FF** (-16.8 ps flat, column registers into the slices) | top-route-1, 5e36173 |
| Routing | no DRC marker | slice: **1 router marker**, deck DRC clean; top: no router marker | route-3, top-route-1 |
| Flat timing and port budgets in all eight placements | no boundary path beyond its budget | **fails** (133 items): `sv_*` paths up to 630 ps over their 750 ps, `lk_*` arriving up to 32 ps before the slice's mean clock at FF, scan ports up to 650 ps over 4.0 ns in `shift` | `make flat-timing`, top-route-1 |
| SLVT share | at most 28% of cells | 5.8% over both levels | `make check-slvt`, top-route-1 |
| Idle standard-cell power (TT) | at most 15% of full-rate power | 2.7% (2.67 mW idle against 99.0 mW at full rate, both levels) | `make idle-power`, top-route-1 |
| Channels between partitions | at most 12 um | 10.26 um | `make check-channels`, top-route-1 |
| Static IR drop, slice | 0.5% per rail | **0.85%** (VDD), 0.82% (VSS), each SRAM at 3 mW | slice sign-off, 72c9fff |
| Static IR drop, top | 1.5% per rail | **not measured**: the M9 straps miss the bump columns by 1.6 um with the rails swapped, so no feed point lies on its net | top-route-1 |
| Slice size | about 24,000 cells (estimate) | 15,658 cells and 18 macros | synth, 8dd81b0 |
| Top's own logic | about 10,000 cells | 8,351 cells synthesized | synth, fe39b0b |

The runs are recorded in [runs/](runs/runs.rst): the slice's routes in runs/slice_route_2.rst, the
top's in runs/top_route_1.rst.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan with floorplan and clocking (`doc/plan.rst`), design
  review table (`doc/design_review.rst`) and integration notes with the bump map
  (`doc/integration.rst`).
- Reference model and rule compiler (`model/`), test cases (`tests/cases/`); in every slice and
  both tries, each prefix length decides some key's verdict.
- RTL of both levels at full size, frozen at fe39b0b, and the self-checking testbench: all 12 runs
  pass. Coverage is 99.6% of lines and 99.6% of branches at the top and 100% in the slice; mutants
  are caught 27 of 30 (19 of 20 in control logic) at the top and 30 of 30 (20 of 20) in the slice.
  The four top survivors are explained in runs/rtl_freeze.rst: three change only how soon the
  write engine loads its next word or how long a root gate stays open, and one inverts an index
  bit above its vector's range, which the simulator drops.
- Constraints for `func` and `shift`, synthesis, scan, floorplans, power grids, placement, clock
  trees, routing, the ECO stage, extraction and GDS of both levels, by `make`.
- The slice's whole sign-off run: nothing failing in 21 checks, among them rtl, equiv, gatesim,
  drc, lvs, electrical, coverage and mutants.
- The project's own checks, each seen failing on a bad input: the scan shift simulation through
  every chain (`make check-scan-shift`), flat timing (`make flat-timing`), idle against full-rate
  power (`make idle-power`), the four-state simulation after reset, SLVT share and channel widths
  (`make checks`), and the floorplan and scan-target check of the placed slice.

Open (each miss is listed in `signoff/pending`):
- The top's setup at SS: the reducer's first stage (slice verdicts to the column nodes) misses by
  hundreds of picoseconds, because its logic lies spread along the spine away from its columns.
  Regions for the reducer's registers made global placement diverge; pre-placing them, or a
  register on each slice's verdict in the spine, is next.
- The slice's last hold misses at FF (-6.7 ps), its one router marker, its clock slew at TT (82.8 ps
  on 13 pins against 60 ps) and its IR drop (0.85% against 0.5%, now with each SRAM at 3 mW).
- The top's hold at FF (-13.1 ps, column registers into the slices) and the slices being clocked
  25 to 52 ps after the spine: the root gates were balanced against the midpoint of the slice
  view's clock paths, not against the slice's mean register arrival.
- The top's slew on the north edge (93 pins, worst 1.9 ns): the register-port and scan nets cross
  the north row of slices with no row for a repeater.
- The top's clock slew at TT (186 ps on 166 pins against 60 ps).
- Flat timing: besides the above, the scan ports' budget is claimed twice (4.0 ns at the top's
  north edge and 4.0 ns at the slice), so the wire over the slices breaks it by up to 650 ps.
- The top's gate-level simulation fails from random starts at the first clock edge, on the slices'
  write-holder assertion, which is on from time zero while the uninitialised top can pulse
  `wr_load` with a write before reset has acted.
- The top's DRC: the deck runs on 931 windows (about four hours here), so the whole run was stopped
  in it; the slice's GDS passes the deck.
- The top's IR drop: the first grid put the M9 straps 1.6 um west of the bump columns with VDD and
  VSS swapped, so the feed points of the bump map lay on no wire of their net. The grid script is
  corrected (checked on the top's floorplan); the top is to be rebuilt with it.
- The top's `record` row: runs/signoff.csv holds the slice's figures from its second whole run, not
  yet the top's.

## Building and testing

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS at every
level signs the design off. It also needs OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make test

It runs the model's unit tests, checks the generated cases, runs `signoff run --only
lock,design,bench,mutants` at both levels, takes the slice through global placement with its
floorplan check, and runs early sign-off (`signoff run --early`) on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make synth-slice synth-top` | synthesis of each level |
| `make place abstract` | floorplan, power grid and placement of both levels, the slice's views |
| `make slice-final top-final` | both levels to GDS, through clock tree, routing, ECO and extraction |
| `make top-abstract slice-abstract` | LEF and Liberty views (SS, TT, FF) of each routed level |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks |
| `make checks` | four-state simulation, SLVT share, channel widths |
| `make check-scan-shift` | scan shift simulation through all 34 chains of the final netlists |
| `make flat-timing` | flat timing of both levels with extracted parasitics, port budgets in all eight placements |
| `make idle-power` | idle against full-rate standard-cell power from signoff's power check |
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
