Flat timing
===========

The top is timed flat with its eight slices, each with its own extracted parasitics, in
both modes. Every slice pin is held to the window of signoff/pce_slice.toml in all eight
placements, and every top port to the top's SDC. The table gives the worst slack of each
interface and the placement that has it, in ps.

.. list-table:: Worst boundary slack at SS and FF (ps, placement)
   :header-rows: 1
   :widths: 12 6 14 14 14 14 26

   * - Interface
     - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Budget
   * - key port
     - func
     - 95.8, top
     - -0.8 (fails), top
     - 259.6, top
     - 12.6, top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - func
     - 312.0, top
     - 65.3, top
     - 499.4, top
     - 29.7, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - func
     - 170.4, u_slice7
     - 69.9, u_slice2
     - 400.5, u_slice7
     - 21.6, u_slice2
     - lk_* input window -10 to 600 ps
   * - write bus
     - func
     - 340.7, u_slice5
     - 71.1, u_slice3
     - 479.6, u_slice4
     - 26.4, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - func
     - 358.8, u_slice4
     - 73.6, u_slice3
     - 489.3, u_slice4
     - 26.0, u_slice3
     - rst_n input window -10 to 600 ps; rst_n, reg_rst_n max delay 1000 ps, hold not checked
   * - scan
     - func
     - no path
     - no path
     - no path
     - no path
     - scan_* input and output delay 4000 ps max, 0 ps min
   * - slice verdicts
     - func
     - 527.2, u_slice7
     - 45.9, u_slice0
     - 597.8, u_slice7
     - 40.0, u_slice0
     - sv_* output window -20 to 700 ps
   * - verdict port
     - func
     - 259.6, top
     - 135.1, top
     - 413.4, top
     - 56.5, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - func
     - 4553.0, top
     - 109.2, top
     - 5185.8, top
     - 22.0, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)
   * - key port
     - shift
     - 9074.9, top
     - 28.4, top
     - 9258.6, top
     - 18.2, top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - shift
     - 9312.0, top
     - 65.3, top
     - 9499.4, top
     - 29.7, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - shift
     - 170.4, u_slice7
     - 69.9, u_slice2
     - 400.5, u_slice7
     - 21.6, u_slice2
     - lk_* input window -10 to 600 ps
   * - write bus
     - shift
     - 340.7, u_slice5
     - 71.1, u_slice3
     - 479.6, u_slice4
     - 26.4, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - shift
     - 358.8, u_slice4
     - 73.6, u_slice3
     - 489.3, u_slice4
     - 26.0, u_slice3
     - rst_n input window -10 to 600 ps; rst_n, reg_rst_n max delay 1000 ps, hold not checked
   * - scan
     - shift
     - 1172.4, u_slice5
     - 112.0, u_slice2
     - 1306.5, u_slice5
     - 55.9, u_slice2
     - scan_in* input window 0 to 5500 ps, scan_out* output window 0 to 5500 ps; scan_* input and output delay 4000 ps max, 0 ps min
   * - slice verdicts
     - shift
     - 527.2, u_slice7
     - 45.9, u_slice0
     - 597.8, u_slice7
     - 40.0, u_slice0
     - sv_* output window -20 to 700 ps
   * - verdict port
     - shift
     - 9280.5, top
     - 105.9, top
     - 9414.4, top
     - 50.9, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - shift
     - 4554.4, top
     - 108.2, top
     - 5190.1, top
     - 20.4, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)

The check ends with ``flat_timing FAIL (1 failures)``.
The first failures are:

- pce_top func slow: hold WNS -0.8 ps, TNS -0.8 ps, 1 endpoints

Run
---

This file is written by ``make flat-timing-record`` (flow/scripts/flat_timing_summary.py)
from the sessions in build/flat_timing, which ran on commit 8cd7f6e97ab4 of the
repository. The full table, flat_timing.rst beside the sessions, has every placement and
TT as well. The sessions read these databases:

- ``build/pce_top/6_final.v`` (SHA-256 d6443db0275d9b77)
- ``build/pce_top/6_final.spef`` (SHA-256 c6e63b5f52efd43f)
- ``build/pce_slice/6_final.v`` (SHA-256 fc44338cc44f0e68)
- ``build/pce_slice/6_final.spef`` (SHA-256 7bda600976cb9f81)

The excerpt leaves out the paths that touch no interface and the slices' internal paths,
which the summary beside the table lists. Hold is not checked on the asynchronous reset
ports, and in func the scan ports are held or false paths, so they show no path.
