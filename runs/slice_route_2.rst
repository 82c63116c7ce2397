Slice: second and third route, and the ECO stage
================================================

The slice was taken to GDS twice more after route-1, each time from synthesis. Between route-1 and
route-2 the RTL changed once: a trie level now registers only the stride at the address edge and
decodes its masks in the read cycle (8dd81b0). The address edge had registered masks many of whose
bits are constant, synthesis had replaced those registers by their constants, and sign-off's rtl
check could then not match 1,466 registers. The slice lost 544 flops (15,658 cells against 17,438),
and one tie cell no longer drives 88 flops at 495 ps of slew.

What changed in the flow
------------------------

Each change answers a miss of route-1 or of the first whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Miss in route-1
     - Cause
     - Change
   * - 17 router markers on M3 at south-edge pins
     - the grid's M2-M5 via stacks on the first row's rail stand under some pins
     - pins take only M3 tracks at least 0.25 um clear of an M5 strap pair
   * - 9 router markers on M4 at the destination trie macros
     - the east column's x came off the site and M3 grid
     - every macro x is a multiple of 0.108 um
   * - 77 slew misses at SS (495 ps)
     - synthesis maps ties in LVT, and tie splitting only looked at RVT ties
     - ties split for all three threshold voltages
   * - clock slew 146 ps at TT on 66 pins
     - a leaf of 12 sinks spread over 65 um
     - leaf clusters of at most 20 um and 12 sinks
   * - three inputs meet logic with no buffer
     - ``lk_valid``, ``wr_commit`` and ``wr_load`` fan out to gates
     - a buffer at the pin of every input that reaches more than a register's data pin
   * - hold -11.2 ps at FF after routing
     - repair ran on global-route estimates only
     - a scripted ECO stage repairs on the routed database's own extraction

Route-2 (build abandoned)
-------------------------

Route-2 left 11 markers after five passes of the detailed router (6,743, 796, 588, 27, 11). The 17
south-edge markers were gone. Nine of the eleven were M4 spacing at the joints of stacked macros:
the macros abutted, and each macro's lowest M4 pin lay within spacing of the obstruction of the
macro below it, so every wire into that pin broke the rule::

    violation type: Metal Spacing
      srcs: inst:u_source_trie.g_level\[3\].u_level.u_ram.u_macro
            net:u_source_trie.g_level\[4\].u_level.g_length\[0\].group_bits\[0\]
      bbox = (33.4300, 162.9600) - (33.4660, 163.0080) on Layer M4

Its extraction read setup -11.7 ps and hold -6.6 ps at FF before the ECO. The first ECO kept the
routed wires and rerouted the nets whose pins had changed. The detailed router, however, takes every
net again from its guides, so the old wires became obstacles, and its first pass ended with
1,121,684 markers. We stopped it. The ECO now clears every signal wire and routes globally and in
detail again, which costs about as much as the first route. The macros of a stack now stand 0.48 um
(ten M4 tracks) apart.

Route-3
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Markers
     - Note
   * - placement
     - +4.8
     - -11.9 (before repair)
     -
     - 52.5% of the core, floorplan check passes
   * - clock tree
     - +0.2
     - +7.7 at FF
     -
     - 245 delay buffers, 4,831 hold buffers
   * - global route
     - +8.6
     - +5.0 at FF
     - 0 overflow
     -
   * - detailed route
     -
     -
     - 0
     - 6,335, 867, 473, 9, 0 in five passes
   * - extraction before the ECO
     - +19.9
     - -5.1 at FF
     -
     - 23 endpoints below zero
   * - ECO (extracted, repaired, routed again)
     - +6.2
     - -6.7 at FF
     - 1
     - 35 hold and 2 slew buffers; first pass 6,890 markers, then 961, 1, 1, 1

The ECO timed its repairs on route-3's own extraction and left +4 ps of hold margin, but routing
every net again moved the wires it had been timed on. Six endpoints ended up to 6.7 ps short of hold
at FF, and one M3 spacing marker between VSS and a signal remains (200.4, 159.6 um). Either the
ECO has to keep the untouched wires, or its hold margin has to cover the reroute's spread of about
11 ps; neither is tried yet.

Hold buffers on the macros' inputs after the clock tree (review finding 5): 25 of the 154
single-cycle pins (14 of 118 address pins, 9 of 18 chip enables, 2 of 18 write enables), none of the
3,584 ``wd_in`` pins. The scan chains hold 927 flops each, and every stage inverts.

First whole sign-off run of route-3
-----------------------------------

``signoff run signoff/pce_slice.toml`` on route-3 (build/signoff/pce_slice, 52 minutes with -j 3)
found nothing failing in lock, design, size, structure, equiv, rtl, placement, lvs, drc (258 rules),
grid, parasitics, electrical, corners, crossings, power, exceptions, constrained, sdc, coverage
(100% of lines and branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim, bench and
macros. Its verdict was FAIL only because the rtl and electrical rows of the open list had become
stale (now removed) and the ir miss was new. Power on the full-rate workload at TT is 89.0 mW, of
which the SRAMs take 78.2 mW at 3 mW each (an estimate, since their views are abstract) and the
standard cells 10.8 mW. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - hold -6.7 ps at FF on 6 of 11,249 endpoints; setup met at every corner
   * - clocks
     - clock slew at TT up to 82.8 ps on 13 of 3,708 pins against 60 ps (146 ps on 66 pins before
       the 20 um clusters); port skew 50.07 ps against 50 ps at one port register
   * - routing
     - one M3 spacing marker
   * - ir
     - 0.85% (VDD) and 0.82% (VSS) against 0.5%, now with each SRAM at 3 mW; the grid is unchanged
       since route-1, when the SRAMs counted with their Liberty power alone (0.26%)

A second whole run with ``--record`` (build/signoff/pce_slice, 27 minutes with -j 6), after the
stale rows had been removed from the open list, gave the same results (23 checks passed; slack,
clocks, routing and ir open) and wrote the slice's figures to runs/signoff.csv.
