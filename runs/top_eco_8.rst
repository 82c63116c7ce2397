Top: eighth route, ECO and line-end patches
===========================================

The eighth top's routed database (runs/top_route_8.rst) went through the ECO of commit b3497ee
by hand, stage by stage with the Makefile's settings at four threads, in the build that holds the
eighth route: the two ECO passes with held wires, the three sessions of the new corner step
(flow/scripts/eco_corners.tcl), the final stage, GDS and the views. Sign-off then ran its
``drc``, ``routing`` and ``electrical`` groups on it (``signoff run signoff/pce_top.toml --only
drc,routing,electrical -j 4``). This is a check of the scripts ahead of the release build, not a
figure of the README.

Corner spacing
--------------

The held route reads every kept wire as a fixed shape, and the router checks corner spacing from
the corners of the net it routes, so a kept line end diagonal to a new one on the next track is
not seen. Routing the marker nets again (146 of 163 left) and keeping them free (DRT-0626) did
not close it (runs/top_route_8.rst). The corner step takes the geometry instead: the router's
checker reads the routed top on a 2 um grid, and for each Corner Spacing marker one of the two
line ends is carried on along its track by a patch until the pair overlaps by 4 nm. The pair
then faces edge to edge at the track spacing, which both the router's rules and the deck allow
(the deck's M2.S.6 and M3.S.6 leave out pairs that run in parallel). The second round carries the
other net of what is left, and the third only checks. The checker keeps the design it read at
its first call, so each round is a session of its own; the first version, with all rounds in one
session, read 161 markers after every round.

.. list-table:: The router's checker over the whole top, and sign-off's routing group
   :header-rows: 1

   * - Database
     - before
     - after round 1
     - after round 2
     - sign-off ``routing``
   * - seventh top's ECO (commit e3a1807), patches of b3497ee
     - 161 (156 corner)
     - 12 (7 corner)
     - 7 (2 corner)
     - 152 corner before; not run after
   * - eighth top's ECO, patches of b3497ee
     - 169
     - 12
     - 8 (3 corner)
     - 1 (Corner Spacing, M2)

The markers that the checker keeps after the rounds and sign-off's routing group does not report
are 4 Lef58EolKeepOut and 1 Min Width on M3 that were in the database before the patches, and
two corner pairs whose rectangles already overlap along the track. Sign-off's one marker,
``_03717_`` and ``net5118`` on M2 at 906.973 um, 227.205 um, is a line end between two tracks of
the other net at the same distance from both; the step had patched the pair on the other track.
Commit cbce5b1 takes the pair whose gap is the marker's box: on the seventh top's first round it
changed the pair of five markers, among them the two that both rounds had left, and it has not
been run through a check yet.

ECO passes
----------

.. list-table:: The eighth top's ECO (the ECO's own timing on its extraction)
   :header-rows: 1

   * - Pass
     - setup at SS (ps)
     - hold at FF (ps)
     - hold endpoints
     - slew and cap misses
     - cells added
     - nets routed
     - router markers
   * - before
     - +12.5
     - -12.7
     - 61
     - 2
     - 
     - 
     - 
   * - 1
     - +16.9
     - +3.4
     - 0
     - 4
     - 134
     - 1,055
     - 1
   * - 2
     - +16.9
     - +4.5
     - 0
     - 4
     - 3
     - 49
     - 0

The first pass padded the key inputs' hold to 22 ps with 55 buffers on 25 endpoints. Its held
route took 1,574 s at four threads (13 minutes at ten on the seventh top).

Slew
----

Sign-off's electrical group reads 4 pins over the 320 ps limit at SS, ``wire9286/A`` at 355.2 ps
and ``wire9808/A`` at 336.3 ps the worst, all on the key broadcast's repeaters and a column
register along the spine. The two crossings over the limit before the ECO (997 ps and 605 ps) are
gone. As on the seventh top, the first pass routed these nets again next to its new cells, and
the held route took M2 for long runs, where the upper layers of the spine are full of held wires.
No change was made for it here.

Deck
----

The deck's group was started with the other two and stopped after 199 of its 931 windows, to give
the release build the cores, so it gives no verdict here. Whether the nine M7-to-M8 arrays removed
from the grid (runs/top_route_8.rst) clear V7.S.1-2-3 and V7.W.1, and whether the patches clear
M2.S.6 and M3.S.6, is left to the release build's whole run.
