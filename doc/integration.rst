Verwood-PCE integration notes
=============================

Verwood-PCE (``pce_top``) is a hardened block of 986.796 x 469.26 um (the LEF outline) that
classifies one key per cycle of a 1.0 GHz clock. The chip has one instance per ingress pipe. The parser abuts its west edge
and delivers keys, the verdicts leave on the east edge, and the management block reaches its
register port and scan chains on the north edge. These notes list what the block needs from the chip
and what the chip gets from the block. The ports, registers, memory formats and the effect of each
reset are given in the interface specification.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - west
     - ``key_valid``, ``key_src_addr``, ``key_dst_addr``, ``key_src_port``, ``key_dst_port``,
       ``key_protocol``, ``key_tcp_flags``, ``key_dscp``, ``key_handle`` (135 pins)
     - ``clk``
     - input delay 400 ps
   * - east
     - ``verdict_valid``, ``verdict_hit``, ``verdict_priority``, ``verdict_action``,
       ``verdict_handle`` (46 pins)
     - ``clk``
     - output delay 450 ps
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
       (75 pins)
     - ``reg_clk``
     - input and output delay 4.0 ns
   * - north
     - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]`` (69 pins)
     - the chain's clock, in ``shift``
     - input and output delay 4.0 ns
   * - north centre
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     -
     - ``rst_n`` and ``reg_rst_n`` asynchronous: input delay 0 ps, at most 1,000 ps to the first
       synchronizer stage, no hold check

The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output sees 4
fF (``verdict_*``) or 10 fF (all other outputs). The key and verdict ports are registered next to
their edges. There is no backpressure on the key port, so the parser may present a key at each edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 1.0 ns in functional mode, 10 ns in scan shift
     - 30 ps, 10 ps
     - the parser and the verdict consumer share it
   * - ``reg_clk``
     - 10 ns in both modes
     - 30 ps, 10 ps
     - from the management block, asynchronous to ``clk``

Every port budget counts from the mean arrival of its clock at the block's own registers, not
from the edge at the ``clk`` or ``reg_clk`` pin. The SDC takes that reference from
``at_mean_arrival``, and the hand-off SDC names one register near the mean as ``-reference_pin``
(see Hand-off views). The chip's clock tree should therefore clock the parser's and the verdict
consumer's registers at about the block's insertion delay after the edge at the block's ``clk``
pin. ``reg_clk`` must come from the same source as the ``reg_*`` signals, because the 4.0 ns
budgets are timed against it. The block synchronizes all crossings between the two clocks itself,
and needs no phase relation between them.

The minimum input and output delays are 0 ps on every port, so each neighbour has a hold need of
its own:

* The parser may change ``key_*`` no earlier than the block's mean ``clk`` arrival. Its
  clock-to-output and wire must cover any skew by which its register is clocked ahead of that
  reference.
* The verdict consumer may need ``verdict_*`` held no later than the block's mean ``clk``
  arrival. Any hold time of its capture register, and any skew by which it is clocked after that
  reference, must be covered by its own wire or delay cells.
* The management block has the same 0 ps minimum on the ``reg_*`` ports against ``reg_clk``, and
  the scan ports in ``shift``.

The insertion delay is the mean register arrival behind the edge at the block's pin. It grows with
the slew of that edge, so the abstract stage writes it for a range of slews into the
``pce_top_{slow,typical,fast}.clock`` views. Sign-off drives the pin from a
``BUFx4_ASAP7_75t_R`` and measures the mean arrival and the port skew, which is the largest
distance of a port register's arrival from that mean.

.. list-table:: Clock figures of top-eco-13 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, ideal edge at the pin
     - 800.8
     - 602.5
     - 487.0
   * - ``clk`` insertion delay, 50 ps slew at the pin
     - 814.4
     - 613.9
     - 495.8
   * - ``clk`` insertion delay, 100 ps slew at the pin
     - 823.3
     - 620.0
     - 500.2
   * - ``clk`` insertion delay, 200 ps slew at the pin
     - 834.9
     - 627.6
     - 505.3
   * - ``clk`` mean register arrival in sign-off
     - 810.8
     - 609.0
     - 491.5
   * - ``reg_clk`` mean register arrival in sign-off
     - 582.0
     - 449.6
     - 372.4
   * - ``clk`` port skew (limit 50 in ``func``, 500 in ``shift``)
     - 17.5
     - 16.2
     - 15.4
   * - ``reg_clk`` port skew (limit 500)
     - 126.4
     - 92.0
     - 71.8

