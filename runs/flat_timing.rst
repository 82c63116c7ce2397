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
     - 96.5, top
     - -13.4 (fails), top
     - 262.3, top
     - -1.4 (fails), top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - func
     - 350.7, top
     - 74.7, top
     - 539.9, top
     - 35.2, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - func
     - 178.0, u_slice7
     - 47.4, u_slice3
     - 405.0, u_slice7
     - 11.5, u_slice0
     - lk_* input window -10 to 600 ps
   * - write bus
     - func
     - 358.9, u_slice2
     - 54.4, u_slice3
     - 491.3, u_slice4
     - 15.8, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - func
     - 381.9, u_slice4
     - 51.1, u_slice3
     - 504.3, u_slice4
     - 14.2, u_slice3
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
     - 519.2, u_slice0
     - 59.7, u_slice6
     - 593.8, u_slice0
     - 49.1, u_slice6
     - sv_* output window -20 to 700 ps
   * - verdict port
     - func
     - 267.1, top
     - 124.6, top
     - 418.6, top
     - 50.4, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - func
     - 4212.8, top
     - 111.2, top
     - 4872.0, top
     - 23.4, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)
   * - key port
     - shift
     - 9087.7, top
     - 0.3, top
     - 9270.0, top
     - -4.4 (fails), top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - shift
     - 9350.7, top
     - 74.7, top
     - 9539.9, top
     - 35.2, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - shift
     - 178.0, u_slice7
     - 47.4, u_slice3
     - 405.0, u_slice7
     - 11.5, u_slice0
     - lk_* input window -10 to 600 ps
   * - write bus
     - shift
     - 358.9, u_slice2
     - 54.4, u_slice3
     - 491.3, u_slice4
     - 15.8, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - shift
     - 381.9, u_slice4
     - 51.1, u_slice3
     - 504.3, u_slice4
     - 14.2, u_slice3
     - rst_n input window -10 to 600 ps; rst_n, reg_rst_n max delay 1000 ps, hold not checked
   * - scan
     - shift
     - 1191.3, u_slice5
     - 97.0, u_slice2
     - 1319.5, u_slice5
     - 47.1, u_slice2
     - scan_in* input window 0 to 5500 ps, scan_out* output window 0 to 5500 ps; scan_* input and output delay 4000 ps max, 0 ps min
   * - slice verdicts
     - shift
     - 519.2, u_slice0
     - 59.7, u_slice6
     - 593.8, u_slice0
     - 49.1, u_slice6
     - sv_* output window -20 to 700 ps
   * - verdict port
     - shift
     - 9276.0, top
     - 110.9, top
     - 9410.9, top
     - 53.5, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - shift
     - 4213.5, top
     - 110.6, top
     - 4875.6, top
     - 22.3, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)

The check ends with ``flat_timing FAIL (5 failures)``.
The first failures are:

- pce_top func slow: hold WNS -13.4 ps, TNS -70.1 ps, 9 endpoints
- pce_top func fast: hold WNS -1.4 ps, TNS -1.4 ps, 1 endpoints
- pce_top func typical: hold WNS -6.0 ps, TNS -14.6 ps, 6 endpoints
- pce_top shift fast: hold WNS -4.4 ps, TNS -7.3 ps, 3 endpoints
- pce_top shift typical: hold WNS -0.7 ps, TNS -0.7 ps, 1 endpoints

Run
---

This file is written by ``make flat-timing-record`` (flow/scripts/flat_timing_summary.py)
from the sessions in build/flat_timing, which ran on commit 162816ed19d4 of the
repository. The full table, flat_timing.rst beside the sessions, has every placement and
TT as well. The sessions read these databases:

- ``build/pce_top/6_final.v`` (SHA-256 cf4d1ba0012d9346)
- ``build/pce_top/6_final.spef`` (SHA-256 3013ec1c3e21609c)
- ``build/pce_slice/6_final.v`` (SHA-256 fc44338cc44f0e68)
- ``build/pce_slice/6_final.spef`` (SHA-256 5d8335ca6721f96a)

The excerpt leaves out the paths that touch no interface and the slices' internal paths,
which the summary beside the table lists. Hold is not checked on the asynchronous reset
ports, and in func the scan ports are held or false paths, so they show no path.
