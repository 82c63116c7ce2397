Verwood-PCE design plan
=======================

Verwood-PCE classifies the packets of one ingress pipe of a 4.8 Tb/s router. The router has eight
pipes of six 100GbE ports, and each pipe has one engine. At minimum frame size a 100GbE port carries
148.8 Mpps, so a pipe needs 893 Mpps. The engine takes one key per cycle at 1.0 GHz, which is 1.0
Gpps. That leaves about one cycle in nine free even at full line rate, and the engine uses those
free cycles to write its rule tables.

A key is the 5-tuple with the TCP flags and DSCP field (118 bits) and a 16-bit handle. Exactly 29
cycles later the engine returns the rank and action of the best matching rule, with the handle.
There is no backpressure, so all stages advance in each cycle and the latency is fixed. The rule
list is split over eight identical rule slices (``pce_slice``) of 18 SRAM macros each. The slice is
hardened once and placed eight times under the top (``pce_top``), which broadcasts each key to all
slices, reduces the eight slice verdicts to one and writes the tables for a 100 MHz register port.
The design is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).

The ports, registers, memory formats and resets are given in the interface specification, and this
document does not repeat them. Here we explain how the engine works and derive its floorplan,
clocking, budgets and margins.

Lookup scheme
-------------

We use the two-stage scheme of *Line Rate Packet Classification and Scheduling* (Part IV, "Most
Specific Filter Matching" and "Transport Level Sharing"). Real rule lists have few distinct
source/destination prefix pairs, and the rules of one pair share a small set of transport-level
conditions (Part III, "Observations on Transport Level Fields"). So a lookup first finds the most
specific pair of prefixes that covers the key's two addresses, and that pair selects one rule set.
The set is then searched in parallel with a pair of bound comparators per port field ("Hardware
Acceleration" in the same part). The rule compiler of the reference model does the hard work. It
turns the rule list into memory images, and it puts into each set all rules that cover that set's
pair, so that the set alone decides the result. The hardware only performs lookups.

Each slice does the following for each key.

1. Two tree-bitmap tries, one per address field, find the longest matching prefix. Level 0 is a
   direct table indexed by the first 8 address bits. Levels 1 to 4 are nodes of 6-bit stride, each
   with an internal bitmap of the prefixes that end inside the stride and an external bitmap of its
   children. A node also stores the running count of set bits of each bitmap for each 16-bit group,
   so the next address needs only a 16-bit population count. Level 4 has no children, so its
   external bitmap holds the /32 prefixes.
2. The trie's result index reads the field's result table, which gives an 8-bit prefix identifier
   and an optional wildcard set (the rules with this prefix and any value in the other field).
3. The two identifiers are hashed into the two-way cross-product table, which holds the pairs that
   have a set assigned.
4. The set selector takes the pair's set if the pair was found, else the source wildcard set, else
   the destination wildcard set, else set 0. A field with no matching prefix gives no pair and no
   wildcard set.
5. The entries of the set are compared with the key in parallel, one per lane. An entry holds port
   ranges, protocol and DSCP with wildcard bits, TCP flags with a mask, a rank and an action. A rank
   encoder picks the matching entry with the lowest rank, and the lower lane on a tie.

The top reduces the eight slice verdicts in an eight-way tree. The lowest rank wins, and on a tie
the lower slice number. The tree pairs the slices by column (0 with 4, 1 with 5 and so on), so it
does not see them in order, and each node of the tree carries the 3-bit slice number and compares it
after the rank.

A slice holds 256 prefixes per field, 512 pairs and 64 sets of ``ENTRIES_PER_SET`` entries (640 rule
entries at the present setting of 10).

Example
~~~~~~~

Take one slice with three rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
     - Destination
     - Transport
     - Rank
   * - A
     - 10.0.0.0/8
     - 192.168.1.0/24
     - TCP, destination port 80
     - 5
   * - B
     - 10.1.0.0/16
     - 192.168.1.0/24
     - any
     - 9
   * - C
     - 10.0.0.0/8
     - any
     - UDP
     - 20

The compiler gives 10.0.0.0/8 the source identifier 1, 10.1.0.0/16 the identifier 2 and
192.168.1.0/24 the destination identifier 7. The pair (2, 7) gets a set holding A, B and C, because
all three cover it. The pair (1, 7) gets A and C. Both source prefixes get a wildcard set holding C.

A TCP key from 10.1.2.3 to 192.168.1.7, port 80, finds identifier 2 in the source trie and 7 in the
destination trie. Their bucket is 2 XOR 0x70 = 0x72, where the pair is found, and its set is read.
With A, B and C in lanes 0, 1 and 2, lanes 0 and 1 match and lane 2 does not (C wants UDP), so the
slice reports rank 5 with A's action. A UDP key from 10.1.2.3 to 8.8.8.8 finds no destination
prefix, so there is no pair and the source wildcard set is taken, where C matches with rank 20.

Pipeline and latency
--------------------

Each dependent memory read takes two cycles. In the address cycle the next address is formed and
sampled by the macro, and in the read cycle the macro's data is registered. A field needs six
dependent reads (five trie levels and the result table), and the cross-product and rule-set reads
follow. The table counts rising edges from the one at which the top's input register samples the key
(edge 1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 1
     - top, west edge
     - input register (key data loaded only with ``key_valid``)
   * - 2
     - top, spine centre
     - broadcast register
   * - 3
     - top, spine under each column
     - column register, one copy of the key, write bus and slice reset for the two slices of a column
   * - 4
     - slice
     - input register, level-0 address ``addr[31:24]``
   * - 6
     - slice
     - level-0 entry (the macro samples its address at edge 5)
   * - 8, 10, 12
     - slice
     - nodes of levels 1 to 3, best result carried along
   * - 14
     - slice
     - level-4 node, result index formed in the next cycle
   * - 16
     - slice
     - result entry (prefix identifier, wildcard set)
   * - 18
     - slice
     - cross-product word, tags compared and set selected in the next cycle
   * - 20
     - slice
     - rule-set words
   * - 21
     - slice
     - lane match bits, ranks and actions
   * - 22, 23
     - slice
     - rank encoder in two levels (the second is the slice verdict register, which drives ``sv_*``)
   * - 24, 25, 26, 27, 28
     - top, spine
     - reducer: slice verdicts, column pairs, pairs of pairs, both pair nodes carried to the final
       pick, final
   * - 29
     - top, east edge
     - output register drives ``verdict_*``

The latency is 29 cycles against the specification's limit of 30. The first plan had 26, with the
key going straight from the broadcast register at the spine centre to all eight slices. At the
first top placement that hop was the worst path of the design (-327 ps at SS): the far column's pins
lie about 450 um from the centre, which does not fit in the 600 ps that the slice leaves outside.
We spent one of the four spare cycles on a column register under each column of two slices, so
each long wire now ends at a register in the spine and each slice pin is driven from about 20 um
away. The column register also splits the 256-bit write bus and the slice reset. The first top
placement with four real copies of the column register (synthesis had merged the first ones into
one) missed by 429 ps in the reducer's final pick, whose two pair nodes stand about 500 um apart
along the spine. We spent a second spare cycle on a stage that carries both nodes to the final
pick, so that the long wire and the comparison fall into different cycles. After the first route
of the top, the column pairs missed by 618 ps at SS: their comparison sat right behind the slice
pins, and its logic lay spread along the spine with long-wire buffers between its gates. A third
spare cycle now registers each slice's verdict under its slice, so the comparison runs from
register to register. One cycle stays spare.
The handle and valid bit travel in a delay line along the spine.

The read cycle holds only the macro's clock-to-output (218 ps in the kit's view) and a short wire,
so more than 600 ps of it is spare. The address cycle is the tight one. We estimate a count over a
whole 64-bit bitmap plus the child base at about 860 ps at SS with LVT, and the level-4 result index
at about 905 ps, against about 950 ps usable. The per-group running counts cut the count to 16 bits,
and the stride value is registered at the address edge, so the masks that it selects are decoded in
the spare read cycle. Placed timing at SS decides whether more work has to move into the read cycle.

The SRAM views of the kit are abstract and exist only at the typical corner (0.7 V, 25 C), and their
figures are used at all corners. The macro timing figures in this document (218 ps clock-to-output,
50 ps setup and hold) are therefore estimates.

Table writes
------------

Software stages a target (one slice or all, memory number, first address, repeat count) and a
256-bit word through the register port, and starts the write by writing ``START``. A four-phase
request/acknowledge handshake through two-flop synchronizers carries the start into ``clk``. The
core copies the staged fields, and for each word it sends ``wr_load`` with the memory number,
address and word to the targeted slices, which load their write holder. Later it sends ``wr_commit``
in a slot in which ``key_valid`` was low at the input register. The commit rides that bubble down
the slice pipeline, and each memory is written at the edge at which the bubble passes its read
stage. Keys ahead of the bubble see the old word and keys behind it the new one. A repeat count
writes the same word to consecutive addresses, one bubble each, so software can clear a table with
one start. The write edge of each memory is listed in the interface specification.

The core raises its acknowledge only when the last word has been committed in all targeted slices.
Until then ``STATUS.busy`` is 1, and a staging write or a start is acknowledged, ignored and
recorded in the sticky refused bit, so the staged fields never change under a running write. The
core's write-busy level is also synchronized into ``reg_clk`` by flip-flops that reset to 1 and is
part of ``STATUS.busy``. After a reset of the register side alone, the register side therefore stays
busy until a write that is still running in the core has finished, and a new write cannot be taken
as done by the old one.

Holding rule
~~~~~~~~~~~~

The write holder drives the data pins (``wd_in``) of all 18 macros and the write leg of each address
multiplexer. That is 3,584 data pins a slice. At FF the macro wants 50 ps of hold, plus 10 ps of
uncertainty, while a flip-flop's clock-to-output is about 35 ps. Timed as single-cycle paths, each
data pin would need two to five hold buffers, which is 7,000 to 16,000 cells a slice (an estimate,
since the hold figure comes from the abstract view).

The engine keeps a holding rule instead. It sends ``wr_commit`` at least two edges after
``wr_load``, and the next ``wr_load`` only after the previous word's write edge. No write edge of
any memory then falls on a load edge or on the edge after it. The holder's paths to ``wd_in`` and to
the write leg of the address multiplexers are timed with a setup multiplier of 2 and a hold
multiplier of 2, so hold is checked one edge before the load. Only the 146 ``addr_in``, ``ce_in``
and ``we_in`` pins of a slice keep single-cycle hold. An assertion in the slice checks the rule in
all testbench runs, and it stays on during reset. The holder's data, address and memory-number
flip-flops have no reset, so only ``wr_load`` can change them and a core reset cannot move them
under a write edge.

The rule limits the write rate to one word per *d* + 3 cycles at best, where *d* is the distance
from commit to write edge (1 to 15 cycles). A 256-word clear of the cross-product table therefore
takes at least 4.1 us, which software sees as ``STATUS.busy``.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - everything except the register file and the register side of the handshake
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register file and handshake

Both clock ports enter at the north centre. ``clk`` drops through the middle channel to the spine.
There, one root clock gate per slice feeds that slice's ``clk`` pin. A root gate is enabled while a
key or a write is in flight in the slices, while reset is asserted, and from reset release until the
released reset has passed all register stages down to the slice flip-flops, plus one cycle. The
enable is registered beside the gate, one stage behind the broadcast register like the column
register, because the gate is clocked a slice insertion delay (about 320 ps at SS, see Clock plan) ahead of
the spine's flip-flops, and an enable path from the spine would lose that much of its cycle. The
top's tree aims every register group, the slices' registers included, at one
arrival, as the clock plan below sets out. No clock trunk then toggles while the engine is idle, and the first key or write after a reset finds the
slice already out of reset. Inside a slice, stage registers are gated by their valid bits and a
macro is enabled only to read or write.

Setup is checked at SS with 30 ps of uncertainty and 5% OCV, and hold at SS and FF with 10 ps.

``rst_n`` and ``reg_rst_n`` are asynchronous and are synchronized in their domains. All flip-flops
have a synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous reset. The
synchronized core reset reaches each slice through its registered ``rst_n`` port. Each reset must be
held for 40 ns, four periods of the slower clock. What a reset of one domain alone does is given in
the interface specification. In short, the key port drops keys while the core is in reset, the
register port does not acknowledge while the register side is in reset, and each core reset is
reported in ``STATUS``.

Scan is full scan with mux-D flip-flops swapped in after synthesis and stitched in placement order.
Chains are split by clock domain. Each slice has four chains on ``clk``, and the top adds one
``clk`` chain and one ``reg_clk`` chain, which gives 34 chains. In ``shift`` both clocks run at 10
ns, ``scan_en`` holds all clock gates open through its test enable, and each chain's ports are timed
against the clock of that chain.

Slice floorplan
---------------

The slice core follows from 52% utilization of macros and cells. The macro sizes are those of the
kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per slice
     - Area per slice (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 3
     - 2,106.7
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1,556.1
     - 13
     - 20,229.3
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.1
     - 2
     - 702.2
   * - total
     -
     -
     - 18
     - 23,038.3

The plan estimated 24,000 cells at about 0.17 um2 each, or about 4,000 um2. The first synthesis gave
17,424 cells in about 1,900 um2 with ``ENTRIES_PER_SET`` = 10 (see Sizing parameter below), so the
slice needs about 25,000 um2 of macros and cells and about 48,000 um2 of core at 52%. The height follows from a column of
four 64x256 macros (187.2 um) plus the strip of boundary registers along the south edge, which gives
about 210 um. That leaves a width of about 230 um, which we round up to 236 um for the three logic
channels. The outline is therefore about 236 x 210 um, and the placed slice uses 53.1% of its core
once repair buffers are in. The die height is 778 rows of 0.27 um (210.06 um), an even count, so that the top and bottom rails are the
same net and a mirrored copy stays on the top's row grid. The placement check gives the real
utilization.

Each of the three macros has its pins on its west edge when placed R0, so a macro placed MY has them
on its east edge. We arrange the macros along the data flow.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - source trie levels 1 to 4 (four 64x256)
     - column on the west edge, pins facing east into the source trie's logic
     - MY
   * - destination trie levels 1 to 4 (four 64x256)
     - column on the east edge, pins facing west into the destination trie's logic
     - R0
   * - rule-set memories (five 64x256)
     - two columns in the centre, three in the west and two in the east, pins facing the central
       channel with the cross-product logic, lanes and rank encoder
     - MY in the west column, R0 in the east column
   * - level-0 and result tables of each field
     - side by side under the rule sets, level 0 facing its field's trie channel and the result
       table facing the central channel
     - pins towards the logic
   * - cross-product table
     - in the central channel, next to the set selector
     - pins towards the logic

The boundary registers and the write holder run along the south edge. Each port is registered within
about 15 um of its pin.

.. figure:: images/pce_slice_floorplan.png
   :width: 100%

   The routed slice: macros with their orientation and pin edge (red), the three logic
   channels (green) and the strip of port registers along the south edge. Drawn by
   ``flow/scripts/plan_pictures.py`` from ``build/pce_slice/6_final.odb`` (``make plan-pictures``).

The routed slice is 236.412 x 210.060 um. Its four columns of 64x256 macros are each 33.25 um
wide, and the logic channels between them are 31.98 um (source trie), 38.89 um (central channel
with the cross-product logic, lanes and rank encoder) and 32.09 um (destination trie) wide, so
4 x 33.25 + 31.98 + 38.89 + 32.09 plus the 0.216 and 0.230 um edges of the core make the 236.412
um. Stacked macros stand 0.48 um apart, so a column of four is 188.64 um high. It starts 21.12 um
above the south edge, which leaves that strip to the port registers and the write holder, and ends
0.30 um below the north edge. The level-0 and result tables sit under the rule-set columns and
the cross-product table in the central channel, all from y = 25.92 to 67.92 um.

Slice pins
~~~~~~~~~~

All 431 signal pins of the slice lie on its south edge. They are ordered west to east by data flow: source address, write bus, control and verdict,
transport fields, destination address. The source address then enters next to the source trie and
the destination address next to the destination trie.

The north row is placed R0 and the south row MX. MX mirrors the slice about its horizontal axis, so
the south row's pins end up on its north edge, facing the spine, and each pin keeps its x position.
Both slices of a column therefore take each key bit at the same x, and one pin assignment serves
both rows without crossing wires in the spine. MY or R180 would reverse the west-to-east order in
one row.

.. figure:: images/pce_slice_pins.png
   :width: 100%

   Pin order of the slice on its south edge, west to east, one lane for each port group.
   Drawn by ``flow/scripts/plan_pictures.py`` from ``build/pce_slice/6_final.odb``.

All 431 signal pins are on M3 and lie between x = 35.8 and 199.8 um, so they average one pin per
0.38 um over 164 um of the edge rather than spreading over all of it. From west to east they run
``lk_src_addr``, the write bus (``wr_load``, ``wr_commit``, ``wr_mem``, ``wr_addr``, ``wr_data``),
``clk``, ``rst_n``, ``lk_valid``, the scan pins, the slice verdict (``sv_*``), the transport fields
(``lk_src_port``, ``lk_dst_port``, ``lk_protocol``, ``lk_tcp_flags``, ``lk_dscp``) and
``lk_dst_addr``.

Top floorplan
-------------

::

   north edge: clk, reg_clk, rst_n, reg_*, scan_*
   +----------+----------+----------+----------+
   | u_slice0 | u_slice1 | u_slice2 | u_slice3 |   R0, pins on the south edge
   +----------+----------+----------+----------+
   | key in -> broadcast -> reducer -> verdict |   spine, 40 um
   +----------+----------+----------+----------+
   | u_slice4 | u_slice5 | u_slice6 | u_slice7 |   MX, pins on the north edge
   +----------+----------+----------+----------+

The top holds four slices and three 10 um channels across, and two rows and a 40 um spine high, with
a 5 um margin all round. That gives 4 x 236 + 3 x 10 + 2 x 5 = 984 um by 2 x 210 + 40 + 2 x 5 = 470
um, or 0.46 mm2. The floorplan script snaps the figures to the row and site grid (0.27 um and 0.054
um).

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Lower-left corner (um, before snapping)
   * - ``u_slice0`` to ``u_slice3``
     - north
     - R0
     - (5, 255), (251, 255), (497, 255), (743, 255)
   * - ``u_slice4`` to ``u_slice7``
     - south
     - MX
     - (5, 5), (251, 5), (497, 5), (743, 5)

**Spine height.** The spine must hold the top's registers and repeaters, the key and verdict pins
of the west and east edges, the entries to the slice pins of both rows, and the wires that run
along it. Only the wires need the height:

* The cells are few. The broadcast register, four column registers of 391 bits (119 lookup, 271
  write and one reset bit, one copy for the two slices of a column), the verdict registers of 8 x
  30 bits, the reducer, the handle delay line, the write engine and their repeaters took 3,282 um2
  on the seventh top, against about 36,400 um2 in the spine's 138 rows of 976 um, or about 9%.
* The 135 key pins need 135 M4 tracks, which is 6.5 um, and are spread over 35.2 um.
* The slice pins enter from north and south on the vertical layers, so they need only the four
  free rows (1.08 um) on each side.
* The long wires run east to west on the horizontal layers M2, M4 and M6. At the worst cut, beside
  the spine's centre, the bundles to the two column registers of one side (2 x 391) pass with the
  135 key and handle bits from the west edge and about 70 bits of the reducer's column results,
  about 1,000 wires in all. M2 also carries the cells' pins and rails, so we count on M4 (0.048 um
  pitch) and M6 (0.064 um pitch). In 40 um they give 833 + 625 = 1,458 tracks, so the worst cut
  fills about 70% of them, which the router completes without long detours. At 30 um it would fill
  about 91%.

The spine is 146 rows (39.42 um), which also places the north row 42 x 5.94 um above the south one,
so that the slices' M6 straps, symmetric under MX, stand at the same phase in both rows. The
seventh top routed with no global-route overflow.

**Channel width.** A channel needs little room. Every slice pin faces the spine, so no signal
enters a slice from the side, and the row halo keeps cells out of the channels, so they hold no
repeaters. Over the north row the channels are closed to signals on M2 to M6, and the north edge's
wires cross on M7 over the slices, at least 3 um apart. The middle channel carries the four clock and
reset wires from the pins at x = 491.9 to 494.9 um down to the spine. The width is therefore a
spacing rather than a content, chosen inside the specification's 12 um. The slice pitch must be a
multiple of 0.432 um so that every copy keeps its pins on the M3 tracks and its sites in line, and
the smallest such pitch with at least 10 um between slices is 571 x 0.432 = 246.672 um. That gives
246.672 - 236.412 = 10.26 um, which leaves 1.74 um to the limit. A narrower channel would save at
most 30 um of the top's 987 um width, which the outline does not need.

The channels hold no logic and stay under the specification's 12 um. The spine holds the top's
logic, about 10,000 cells. The key runs west to east along the spine, and the verdicts reduce
towards the east edge. Slices route on M1 to M6, so the top's signals from the north edge reach the
spine on M7 over the slices.

That wire is about 215 um long and loads a port's driver with about 87 fF, which gave up to 1.9 ns of
slew at the first top route. So the core also takes in the north margin up to two rows from the die
edge, and 12 rows there (3.24 um, four rows clear of the slices) hold the north ports' buffers and
registers right at their pins. A pair of M8 straps of their own (0.8 um wide) runs along those rows,
since they lie between two of the top grid's M8 straps, and M9 feeds them from above.

Global placement pulls the column registers towards the broadcast register in the middle of the
spine. The clock tree stage therefore first moves each register that drives a slice input, with the
inverter behind its QN, under that pin in the middle of the spine.

.. figure:: images/pce_top_floorplan.png
   :width: 100%

   The routed top: slices with their orientation and pin edge, channels (green), the spine,
   the port rows along the north edge and the signal pins (red). Drawn by
   ``flow/scripts/plan_pictures.py`` from ``build/pce_top/6_final.odb``.

The floorplan script snaps the figures above to the row and site grid, and the routed top reads
as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned (um)
     - Routed (um)
   * - slice
     - 236 x 210
     - 236.412 x 210.060
   * - channel between slices
     - 10
     - 10.26
   * - spine
     - 40
     - 39.42 (y = 214.92 to 254.34)
   * - margin west and east
     - 5
     - 5.184
   * - margin south and north
     - 5
     - 4.86
   * - die
     - 984 x 470
     - 986.796 x 469.260

So 4 x 236.412 + 3 x 10.26 + 2 x 5.184 = 986.796 um and 2 x 210.06 + 39.42 + 2 x 4.86 = 469.26 um.
The slices' lower-left corners are at x = 5.184, 251.856, 498.528 and 745.200 um, at y = 254.34 um
in the north row (R0) and 4.86 um in the south row (MX). The spine holds 138 rows, starting four
rows clear of the south row. Above the north row, 12 rows (3.24 um, y = 465.48 to 468.72) hold the
north ports' buffers and registers, four rows clear of the slices.

.. figure:: images/pce_top_pins.png
   :width: 100%

   Pin order of the top on each edge, one lane for each port group: west to east on the
   north edge, south to north on the west and east edges. Drawn by
   ``flow/scripts/plan_pictures.py`` from ``build/pce_top/6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Order
   * - west
     - M4
     - y = 217.06 to 252.22
     - ``key_valid``, ``key_src_addr``, ``key_dst_addr``, ``key_src_port``, ``key_dst_port``, ``key_protocol``, ``key_tcp_flags``, ``key_dscp``, ``key_handle`` (135 pins)
   * - east
     - M4
     - y = 217.30 to 251.98
     - ``verdict_valid``, ``verdict_hit``, ``verdict_priority``, ``verdict_action``, ``verdict_handle`` (46 pins)
   * - north
     - M7
     - x = 21.97 to 964.88
     - ``scan_in``, ``scan_out`` along the whole edge, over their slices; ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` from x = 301.1 to 477.1; ``reg_clk``, ``clk``, ``rst_n``, ``reg_rst_n`` at x = 491.9 to 494.9; ``scan_en`` at 513.7 (148 pins)

The key and verdict pins lie within the spine's height (214.92 to 254.34 um), so they enter the
spine directly, and the clocks enter at the middle of the north edge.

Clock plan
----------

``clk`` reaches the registers of both levels from one pin along two kinds of branch. The top's
trunk runs from the north-centre pin down the middle channel to the spine and out to the eight root clock
gates, one under each slice. Each gate drives its slice's ``clk`` pin, and the slice's own tree
takes the edge from there to its registers. The top's register tree starts at the same pin and
clocks everything else: the spine, the column registers under each column of two slices, and the
port registers at the west and east edges. Because the two parts share only the pin, the two levels
see each other's registers at whatever arrival the trees give, and the port budgets below rest on
how closely those arrivals are held.

All register groups are aimed at one common arrival *T*, which is the slices' mean arrival at
their own registers. The slice branch is the longest one and cannot be shortened, so it sets *T*.
The register tree is padded at its root to reach the same arrival, and the top's tree builder
matches each root gate with delay buffers against the slice insertion delay that the slice's view
session records.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Clock path
     - Aimed at
   * - slice registers
     - all registers of a slice, counted by their mean arrival
     - trunk, root gate, slice ``clk`` pin, slice tree
     - *T*
   * - spine registers
     - broadcast register, reducer, handle delay line, write engine, root-gate enables
     - register tree
     - *T*
   * - verdict registers
     - the reducer's verdict registers under each slice
     - gated branches of the register tree
     - *T* less one delay step (18 ps at SS, 10 ps at FF)
   * - column registers
     - key, write and slice-reset registers under each column
     - gated branches of the register tree
     - *T*
   * - port registers
     - key input registers (west), verdict output registers (east)
     - register tree
     - *T*

The slice's insertion delay is its mean register arrival behind the edge at its ``clk`` pin. It
grows with the slew of that edge, so the view session writes it for a range of slews and the top
reads it at the slew that its root gate gives. The table gives the ``.clock`` views of slice
route-5, on which the seventh top was built.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ideal edge at the pin (ps)
     - 50 ps slew (ps)
     - 100 ps slew (ps)
   * - SS
     - 313.0
     - 319.1
     - 323.6
   * - TT
     - 240.1
     - 244.2
     - 247.2
   * - FF
     - 199.0
     - 201.7
     - 203.7

With the present trunk the root gates switch about 445 ps after the ``clk`` pin at SS and the slice
pins about 500 ps after it, so *T* comes to about 820 ps at SS with the gates' 100 ps slew. The whole sign-off run of the
seventh top after its ECO (run top-eco-7) measured the mean arrival of its own registers at
809 ps at SS, 608 ps at TT and 490 ps at FF. These figures move with the trunk, but the rule does
not.

The verdict registers are aimed one delay step ahead of the rest. They capture the slices'
verdicts, which the slices hold only 20 ps after *M*, and on the sixth top they came out 36 ps
after the slices at SS once routed while the tree had them within 10 ps; clocked that late, they
needed about three hold buffers on each of their 240 inputs. One step early keeps them inside the
window once routed, and their setup from the slices has over 500 ps to spare.

The allowed skew is 20 ps, early or late, at SS, TT and FF. Every top register that launches into a
slice or captures from it must be clocked within 20 ps of that slice's mean arrival, and every port
register within 20 ps of *T*. Arrivals are counted midway between the early and late arrival, as
the sign-off's port budgets count them, so the 5% derates come on top of the 20 ps and each level
carries the derates of its own clock path in its own timing. The window is set by three things:

* One delay buffer ahead of a root gate moves a slice by about 18 ps at SS, so the gates can be
  matched to within about 9 ps. The other 11 ps is left for what routing changes after the tree is
  built (the routed slices came out up to 29 ps apart, against 3 ps at the tree's estimate).
* The sign-off holds every port register within 5% of the period of its level's mean arrival,
  50 ps at 1 GHz. A port register within 20 ps of *T* stays within 40 ps of the top's mean.
* Every picosecond of the window is hold time that one of the two levels must provide with wire or
  hold buffers, on the 30 verdict outputs and on about 390 lookup, write and reset inputs.

The tree is balanced at SS and FF together. The wire that carries ``clk`` across the north row of
slices is shared by every branch, because a crossing of the root gates' own, mostly wire, put the
slices 30 ps after the top's registers at FF while they were on time at SS. Each group then gets
the number of delay buffers (about 18 ps at SS and 10 ps at FF each) that keeps its larger error of
the two corners smallest, with the slices' insertion delays at both corners from their views.
Flat timing checks the result at SS, TT and FF.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice port budget counts from the slice's mean clock arrival (*M*), as ``at_mean_arrival``
gives it in the slice's SDC. An input budget says how late and how early after *M* the top may
deliver the data at the slice's pin. An output budget says how long after *M* the top still needs
the data for setup, and, when negative, how long after *M* the slice must hold it. Setup
uncertainty is 30 ps and hold uncertainty 10 ps, so in ``func`` the inside and outside shares of a
boundary cycle add up to 970 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Direction
     - Min (ps)
     - Max (ps)
   * - ``lk_*``, ``wr_*``, ``rst_n``
     - ``func``, ``shift``
     - in
     - -10
     - 600
   * - ``sv_*``
     - ``func``, ``shift``
     - out
     - -20
     - 700
   * - ``scan_in*``
     - ``func``
     - in
     - -10
     - 600
   * - ``scan_out*``
     - ``func``
     - out
     - -20
     - 700
   * - ``scan_in*``
     - ``shift``
     - in
     - 0
     - 5,500
   * - ``scan_out*``
     - ``shift``
     - out
     - 0
     - 5,500

``clk`` has no budget, and ``scan_en`` is held by case analysis in both modes. In ``func`` the
chains are idle (the top holds ``scan_in`` low and nothing reads ``scan_out``), and the scan ports
take the lookup and verdict budgets only so that the slice's timing views carry their arcs.

Flat timing (``make flat-timing``) times the top with its eight slices, each with its own netlist
and extracted parasitics, and measures every slice pin against the budget above from that
instance's own mean arrival *M*. For an input it gives the latest and the earliest arrival at the
cells behind the pin. For an output it gives how long after *M* the top's capture needs the data,
for setup, and how long it needs it held. The table gives the worst pin of each group in each
placement, from the run on the seventh top after its ECO (run top-eco-7) with slice route-5. The
latest figures are the worst at SS and the earliest at FF, and ``func`` and ``shift`` agree on
all but the scan pins, which are timed in ``shift`` only.

.. list-table:: Worst slice port paths in flat timing, run top-eco-7 (ps after *M*)
   :header-rows: 1

   * - Group, measure
     - Corner
     - Budget
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``lk_*``, latest
     - SS
     - 600
     - 262.8
     - 255.7
     - 228.6
     - 432.5
     - 263.1
     - 258.9
     - 229.1
     - 433.1
   * - ``lk_*``, earliest
     - FF
     - -10
     - 19.2
     - 20.2
     - 14.3
     - 16.7
     - 19.2
     - 21.4
     - 14.8
     - 17.2
   * - ``wr_*``, latest
     - SS
     - 600
     - 254.0
     - 255.4
     - 258.6
     - 237.8
     - 254.1
     - 257.3
     - 257.6
     - 239.4
   * - ``wr_*``, earliest
     - FF
     - -10
     - 25.4
     - 25.0
     - 19.6
     - 17.9
     - 26.0
     - 25.1
     - 19.9
     - 18.8
   * - ``rst_n``, latest
     - SS
     - 600
     - 240.0
     - 219.2
     - 214.9
     - 200.8
     - 240.7
     - 220.6
     - 216.2
     - 200.9
   * - ``rst_n``, earliest
     - FF
     - -10
     - 36.9
     - 28.0
     - 23.2
     - 18.4
     - 37.6
     - 28.8
     - 24.4
     - 18.5
   * - ``sv_*``, needed for setup
     - SS
     - 700
     - 164.5
     - 158.4
     - 164.4
     - 153.0
     - 163.1
     - 150.8
     - 161.2
     - 169.4
   * - ``sv_*``, needed held
     - FF
     - 20
     - -20.3
     - -25.9
     - -22.7
     - -28.7
     - -20.7
     - -22.0
     - -21.8
     - -28.8
   * - ``scan_in*``, latest
     - SS, ``shift``
     - 5,500
     - 4,304.0
     - 4,302.9
     - 4,285.6
     - 4,302.4
     - 4,285.4
     - 4,328.5
     - 4,297.1
     - 4,283.6
   * - ``scan_in*``, earliest
     - FF, ``shift``
     - 0
     - 62.2
     - 84.9
     - 58.8
     - 60.8
     - 63.5
     - 89.4
     - 69.4
     - 63.4
   * - ``scan_out*``, needed for setup
     - SS, ``shift``
     - 5,500
     - 4,160.9
     - 4,204.5
     - 4,119.6
     - 4,164.8
     - 4,145.6
     - 4,200.6
     - 4,146.4
     - 4,140.6
   * - ``scan_out*``, needed held
     - FF, ``shift``
     - 0
     - -124.8
     - -169.5
     - -117.4
     - -124.9
     - -134.3
     - -167.3
     - -133.5
     - -133.9

Every path is within its budget in all eight placements. The tightest is the lookup input of
column 3 (``lk_dst_addr[0]`` of ``u_slice3`` and ``u_slice7``), which keeps 167 ps of the 600 ps,
and the tightest hold is a lookup input of ``u_slice2``, 24 ps above the -10 ps floor. Within a
column the two rows differ by at most 17 ps, so one pin assignment serves both.

**Lookup, write and reset inputs.** They are launched by the column registers under each column
of two slices, with an inverter behind each register's QN. For setup a column register may be
clocked 20 ps after *M*, and at SS its late derate adds about 40 ps (5% of about 800 ps). Flat timing
measures the latest lookup input 432.5 ps after *M* at SS (column 3, table above), so the top uses
at most that much of its 600 ps. The slice keeps 1,000 - 600 - 30 = 370 ps from its pin to its input register.

For hold a column register may be clocked 20 ps before *M*, and at FF its early derate takes
another 24 ps (5% of about 480 ps). Its clock-to-output and the inverter take at least about 45 ps
at FF, so the data reaches the slice no earlier than about *M* at FF and *M* + 30 ps at SS. The
minimum of -10 ps leaves the top 10 ps of that for placement. In flat timing the earliest lookup
input reaches its slice 14.3 ps after *M* at FF.

**Slice verdict.** ``sv_*`` goes to the verdict registers under each slice. A verdict register may
be clocked 20 ps after *M*, so the slice holds every output until 20 ps after *M*, which is a
minimum output delay of -20 ps. The verdict register's own late derate (about 26 ps at FF) and its
hold time stay with the top, which covers them with the hold buffers in front of the register, at
least 30 ps at FF. For setup the verdict register may be clocked 20 ps before *M*, less about 40 ps
of early derate at SS. Flat timing measures the top's need at most 169.4 ps after *M* at SS, well
inside its 700 ps. The slice keeps
1,000 - 700 - 30 = 270 ps, and today its verdict register, the inverter and the output buffer take
about 190 ps of it at SS, because the inverter drives a 21 fF wire to the buffer at the pin.

**How the top is held to its share.** The top's repairs read each slice through its timing view,
whose arcs are the slice's own. The slice holds its verdicts about 180 ps after *M* at SS, far
beyond the 20 ps it promises, so a top repaired against those arcs met hold with the slice it had
while its verdict registers, clocked about 36 ps after *M* at SS, needed the verdicts held up to
38.4 ps after *M* (flat timing of the sixth top). The top's stages up to the ECO therefore read a
budget view of the slice (flow/scripts/budget_view.py): each verdict output's earliest arc is cut
to *M* + 20 ps, divided by the top's early derate of 0.95 so that the derated arc lands there, and
each lookup, write and reset input's hold check is raised to *M* - 10 ps less the top's 10 ps of
hold uncertainty, which the top adds to every check. *M* is taken from the slice's clock file at a
50 ps clock-pin slew for the outputs and at 100 ps for the inputs, the pessimistic side of each.
Setup arcs and checks stay the slice's own. The top's early clock to the slice pin and its late
clock to a column register are both counted from the derated tree, so the budget view is
pessimistic by the derate of the clock paths that the two do not share. The final stage, the top's
views, sign-off and flat timing read the slice's own views.

**Reset.** ``rst_n`` comes from the slice-reset register of each column and is timed like a lookup
input. The slice-reset registers are kept apart from the spine's pipeline reset, because on an
earlier top synthesis merged the two and column 3's slices saw the reset 708 ps after *M*. Flat
timing now measures the reset at most 240.7 ps after *M* at SS, so the 600 ps budget stays.

**Scan in shift.** The specification gives the chip 4.0 ns outside the top's north edge in both
directions. Each slice chain is wired straight from the north edge to its slice pin and back, so
the top's wiring lies outside the slice too, and the slice budget must cover both. The budget was
set from the farthest chains of an earlier routed top.

.. list-table::
   :header-rows: 1

   * - Row
     - Farthest chain
     - Wiring
     - Delay at SS (ps)
   * - north
     - ``scan_in[10]`` to ``u_slice2``
     - a buffer at the port, then 437 um of unbuffered route
     - 593
   * - north
     - ``u_slice1`` to ``scan_out[7]``
     - 11 buffers, 476 um
     - 948
   * - south
     - ``scan_in[22]`` to ``u_slice5``
     - a buffer at the port, then 440 um of unbuffered route
     - 676
   * - south
     - ``u_slice5`` to ``scan_out[22]``
     - 11 buffers, 508 um
     - 1,000

The delays run with the late derate from the port to the first cell inside the slice, or from the
last cell inside the slice to the port. A slice scan port therefore sees the chip's 4.0 ns plus up
to 1.0 ns of the top's wiring, plus the 20 ps window and about 55 ps of derate on the top's
reference register. The slice budget is 5.5 ns outside, which leaves the top 1.43 ns for its wiring
and the slice 10 - 5.5 - 0.03 = 4.47 ns inside, of which the first and last flip-flops of its
chains use about 0.25 ns. The top's own scan port budgets stay at the specification's 4.0 ns. The
minimum budgets are 0 ps, since no route from the north edge reaches a slice in less than about
130 ps at FF. On the seventh top, flat timing measures at most 4,328.5 ps into a slice and
4,204.5 ps out of one at SS, so the top's wiring now takes about 0.33 ns of its 1.43 ns.

Timing budgets
--------------

The top's own ports take the specification's budgets: 400 ps of input delay on ``key_*``, 450 ps
of output delay on ``verdict_*`` and 4.0 ns on the north edge, on ``reg_clk`` for the register
port and on each chain's clock for scan. Like the slice's, they count from the mean arrival of
the clock at the registers of the level (``at_mean_arrival``). The slice's budgets are the table
under Slice port budgets. With 30 ps of uncertainty each boundary cycle adds up to the
period, 1,000 ps in ``func``. The key's path from the west edge to a slice register takes four
cycles.

.. list-table::
   :header-rows: 1

   * - Cycle ends at
     - Path
     - Share (ps)
   * - edge 1
     - parser to ``key_*`` port, then port to the top's input register
     - 400 + 570
   * - edge 2
     - input register to the broadcast register, about 480 um east
     - 970
   * - edge 3
     - broadcast register to the column register under the farthest column, about 370 um away
     - 970
   * - edge 4
     - column register to the farthest pin of its two slices, about 130 um away
     - 600
   * - edge 4
     - slice pin to the slice's input register
     - 370

The verdict path is the same in reverse. A slice verdict leaves its pin within 270 ps, the top has
700 ps to reach the verdict register under the slice, and the output register at the east edge has
520 ps to reach the ``verdict_*`` ports. The budgets must hold in all eight placements. They are
checked in the sign-off of the slice and by flat timing across both levels with extracted
parasitics, which must show no boundary path beyond its budget. The first top placement showed that
the far columns miss the 600 ps from the spine centre, so a column register now sits between the
broadcast register and each column of two slices (see Pipeline and latency).

Power
-----

The plan counted 432 mW for the 144 macros at 3 mW each at full rate and about 90 mW for the
cells, or about 1.1 W/mm2 over 0.46 mm2. The 3 mW per macro is the specification's figure for IR
analysis and is an estimate, because the SRAM views are abstract. The power groups of the whole
sign-off runs of slice route-5 and of the seventh top after its ECO (run top-eco-7) measured the
following at TT on the full-rate workload, which is 1.16 W/mm2 over the 0.463 mm2 die.

.. list-table:: Full-rate power at TT, runs slice route-5 and top-eco-7
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM macros, 18 a slice at 3.0 mW each (estimate)
     - 8 x 54.06 = 432.5
   * - slice cells
     - 8 x 11.04 = 88.4
   * - top cells
     - 14.9
   * - total
     - 535.7

The sign-off power check adds a fixed figure to each SRAM instance for IR analysis. On the
full-rate workload of the slice's last whole sign-off run, the kit's Liberty view gives every SRAM
about 2.82 mW (2.69 mW internal, 0.13 mW leakage, almost no switching), where the first run had read
1.48 mW. We add 0.18 mW to each SRAM, so that every macro draws 3.0 mW at full rate, 54 mW a
slice. Until the last slice run the check added 1.52 mW, and its IR figures counted 4.34 mW a
macro. The slices then count at the top with their own run's power.

The specification allows 2% of static drop per rail, and the drops of the two levels add. We give
the top 1.5% and the slice 0.5%. A slice is fed over its M6 straps from a grid that lies above all
of it, so its current travels only a short way and the drop inside it is about 0.2%. The top carries
all the current from the bumps down through M9 and M8 to the slices' pins, and scaled from the kit's
figures we expected 0.9 to 2.1% there at 1.1 W/mm2. The measured drops are in the table at the end
of this section. The top is fed at the bump sites given in the integration notes, each over its pad's area rather than at
one point.

The slice's first route dropped 0.85% on VDD and 0.82% on VSS in its sign-off run, against 0.5%.
The slice's drop is set by its standard-cell grid, not by the macros. Sign-off feeds every M6
strap, so current comes down one V5 pair (5.9 ohm), along an M5 strap (0.12 um at 0.463 ohm/sq,
3.9 ohm/um, at most 3 um to the M6 strap of its net), through an M2-M5 via stack (three V2, two V3
and two V4 cuts, about 20 ohm) and along the M1 and M2 rails (18 nm wide, 70 and 46 ohm/um, 28
ohm/um together). Of the 89 mW at 0.7 V (127 mA), the 18 macros take 78 mW through their own M5
straps, and the cells take 10.8 mW (15.4 mA) over 23,500 um2 of rows, or 0.35 uA per um of VDD
rail. Spread evenly, that drops only jL²R/8 = 0.35 uA/um x (5.4 um)² / 8 x 28 ohm/um = 0.04 mV
between straps. The drop comes from point loads instead: clock buffers of 15 to 40 uA, which stand
in groups of about 45 uA at the row ends next to the macros' clock pins, and the boundary
registers along the south edge. With straps of one net 5.4 um apart, a row end can lie 4 to 5 um
from the nearest stack, because the rows stop 2 um short of a macro and the pattern's strap may
fall into that gap. A 45 uA group 3.2 um from its stack then drops 45 uA x 28 ohm/um x 3.2 um =
4.0 mV on the rail, 0.9 mV in the stack and about 1 mV in M5 and V5, or 6 mV (0.85%). So the
grid puts the straps of each net 2.7 um apart and a strap pair within 0.8 um of every channel row
end. The same group then sees at most 1.0 mV of rail, 0.9 mV of stack and half the M5 current
(0.5 mV), 2.4 mV or 0.34% at most, and the south band's V5 pairs carry half their current (0.8
mV in place of 1.6). These figures rest on the abstract SRAM views and the sign-off run's
activity, so they are estimates.
With the new grid the slice's drop is well inside its 0.5%.

Sign-off's IR solver joins all pins of a hardened slice at one node and feeds the whole slice's
current (93 mA) in there, which concentrates it at one point of the top's grid. The project's own
check (``make check-ir``) feeds each slice's current along its M6 pins as the slice's own analysis
draws it, and reports the drop at the slices' pins and at the top's cells separately. We take that
check as the top's figure. Sign-off's reading stands as an open item with the reason that the tool
cannot feed a hardened block over its pins.

.. list-table:: Static IR drop at full-rate power (estimates, SRAMs at 3 mW)
   :header-rows: 1

   * - Level
     - Grid
     - Limit
     - Measured (VDD, VSS)
     - Run
   * - slice
     - M1 rails, M5 and M6 straps, M6 straps as pins, M5 straps over the macros' M4 supply pins
     - 0.5%
     - 0.22%, 0.30% (sign-off)
     - slice route-5, whole sign-off run
   * - top
     - M7 straps over the slices' M6 pins, M8 and M9 straps
     - 1.5%
     - 0.70%, 0.73% at the slices' pins and 0.66%, 0.60% at the top's cells (``make check-ir``);
       1.49%, 2.36% (sign-off, one node a slice)
     - top-eco-7

Idle power and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no keys and no writes, standard-cell power at TT must be at most 15% of its full-rate value.
The system counts line cards with ports down against its power budget, so an idle engine must draw
little. In a design this deeply pipelined, the clock network and the clock pins of the flip-flops
take a large part of the dynamic power, and an ungated trunk to eight slices would use up the 15% by
itself. That is why the root clock gates close whenever nothing is in flight in the slices, and why
stage registers are gated by their valid bits. What remains at idle is mainly leakage, the clock up
to the root gates, and the few ungated flip-flops that watch for keys, writes and resets. The figure
comes from two power runs at TT on the final netlist with extracted parasitics, one on the full-rate
testbench workload and one on an idle workload of the same length.

At most 28% of the cells may be SLVT, and LVT is unrestricted. We use SLVT only where LVT cannot
meet timing at SS, since SLVT raises the idle leakage. The figure is counted on each level's final
netlist.

Sizing parameter
----------------

``ENTRIES_PER_SET`` (6, 8 or 10, now 10) sets the number of lanes and the rule-set macros, one
64x256 macro per two entries. It changes the rule capacity, not the throughput.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES_PER_SET``
     - Lanes
     - Rule-set macros
     - Macros per slice
     - Rule entries per slice
   * - 6
     - 6
     - 3
     - 16
     - 384
   * - 8
     - 8
     - 4
     - 17
     - 512
   * - 10
     - 10
     - 5
     - 18
     - 640

The first synthesis set it to the value whose slice comes nearest 24,000 cells. It gave 15,475,
16,388 and 17,424 cells at 6, 8 and 10, so the setting is 10, with 18 macros a slice and 144 in all.
The fifth rule-set macro adds 1,556 um2, and the cells take less room than estimated, so the outline
stays about 236 x 210 um.

The first estimate was 24,000 cells a slice and 10,000 at the top. The planned size is now the
measured one: about 15,700 cells a slice as synthesized after the timing changes, and about 8,700 at
the top, or about 134,000 in all before clock tree, hold and repair cells. The design is neither
padded nor cut to reach the first estimate. The cell counts in the specification's limits (48,000 a
slice, 20,000 at the top) are ceilings for the size check, not planned sizes.

Targets and where they are measured
-----------------------------------

The table names the check or report that measures each target. The figures of the current build
stand in the sections above and in the integration notes, each with the run that gave it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - throughput
     - one key per cycle
     - sustained full-rate testbench run
   * - latency
     - at most 30 cycles (29 in the design)
     - testbench
   * - setup and hold
     - no negative slack, SS with 5% OCV, hold also at FF, both modes
     - timing sign-off of each level
   * - port budgets
     - table above, all eight placements
     - slice sign-off and flat timing across both levels
   * - channels
     - at most 12 um
     - floorplan check in CI
   * - slice size
     - about 15,700 cells (first estimate 24,000), at most 48,000
     - synthesis, size check of each level
   * - SLVT share
     - at most 28% of cells
     - count on the final netlists
   * - idle power
     - at most 15% of full-rate standard-cell power, TT
     - power runs on the idle and full-rate workloads
   * - static IR drop
     - 1.5% top, 0.5% slice
     - IR check of each level
