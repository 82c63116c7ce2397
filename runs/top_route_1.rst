Top: first clock tree, route and GDS
====================================

The top was taken through scan stitching, its clock trees, routing, the ECO stage, extraction and
GDS for the first time, on the views of the slice's route-3. Trial runs on earlier slice views came
first; what they found changed the RTL twice and the flow several times before this run.

What the trials found
---------------------

**Merged column registers.** Synthesis had merged the four column registers' key copies into one
set of 118 flops that drove all eight slices across the spine, because the copies hold the same
data. Top-place-2's +1.1 ps was measured on that netlist. Synthesis now sets ``keep`` on the column
registers' flops before its first optimization, and each column has its 393 flops.

**Root gate enables.** The root clock gates must be clocked a slice insertion delay ahead of the
spine's flip-flops, so that the slices' registers are clocked with them. Their enables came
combinationally from the spine's registers and lost that much of their cycle: -367 ps from the
core reset synchronizer in the first trial. Each enable is now registered beside its gate, one
stage behind the broadcast register, as the column register is (a3633ec).

**Reducer final pick.** With four real column registers the placement missed by 429 ps in the
reducer's final pick, whose two pair nodes stand about 500 um apart. A stage now carries both nodes
to the pick, which spends a second spare cycle: the latency is 28 of 30 (fe39b0b).

**Clock trunk.** A trunk built by ``repair_clock_nets`` from a star net reached the eight gates
within 250 ps of one another, and a second run of the tree builder on that net stopped with CTS-0065.
The trunk is now built by script: a buffer at the middle of the spine, buffered wires with a
repeater every 80 um to the middle of each half and on to each column, and each column's node
drives its two gates. Each gate stands in the spine right under its slice's clock pin; placed by
the placer, a gate had driven 44 fF at 494 ps of slew.

**Scan chain 32.** Walked in horizontal bands along the spine, the chain of the top's ``clk`` flops
had links of up to 850 um between groups of flops at the two ends of a band, which cost -281 ps in
the flow's timing of the scan inputs at 1 GHz. The chain now walks upright bands 5.4 um wide from
west to east.

**Incremental global route.** Repairs inside ``global_route -start_incremental`` stopped on the top
with GRT-0228 and GRT-0229 (an edge's usage wrapped round to 65,535). The top's route stage and the
ECO stage of both levels repair outside the incremental router and route globally again.

**Reducer regions tried.** To hold the reducer's first-stage registers under their columns, we
tried inclusive placement regions for each node. Global placement then diverged (GPL-0305), so the
regions were taken out again.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Markers
     - Note
   * - placement (top-place-3)
     - -696.8
     - -4.4 (before repair)
     -
     - 58 endpoints below zero, all in the reducer's first stage
   * - clock trees
     - -808.5
     - +8.0 at FF
     -
     - slice insertion 318.8 ps; the spine's registers at 792.7 ps; the eight gates within 2.4 ps
       of one another, 3.8 to 6.2 ps late against the target
   * - global route
     - -847.2
     - -24.4 at FF
     - 0 overflow
     - 66 minutes with the detailed route, ten threads
   * - detailed route
     -
     -
     - 0
     - 6,027, 827, 437, 1, 0 in five passes
   * - ECO (extracted, repaired, routed again)
     - -618.0
     - -13.1 at FF
     - 0
     - before it: -592.4 and -27.7; 515 hold and 87 slew buffers; 56 minutes

Scan chain 32 holds 2,954 flops and chain 33 holds 327.

What stays open
~~~~~~~~~~~~~~~

**Reducer, first stage.** Every setup miss at SS is a path from a slice's verdict pin to the
reducer's first-stage registers, worst from ``u_slice4/sv_priority`` to ``u_reducer.column_q``. The
slice delivers its verdict about 190 ps after its registers' clock, well inside its 250 ps. The
comparison behind the pin then takes about 1.5 ns: the reducer's logic lies spread along the spine,
the first-stage registers of column 0 stand 50 to 180 um east of their column, and repair put long-
wire buffers between nearly every pair of gates::

    Startpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_reducer.column_q[20]_reg
       508.2 1017.9 ^ u_slice4/sv_priority[0] (pce_slice)
       ... 15 gates and long-wire buffers ...
             2517.0 ^ u_reducer.column_q[20]_reg/D (SDFHx1_ASAP7_75t_L)

Holding the registers under their columns needs a way that global placement accepts (the regions
diverged): placing them by script before global placement, or a register on each slice's verdict
in the spine with the comparison a stage later, which the one cycle left of the latency budget
allows.

**Hold at FF.** After the ECO's reroute, -13.1 ps on paths from the column registers into the
slices' inputs and on a few paths inside the spine.

**Slew at the north edge.** 92 pins over the 320 ps limit at SS, worst 1.9 ns: the register port's
and the scan chains' ports sit on the north edge, and their nets cross the north row of slices on M7
with no row for a repeater until the spine, because the channels hold no rows.

Checks of both levels together
------------------------------

**Flat timing** (``make flat-timing``, 12 sessions of sta, one corner each) fails with 133 items.
At SS in ``func`` the worst setup is -613.1 ps, the reducer's first stage as above. At FF the worst
hold is -16.8 ps over 324 endpoints, from the column registers into the slices' key inputs; inside
the slices, flat hold matches the slice alone (-6.7 ps). The budgets in all eight placements:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst against the budget
     - Where
   * - ``sv_*`` outside, setup
     - 1,380 ps against 750 ps at SS
     - slices 0, 3, 4 and 7, into the reducer's first stage
   * - ``lk_*`` and ``wr_*``, earliest
     - 31.9 ps before the slice's mean clock against 0 at SS
     - slices 1, 2, 5 and 6
   * - ``lk_*``, latest
     - 602.9 ps against 600 ps at SS
     - slices 3 and 7, the far east column
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 4,651 ps against 4,000 ps
     - every slice

The scan budget is a fault of the plan: the top's north edge and the slice each claim 4.0 ns, and
the wire across the north row of slices comes on top. Flat timing also shows that the slices'
registers are clocked 25 to 52 ps after the spine's at SS (a mean of 755 to 782 ps against 731
ps): the root gates were balanced against the midpoint of the slice view's shortest and longest
clock paths, which lies below the mean of the slice's registers. That makes the early key arrivals
above, and it also costs the ``sv_*`` paths; the gates should be balanced against the slice's mean
register arrival instead.

