Runs
====

Each row is one run of the flow that decided something. Timing is at SS (5% OCV, 30 ps setup
uncertainty, the SRAMs derated by 10%); hold is at FF. Up to placement the parasitics are
estimated and the clocks ideal, and hold is before any repair; from the clock tree on the clocks are
propagated, and the final row uses extracted parasitics. Overflow is from a global route of the
slice. Area is
the standard-cell and macro area over the core. The record beside each row gives cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 3ff99dc
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 16,388 cells (8 entries)
     - entries_per_set.rst
   * - place-1
     - 3ff99dc
     - slice
     - placement
     - -34.1
     - -142.0
     - -12.0
     - 0
     - not run
     - 24,542
     - slice_place.rst
   * - place-2
     - b7882e0
     - slice
     - placement
     - -12.1
     - -25.3
     - -12.0
     - 0
     - not run
     - 26,251
     - slice_place.rst
   * - place-3
     - 49cf773
     - slice
     - placement
     - +0.6
     - 0.0
     - -11.9
     - 0
     - not run
     - 26,253
     - slice_place.rst
   * - top-place-1
     - b7882e0
     - top
     - placement
     - -336
     - -4,920
     - -8.3
     - not run
     - not run
     - 399,132
     - top_place.rst
   * - top-place-2
     - 49cf773
     - top
     - placement
     - +1.1
     - 0.0
     - -10.8
     - not run
     - not run
     - 399,132
     - top_place.rst
   * - cts-3
     - afd1a96
     - slice
     - clock tree
     - +1.0
     - 0.0
     - +6.5
     -
     -
     - not read
     - slice_first_route.rst
   * - route-1
     - afd1a96
     - slice
     - final (GDS)
     - +8.8
     - 0.0
     - -11.2
     - 0
     - 27
     - 26,909
     - slice_first_route.rst
   * - route-2
     - a3633ec
     - slice
     - detailed route (abandoned)
     - -11.7
     -
     - -6.6
     - 0
     - 11
     - not read
     - slice_route_2.rst
   * - route-3
     - 72c9fff
     - slice
     - final (GDS)
     - +6.2
     - 0.0
     - -6.7
     - 0
     - 1
     - 26,620
     - slice_route_2.rst
   * - top-place-3
     - 72c9fff
     - top
     - placement
     - -696.8
     - -28,681
     - -4.4
     - not run
     - not run
     - 399,403
     - top_route_1.rst
   * - top-route-1
     - 5e36173
     - top
     - final (GDS)
     - -618.0
     - -27,249
     - -13.1
     - 0
     - 0
     - 400,008
     - top_route_1.rst
   * - top-route-2
     - 238d0bd
     - top
     - final (GDS)
     - -86.0
     - -850.3
     - -18.6
     - 0
     - 2
     - 400,871
     - top_route_2.rst
   * - top-trial-3
     - 07cf77c
     - top
     - global route
     - -109.3
     - -2,572.3
     - -1.9
     - 0
     - not run
     - 400,280
     - top_trial_3.rst
   * - slice-route-4
     - 7a6f5b2
     - slice
     - final (GDS)
     - +14.5
     - 0.0
     - +1.9
     - 0
     - 0
     - 26,643
     - slice_route_4.rst
   * - slice-route-5
     - a0c8062
     - slice
     - final (GDS)
     - +14.2
     - 0.0
     - +0.8
     - 0
     - 0
     - 26,642
     - slice_route_5.rst
   * - top-route-3
     - 5a0c067
     - top
     - final (GDS), no ECO repair
     - -73.0
     - -1,053.2
     - -10.3
     - 0
     - 2
     - 400,280
     - top_route_3.rst
   * - top-route-4
     - a0c8062
     - top
     - global route (detailed route stopped)
     - -95.7
     - -4,013.5
     - -6.0
     - 0
     - not run
     - 400,432
     - top_route_4.rst
   * - top-route-5
     - 31f1b3d
     - top
     - final (GDS), no ECO repair (the ECO's router stopped)
     - +20.0
     - 0
     - -6.2
     - 0
     - 3
     - 400,622
     - top_route_5.rst
   * - top-route-6
     - e45abbe
     - top
     - detailed route, extracted (ECO stopped: 2,833 markers)
     - +8.9
     - 0.0
     - -7.0
     - 0
     - 0
     - not read
     - top_route_6.rst
   * - top-route-7
     - 162816e
     - top
     - detailed route, extracted (no ECO repair)
     - +12.5
     - 0.0
     - -6.4
     - 0
     - 3
     - not read
     - top_route_7.rst
   * - top-eco-7
     - e3a1807
     - top
     - seventh route, ECO with held wires (2 passes), extracted, sign-off
     - +17.8
     - 0.0
     - +4.2
     - 0
     - 152 (corner spacing)
     - not read
     - top_eco_7.rst
   * - top-route-8
     - 2214ea4
     - top
     - detailed route after the grid fix; ECO with the routed-area check stopped (DRT-0626)
     - -24.8 (global route)
     - -55.5 (global route)
     - +7.6 (global route)
     - 0
     - 3
     - not read
     - top_route_8.rst
   * - top-eco-8
     - b3497ee
     - top
     - eighth route, ECO with held wires (2 passes) and line-end patches, by hand at four threads; sign-off's routing and electrical groups
     - +16.9 (ECO's own)
     - 0.0
     - +4.5 (ECO's own)
     - 0
     - 1 (corner spacing, M2)
     - not read
     - top_eco_8.rst
   * - release-1.0
     - 8cd7f6e
     - both
     - empty build/, both levels to GDS, whole sign-off of each level, own checks
     - +16.9
     - 0.0
     - +4.5
     - 0
     - 0
     - not read
     - release_1_0.rst
   * - top-eco-9
     - 7401d54
     - both
     - empty build/ on a new machine: slice to GDS with whole sign-off and ``--release`` (both SIGNOFF PASS); top's route as release 1.0, ECO with slew repeaters, a third pass and 30 ps key padding; sign-off's timing, electrical and routing groups
     - +0.1
     - 0.0
     - +4.2
     - 0
     - 2 shorts, 4 end-of-line (M3)
     - not read
     - top_eco_9.rst
   * - top-eco-10
     - 27f5967
     - top
     - top-eco-9's route and first pass, two ECO passes at 30 ps key padding without repeaters; sign-off's timing, electrical and routing groups, flat timing
     - +14.8
     - 0.0
     - +4.2
     - 0
     - 1 end-of-line pair (M3, 4 markers)
     - not read
     - top_eco_9.rst
   * - slice-rebuild-3
     - 0366d13
     - slice
     - empty build/ on a third machine: slice to GDS, whole sign-off SIGNOFF PASS with release 1.0's figures; electrical items listed
     - +21.9
     - 0.0
     - +0.8
     - 0
     - 0
     - not read
     - release_1_0.rst
   * - top-eco-11
     - 6d4293d
     - top
     - slice-rebuild-3's build: top route as release 1.0 (18,302 s here), ECO at 30 ps key padding with line-end reroute and LVT swaps; no final stage or sign-off
     - +14.8
     - 0.0
     - +4.2
     - 0
     - 1 end-of-line pair (M3, 4 markers) and 5 single-net markers (M5), router's checker
     - not read
     - top_eco_11.rst
   * - top-eco-12
     - dc22f07
     - both
     - empty build/ on a new machine: slice to GDS with whole sign-off (SIGNOFF PASS, release 1.0's figures); top route as before (11,378 s), ECO whose corner step takes back the patch that made the M3 end-of-line pair, final stage; whole sign-off SIGNOFF OPEN (28 passed; open: ir, electrical), flat timing
     - +14.8
     - 0.0
     - +4.2
     - 0
     - routing and drc pass (router's checker: 5 single-net markers on M5, not reported by sign-off)
     - not read
     - top_eco_12.rst
   * - top-eco-13
     - e463b42
     - top
     - top-eco-12's passes' database; ECO slew step routes the three nets near the slew limit again from M4 up (two kept), corner rounds, final stage; whole sign-off SIGNOFF OPEN (29 passed; open: ir) once the slew pending row, with nothing under it, was removed (slew worst 317.9 ps at SS), flat timing
     - +14.2
     - 0.0
     - +4.2
     - 0
     - routing and drc pass (router's checker: 5 single-net markers on M5, not reported by sign-off)
     - not read
     - top_eco_13.rst