The insertion delays come from the ``.clock`` views that ``make top-abstract`` wrote for run
top-eco-13 (commit e463b42), as ``make handoff`` copied them into the hand-off. The arrivals and
skews come from the clocks group of the same run's whole sign-off (``signoff run
signoff/pce_top.toml``, signoff 1.6d, on the views of the slice built for top-eco-12, whose own
sign-off figures equal route-5's). The ``reg_clk`` tree is not balanced to the ``clk`` tree, since
the two are asynchronous.

The chip need not gate ``clk`` while the engine is idle. It may stop ``clk`` while no key, table
write or reset is in flight, and ``reg_clk`` while no access is pending. One root clock gate per
slice, in the spine, closes whenever no key or write is in flight in the slices and no reset is
asserted or still passing down the pipeline, and the stage registers and macros inside a slice are
enabled only when they have work. Only the top's register tree up to those gates and the few
flip-flops that watch for the next key, write or reset stay clocked. The supply current of the idle
block is given under Power grid.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are active low and asynchronous,
and each is synchronized inside the block. They may be asserted and released in any order and at any
time, and either may be pulsed alone while the other side keeps working. Each must be held low for
at least 40 ns. All flip-flops have a synchronous reset, so the clock of a domain must run while its
reset is held. A reset never clears the rule tables. After power-up they hold unknown data, so
software must write all memories, for example with repeat writes of zero to all slices, before keys
are sent.

Scan
----

The block has full scan with mux-D flip-flops in 34 chains. Chain ``4*i + j`` is chain ``j`` of rule
slice ``i`` (0 to 31), chain 32 holds the top's ``clk`` flip-flops and chain 33 the ``reg_clk``
flip-flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Chains
   * - functional (``func``)
     - 0
     - ``clk`` 1.0 ns, ``reg_clk`` 10 ns
     - not used
   * - scan shift (``shift``)
     - 1
     - both 10 ns
     - chains 0 to 32 shift on ``clk``, chain 33 on ``reg_clk``

In ``shift`` mode ``scan_en`` holds all clock gates of the block open. Every stage of a chain
inverts, because the scan flip-flop has only an inverted output, so a chain with an odd number of
flip-flops delivers the complement of what entered it. All 34 chains have an odd length, so every
``scan_out`` shows the inverted bit.

.. list-table:: Scan chains of top-eco-13
   :header-rows: 1

   * - Chains
     - Flip-flops in each
     - ``scan_out`` shows
   * - 0 to 31 (four in each slice)
     - 927
     - the inverted bit
   * - 32 (``clk``)
     - 3,211
     - the inverted bit
   * - 33 (``reg_clk``)
     - 327
     - the inverted bit

The lengths are those that ``make check-scan-shift`` found and passed in its simulation of the
final netlists of run top-eco-13 and the slice built for it (34 chains, 3,275 shift cycles at
10 ns). A
chain's length changes with every build of the top, so the chip's pattern tool should take it from
the hand-off netlist.

Register port
-------------