**Idle power** (``make idle-power``, signoff's power check on the test=idle and test=workload
windows at TT): 2.67 mW of standard-cell power idle against 98.96 mW at full rate over both levels,
2.70% against the limit of 15%. A slice draws 0.044 mW idle (leakage only, its clock stopped by its
root gate) and 10.8 mW at full rate; the top's own cells 2.3 mW and 12.4 mW.

**Scan shift** (``make check-scan-shift``): all 34 chains of the final netlists shift a pattern
through at their reported lengths and parities, 3,018 cycles at 10 ns.

**SLVT and channels** (``make checks``): 5.8% SLVT cells over both levels; channels 10.26 um.

Sign-off
--------

``signoff run signoff/pce_top.toml`` on top-route-1 (build/signoff/pce_top, -j 5) was stopped
after 41 minutes in its DRC, which covers 931 windows of the top (a fifth of the die) at about four
windows a minute. Up to then it had found nothing failing in lock, design, size, structure, antenna,
equiv, crossings, bench, placement, coverage, rtl, grid, mutants, constrained, exceptions, sdc,
macros and routing (no marker), beyond open rows that had become stale. The checks that had not
reported were run again on their own (build/signoff/pce_top_rest): corners, parasitics and lvs
found nothing failing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -618.0 ps at SS, -232.1 ps at TT and -26.8 ps at FF in ``func``, 60 of 9,741
       endpoints, all in the reducer's first stage; hold -8.9, -9.3 and -13.1 ps at SS, TT and FF;
       ``shift`` meets setup and has the same hold misses
   * - electrical
     - 92 pins over 320 ps of slew at SS, on the north edge's nets; ``scan_in[32]`` and
       ``scan_in[33]`` meet logic with no buffer, because the input buffers are placed before the
       top's chains are stitched
   * - clocks
     - clock slew at TT up to 186 ps on 166 of 3,281 register clock pins
   * - gatesim
     - every run fails from the random starts and all ones at the first edge, on the slices'
       assertion ``write_not_on_load``: the uninitialised top pulses ``wr_load`` with a write
       before reset has acted; the bench passes on the RTL
   * - ir
     - not measured: the M9 straps stand 1.6 um west of the bump columns with VDD and VSS swapped,
       because pdngen took the offset as the strap's centre and began with VSS, so the feed points
       lie on no wire of their net. The grid script now names the nets in order and offsets the
       centre; on the top's floorplan VDD then stands at 15.4 to 18.6 um and VSS at 40.4 to 43.6 um
   * - drc
     - not judged (stopped)
   * - levels
     - the slice's run ended FAIL on two stale open rows and its new IR miss

Power on the full-rate workload at TT is 724 mW, of which the eight slices take 712 mW with each
SRAM at 3 mW (an estimate), and 714 mW on the idle run, where the slices still count with their
full-rate figure; the top's own cells draw 12.4 mW and 2.3 mW.
