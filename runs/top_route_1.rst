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
