Idle and full-rate power
========================

The engine's power is taken at TT from zero-delay simulations of the routed netlists in the
top's testbench, under two loads: the idle run, with no keys and no writes, and the full-rate
window of the workload. The top counts its own cells only. Each slice is counted from a run
of the slice's routed netlist that follows u_slice0 in the same bench, and that figure is
used for every placement (u_slice0 to u_slice7). All eight see the same keys, but their tables
and write traffic differ, so the other seven placements are not measured on their own.

.. list-table:: Power at TT by group
   :header-rows: 1

   * - Group (mW)
     - Top idle
     - Top full
     - Each slice idle
     - Each slice full
     - Top and 8 slices idle
     - Top and 8 slices full
   * - Clock network
     - 1.829
     - 4.523
     - 0.006
     - 5.029
     - 1.878
     - 44.751
   * - Sequential
     - 0.256
     - 3.367
     - 0.011
     - 3.426
     - 0.341
     - 30.774
   * - Combinational
     - 0.007
     - 6.972
     - 0.027
     - 2.590
     - 0.226
     - 27.692
   * - Standard cells
     - 2.093
     - 14.862
     - 0.044
     - 11.044
     - 2.446
     - 103.217
   * - SRAM, Liberty view (estimate)
     - 0.000
     - 0.000
     - 2.320
     - 50.823
     - 18.562
     - 406.580
   * - SRAM, plan's 3 mW each at full rate (estimate)
     - 0.000
     - 0.000
     - -
     - 54.000
     - -
     - 432.000
   * - SRAM, as signed off: Liberty view and power.macro_mw (estimate)
     - 0.000
     - 0.000
     - 5.560
     - 54.063
     - 44.482
     - 432.500
   * - Total with the Liberty SRAM power (estimate)
     - 2.093
     - 14.862
     - 2.364
     - 61.867
     - 21.008
     - 509.797

Idle standard-cell power is 2.37 % of full-rate standard-cell power, against a limit
of 15 %. The check ends with ``idle_power PASS``.

SRAM power
----------

The SRAM views are abstract, so every figure that contains SRAM power is an estimate. The
Liberty view charges each clk edge of a macro, and the macros are clocked in every cycle of
the full-rate window. The power plan counts 3 mW per macro at full rate, which is what the
IR analysis uses. The sign-off adds power.macro_mw of signoff/pce_slice.toml to the Liberty
figure of every macro, in the idle run as well.
On this workload the Liberty view gives 2.82 to 2.83 mW per macro at full rate, so
the signed-off figure of 3.00 to 3.01 mW per macro is within the plan's 3 mW.

.. list-table:: SRAM power per macro (mW)
   :header-rows: 1

   * - Macro
     - Per slice
     - Liberty, full rate
     - Liberty, idle
     - Added by the sign-off
     - Plan, full rate
   * - fakeram7_256x32
     - 2
     - 2.819
     - 0.129
     - 0.18
     - 3
   * - fakeram7_64x256
     - 13
     - 2.825
     - 0.129
     - 0.18
     - 3
   * - fakeram_256x64
     - 3
     - 2.819
     - 0.129
     - 0.18
     - 3

Run
---

This file is written by ``make idle-power-record`` (flow/scripts/idle_power.py) on
commit 1aec8c33ff2a of the repository, from these runs of ``signoff run --only power``:

- pce_slice idle: ``build/idle_power/slice_idle``, test=idle from 16173 to 36173 ns
- pce_slice full: ``build/idle_power/slice_full``, test=workload from 41152 to 61182 ns
- pce_top idle: ``build/idle_power/top_idle``, test=idle from 16173 to 36173 ns
- pce_top full: ``build/idle_power/top_full``, test=workload from 41152 to 61182 ns

The runs' stamps name these databases:

- ``build/pce_slice/6_final.odb`` (SHA-256 7375272aaa6f3c5f)
- ``build/pce_top/6_final.odb`` (SHA-256 7438c1c8ecf6492e)
- ``build/pce_slice/pce_slice_typical.lib`` (SHA-256 9113c0cf1357b94b)

Glitch power is left out, since the activity comes from a simulation without cell delays.
The top's run counts each slice at the power of the slice's sign-off report, which is a
full-rate figure, and that part of the top's run is not used here.
