name,figure,value
pce_slice,bench_cycles,62488
pce_slice,bench_idle_end_ns,36173
pce_slice,bench_idle_start_ns,16173
pce_slice,bench_latency_cycles,29
pce_slice,bench_lookups_per_cycle,1
pce_slice,bench_workload_end_ns,61182
pce_slice,bench_workload_start_ns,41152
pce_slice,cell_area_um2,3434.09
pce_slice,core_area_um2,49442.5
pce_slice,die_area_um2,49660.7
pce_slice,excepted_endpoints,14808
pce_slice,exceptions,4
pce_slice,hold_slack_ns,0.000763
pce_slice,multicycles,4
pce_slice,period_ns,1
pce_slice,power_mw,65.1069
pce_slice,setup_slack_ns,0.02189
pce_slice,synth_cells,15658
pce_slice,timed_endpoints,22566
pce_slice,wire_length_um,373064
pce_top,bench_cycles,62488
pce_top,bench_idle_end_ns,36173
pce_top,bench_idle_start_ns,16173
pce_top,bench_latency_cycles,29
pce_top,bench_lookups_per_cycle,1
pce_top,bench_workload_end_ns,61182
pce_top,bench_workload_start_ns,41152
pce_top,cell_area_um2,3283.46
pce_top,core_area_um2,452926
pce_top,die_area_um2,463064
pce_top,excepted_endpoints,1202
pce_top,exceptions,10
pce_top,hold_slack_ns,0.00452
pce_top,max_delays_ns,1
pce_top,period_ns,1
pce_top,power_mw,535.717
pce_top,setup_slack_ns,0.016891
pce_top,synth_cells,8650
pce_top,timed_endpoints,20774
pce_top,wire_length_um,635454
