Top: eighth route, grid fix and the check of the held route
===========================================================

The eighth top was built by make from the seventh top's floorplan with two changes (commits
db9e301 and 2214ea4), and its ECO was run with a check of the held route that is not yet on the
main line. No final database, no sign-off run and no own check come from it.

Grid
----

On the seventh top the deck found V7.S.1-2-3 (14) and V7.W.1 (8) at 842.7 um, 254.1 um. There a
spine M5 strap of VDD ends under the M8 strap that runs along a north slice's lower edge, and a
slice M7 strap of VDD starts on the same M8 strap, so pdngen put the core grid's M5-to-M8 stack
(``via7_8_120_184_2_1_114_114``) and the slices' M7-to-M8 array (``via7_8_288_1600_21_4_78_78``)
on one crossing. flow/scripts/pdn_top.tcl now removes the smaller array of any two M7-to-M8 arrays
of one net that lie within the V7 spacing, and stops if a pair is left. On the eighth top it removed
nine stacks on VDD, all at y = 254.06 um, and none on VSS. The same check, run on the seventh top's
grid, reports the nine pairs (``pdn: VDD has 9 pairs of M7-to-M8 arrays within the cut spacing``).
The stack's M7 pad lies on the slice's M7 strap, which its own array joins to M8. The deck has not
been run on the new grid.

Route
-----

The detailed route now stops at the level's top layer (M7 on the top). The route stage took
7,241 s at ten threads. Global route read the same figures as the seventh top's (setup -24.8 ps
at SS, hold +7.6 ps at FF), and the detailed route ended with 3 Lef58EolKeepOut markers, as
before. Whether a net reached M8 was not looked at, since the ECO did not finish.

The held route's corner spacing
-------------------------------

The router's checker (``drt::check_drc``) on the seventh top's ECO database, across the spine,
found 154 Corner Spacing markers on a 2 um gcell grid (393 markers of five kinds on the route's
0.57 um grid), close to sign-off's 152. The router checks corner spacing from the corners of the
net it routes, so a held net's corner facing a new wire is not seen while the router works. Two
ways to route the marker nets again were tried:

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Nets routed
     - Markers after
     - Result
   * - marker nets cleared and routed again, all others held
     - seventh top's ECO, on a copy, 4 threads
     - 256
     - 146 (141 between a routed and a held net)
     - no convergence; round 2 stopped by hand
   * - marker nets kept with their wires and not held
     - same copy
     - 256
     -
     - detailed route stopped at once with ``DRT-0626 Guide loading failed``: the free nets got no guide
   * - eighth top's ECO by make, first round with every changed net routed
     - eighth route
     - 1,055 (16,688 held)
     - 144 on 233 nets
     - round 2 (the free nets) stopped with the same DRT-0626

The work is on the branch ``eco-routed-check`` and not on the main line, whose ECO is unchanged
since e3a1807. The next step is to give the free nets guides (for instance from the global route
of their own wires) or to route the marker nets in a window in which every net is a routed net.
