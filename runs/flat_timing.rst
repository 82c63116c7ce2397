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
     - 99.2, top
     - -1.5 (fails), top
     - 261.6, top
     - 10.5, top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - func
     - 302.7, top
     - 66.1, top
     - 491.0, top
     - 30.1, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - func
     - 166.9, u_slice7
     - 73.5, u_slice2
     - 398.0, u_slice7
     - 24.3, u_slice2
     - lk_* input window -10 to 600 ps
   * - write bus
     - func
     - 341.4, u_slice2
     - 73.2, u_slice3
     - 479.9, u_slice4
     - 27.9, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - func
     - 359.3, u_slice4
     - 77.0, u_slice3
     - 489.8, u_slice4
     - 28.4, u_slice3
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
     - 530.6, u_slice7
     - 46.0, u_slice0
     - 600.2, u_slice7
     - 40.3, u_slice0
     - sv_* output window -20 to 700 ps
   * - verdict port
     - func
     - 255.6, top
     - 136.7, top
     - 410.8, top
     - 58.5, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - func
     - 4554.2, top
     - 109.2, top
     - 5187.4, top
     - 22.0, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)
   * - key port
     - shift
     - 9075.1, top
     - 26.8, top
     - 9259.8, top
     - 16.7, top
     - key_* input delay 400 ps max, 0 ps min
   * - key broadcast
     - shift
     - 9302.7, top
     - 66.1, top
     - 9491.0, top
     - 30.1, top
     - one clk cycle, broadcast to column registers
   * - slice inputs
     - shift
     - 166.9, u_slice7
     - 73.5, u_slice2
     - 398.0, u_slice7
     - 24.3, u_slice2
     - lk_* input window -10 to 600 ps
   * - write bus
     - shift
     - 341.4, u_slice2
     - 73.2, u_slice3
     - 479.9, u_slice4
     - 27.9, u_slice3
     - wr_* input window -10 to 600 ps
   * - reset
     - shift
     - 359.3, u_slice4
     - 77.0, u_slice3
     - 489.8, u_slice4
     - 28.4, u_slice3
     - rst_n input window -10 to 600 ps; rst_n, reg_rst_n max delay 1000 ps, hold not checked
   * - scan
     - shift
     - 1171.5, u_slice5
     - 114.8, u_slice2
     - 1306.8, u_slice5
     - 58.8, u_slice2
     - scan_in* input window 0 to 5500 ps, scan_out* output window 0 to 5500 ps; scan_* input and output delay 4000 ps max, 0 ps min
   * - slice verdicts
     - shift
     - 530.6, u_slice7
     - 46.0, u_slice0
     - 600.2, u_slice7
     - 40.3, u_slice0
     - sv_* output window -20 to 700 ps
   * - verdict port
     - shift
     - 9279.7, top
     - 108.4, top
     - 9412.6, top
     - 52.3, top
     - verdict_* output delay 450 ps max, 0 ps min
   * - register port
     - shift
     - 4555.5, top
     - 108.2, top
     - 5191.6, top
     - 20.4, top
     - reg_* input and output delay 4000 ps max, 0 ps min (reg_clk)

The check ends with ``flat_timing FAIL (1 failures)``.
The first failures are:

- pce_top func slow: hold WNS -1.5 ps, TNS -1.6 ps, 2 endpoints

Run
---

This file is written by ``make flat-timing-record`` (flow/scripts/flat_timing_summary.py)
from the sessions in build/flat_timing, which ran on commit e3a18078f246 with uncommitted changes of the
repository. The full table, flat_timing.rst beside the sessions, has every placement and
TT as well. The sessions read these databases:

- ``build/pce_top/6_final.v`` (SHA-256 8bb8797da3e1e409)
- ``build/pce_top/6_final.spef`` (SHA-256 b1c66dcbf63e754b)
- ``build/pce_slice/6_final.v`` (SHA-256 fc44338cc44f0e68)
- ``build/pce_slice/6_final.spef`` (SHA-256 5d8335ca6721f96a)

The excerpt leaves out the paths that touch no interface and the slices' internal paths,
which the summary beside the table lists. Hold is not checked on the asynchronous reset
ports, and in func the scan ports are held or false paths, so they show no path.