The register port is a request/acknowledge port on ``reg_clk``. The master holds ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` until it samples ``reg_ack``, which the block drives
for one cycle, with ``reg_rdata`` for a read. Each access is acknowledged, also one that is refused,
so an access takes at least two cycles. Software loads a table by staging a target and a 256-bit
word in registers, writing ``START`` and polling ``STATUS.busy``. The register map, the write rules
and the status bits are given in the interface specification.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/pce_top/`` and
``build/handoff/pce_slice/``, with a ``manifest.txt`` in each that names every file, the flow stage that
wrote it, its SHA-256 and the git commit. It copies the files that the flow's stages wrote and
rebuilds nothing, so the manifest also says whether the flow scripts and constraints that each stage
read still match the commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``pce_top.gds``
     - the whole block, with its eight slices and 144 SRAM macros
     - ``6_gds`` (``gds.py``)
   * - ``pce_top.lef``
     - abstract with signal pins, ``VDD`` and ``VSS`` and obstructions
     - ``abstract`` (``abstract_routed.tcl``)
   * - ``pce_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``abstract``
   * - ``pce_top_{slow,typical,fast}.clock``
     - mean clock arrival at the registers against the slew at the ``clk`` pin
     - ``abstract``
   * - ``pce_top.v``
     - final netlist (fillers and taps left out)
     - ``6_final`` (``final.tcl``)
   * - ``pce_top.spef``
     - extracted parasitics
     - ``6_final``
   * - ``pce_top_func.sdc``, ``pce_top_shift.sdc``
     - constraints of each mode, flat, in ps and fF
     - ``handoff`` (``handoff_sdc.tcl``)

``build/handoff/pce_slice/`` holds the same set for the slice. ASAP7 has one set of extraction rules,
so one SPEF serves SS, TT and FF. The SDC of each mode is the project's SDC as read on the final
netlist with its parasitics, written back by OpenSTA's ``write_sdc``. It needs no file of the
project and names only ports, leaf pins and library cells. Each port budget counts from the clock
arrival at one register (``-reference_pin``), the one nearest the mean arrival at all three corners.
Sign-off chooses that register at one corner at a time, and on the routed top its choice arrives at
most 1.6 ps later at SS (0.1 ps at FF), so the budgets agree with sign-off's to that amount.

The kit's clock gates (``ICGx*``) carry their clock arc under a ``when`` condition on ``ENA`` and ``SE``,
and OpenSTA then passes no clock through a gate whose enable is held at 1, as ``scan_en`` is in
``shift``. Sign-off times those registers, so the hand-off sessions read a copy of the kit's
sequential Liberty without that condition (``flow/scripts/handoff_kit.tcl``). The chip's own timing
run must do the same, or it leaves the registers behind every clock gate untimed in ``shift``.

``make handoff-check`` reads every view back as an integrator would: the LEF in OpenROAD on the
kit's technology LEF, the GDS in KLayout (one top cell of the block's name, bounding box equal to
the LEF outline, every cell with layout except the SRAMs, which the kit ships without a layout and
which the chip's GDS merge must therefore supply), and one sta session for each of ``func`` at SS and FF and ``shift`` at TT, with the
kit's Liberty and the views, the netlist, SPEF and flat SDC. It fails on a missing or empty file,
a session that stops, a loaded net without parasitics, a netlist port missing from the Liberty
view or the LEF, or a top slack more than 5 ps from sign-off's. On the views of run top-eco-13,
collected at commit 1f87330, it ends ``handoff_check PASS (6 figures within 5 ps of sign-off)``,
and both manifests find the inputs of every stage that wrote a view as in that checkout.

The kit's SRAM views are abstract and exist only at the typical corner, and the same figures are
used at all corners. The Liberty figures of paths that run through the SRAMs are therefore
estimates.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or switches. The rule
slices have M1 rails, M5 straps of each net every 2.7 um and M6 straps, which are their supply
pins. Over each slice the top runs M7 straps of each net every 10 um across the slice's M6 pins,
joined to every pin they cross, and it covers the whole outline with M8 straps running east to west
(1.6 um, each net every 6 um) and M9 straps running north to south (3.2 um, each net every 10 um,
every fifth under a column of bumps). A pair of M8 straps of its own feeds the rows along the north
edge that hold the north ports' buffers. Signals stay on M1 to M6 inside the slices and on M1 to M7 in the top, so M8 and M9 carry
only power. The block's supply pins are its M9 straps. The chip routes nothing over the block and
connects the supply through bumps placed straight above it.

Bump sites
~~~~~~~~~~

The IR analysis of the block feeds its grid at exactly the bump sites below, and its limit of 1.5%
static drop in the top holds only for them. If the chip's bump map differs, the analysis must be run
again with the chip's bumps. Coordinates are bump centres in um from the lower-left corner of the
block's outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - pad
     - 16 x 16 um, centred on its site
   * - rows
     - y = 10 + 50 *j*, for *j* = 0 to 9 (10 rows, 10 to 460)
   * - columns
     - x = 17 + 25 *i*, for *i* = 0 to 38 (39 columns, 17 to 967)
   * - net
     - ``VDD`` in the columns with even *i* (20 columns), ``VSS`` in the columns with odd *i* (19
       columns)
   * - count
     - 200 ``VDD`` and 190 ``VSS`` bumps

Each rail thus has its bumps on a 50 um pitch in both directions, and the two rails alternate every
25 um across the block, with 9 um between neighbouring pads. Each column belongs to one rail, and
the block's grid has one 3.2 um M9 strap of that rail centred under each column, from the south
edge to the north edge, so that every pad lands on a strap of its own rail. The analysis feeds each
bump over the part of its rail's M9 straps that lies under its pad, not at one point, because a
single point would crowd the current into a few strap segments and overstate the drop. The feed
points, five along the strap under each pad, are generated by ``flow/scripts/bump_sources.py``
into the sign-off configuration.

We chose a 50 um pitch for each rail, rather than for both rails together, because the top carries
about 1.2 W/mm2 and the drop in M9 grows with the area that each bump serves.

Supply current
~~~~~~~~~~~~~~

The current below is the power of the top's sign-off power group at TT divided by the 0.70 V
supply of that corner, which is also the voltage of the IR analysis. The full-rate figure counts
each of the eight slices at the 65.11 mW of the slice's own sign-off run and adds the top's cells.
Of the 535.7 mW, 432.5 mW is SRAM power (3.0 mW a macro), so the figure is an estimate.

.. list-table:: Supply power and current at TT, 0.70 V
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
     - Per ``VDD`` bump, per ``VSS`` bump (mA)
     - Run
   * - full rate
     - 535.7 (8 x 65.11 + 14.9)
     - 765
     - 3.8, 4.0
     - top-eco-13 and the slice built for top-eco-12, whole sign-off runs
   * - idle (no keys, no writes)
     - 20.8
     - 30
     - 0.15, 0.16
     - idle and full-rate power record of top-route-5 and slice route-5

The idle figure was not measured again on top-eco-13.

Static IR drop
~~~~~~~~~~~~~~

The top's share of the 2% static drop per rail is 1.5%, and the slice's is 0.5%.

.. list-table:: Static IR drop at the full-rate power (estimates)
   :header-rows: 1

   * - Analysis
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - sign-off ``ir`` of the top (each slice's current fed in at one node)
     - 1.49% (10.4 mV at ``u_slice0``)
     - 2.36% (16.5 mV at ``u_slice2``)
     - 1.5%
     - top-eco-13, whole sign-off run
   * - ``make check-ir``, at the slices' pins
     - 0.70% (4.90 mV)
     - 0.73% (5.13 mV)
     - 1.5%
     - top-eco-13
   * - ``make check-ir``, at the top's cells
     - 0.66% (4.61 mV)
     - 0.60% (4.20 mV)
     - 1.5%
     - top-eco-13
   * - sign-off ``ir`` of the slice
     - 0.22% (1.54 mV)
     - 0.30% (2.10 mV)
     - 0.5%
     - the slice built for top-eco-12, whole sign-off run

Sign-off's solver joins all pins of a hardened slice at one node and feeds the whole slice's
current in there, so its figure on ``VSS`` is the drop of 93 mA forced through one point of the top's
grid. ``make check-ir`` (``flow/scripts/ir_own_check.tcl``) feeds each slice's current along its M6
pins as the slice's own analysis draws it, and passes. We take the second as the block's drop, and
the first stands as an open item of sign-off. Every figure rests on 3 mW per SRAM macro.

What was not checked
--------------------

The following rests on estimates or was not analysed:

* The kit's SRAM views are abstract and typical only. Timing through the macros at SS and FF uses
  the typical figures, and the SRAM power, and with it the supply current and every IR figure, is
  the 3 mW per macro of the specification rather than a characterized value.
* The kit has no layout for the SRAMs, so DRC and LVS take them as black boxes and the chip's GDS
  merge must supply them.
* The kit has no LVS deck. Sign-off's lvs group traces the GDS's metal and vias to the cells' pins
  and extracts no device.
* Sign-off's DRC deck ran on 931 of the top's 4,653 windows and 106 of the slice's 528, so the rest
  of the layout was not checked against the deck. Markers in the rules that the kit's stock blocks
  also break (512,832 in the top) are not judged.
* The kit has no antenna rules, so antennas were not checked.
* Power comes from zero-delay simulation, so glitch power is left out.
* Dynamic drop and electromigration were not analysed.
* The IR analysis holds only for the bump sites above.

Open items
----------

The block is not signed off. Release 1.0's whole top sign-off run (signoff 1.6d) ended
``SIGNOFF FAIL pce_top (not signed off): 25 passed; failed: routing, drc; open: ir, electrical``,
where routing and drc failed only because nothing failed under their pending rows, since removed:
the router's checker finds no marker and the deck breaks no rule it judges. The slice's own run
ends SIGNOFF PASS. A later build, top-eco-13 (commit e463b42: key inputs padded to 30 ps, spine
nets near the slew limit routed again from M4 up), passes flat timing and slew, and its whole top
run ends ``SIGNOFF OPEN pce_top (not signed off): 29 passed; open: ir``. The row below stands in
the project's pending list, and while it stands the design is not signed off.

.. list-table::
   :header-rows: 1

   * - Row
     - What stands
     - Figure
   * - ``pce_top:ir:drop/VSS``
     - sign-off's solver feeds each slice's current in at one node (a fault of the tool);
       ``make check-ir``, which spreads each slice's current over its pins, reads 0.73% on ``VSS``
     - 2.36% on ``VSS`` at ``u_slice2`` on release 1.0 and top-eco-13, against 1.5%
