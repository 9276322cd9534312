name,figure,value
mld_slice,bench_latency_l1_cycles,7
mld_slice,bench_latency_l2_cycles,5
mld_slice,bench_latency_l3_cycles,5
mld_slice,bench_throughput_pct,100
mld_slice,bench_workload_end_ns,4955.87
mld_slice,cell_area_um2,5535.19
mld_slice,core_area_um2,20306.6
mld_slice,die_area_um2,20944.3
mld_slice,excepted_endpoints,368
mld_slice,exceptions,14
mld_slice,hold_slack_ns,0.013864
mld_slice,max_delays_ns,10.909
mld_slice,period_ns,0.909
mld_slice,power_mw,43.038
mld_slice,setup_slack_ns,0.039674
mld_slice,synth_cells,31531
mld_slice,timed_endpoints,28753
mld_slice,wire_length_um,189740
mld_slice_eco,bench_latency_l1_cycles,7
mld_slice_eco,bench_latency_l2_cycles,5
mld_slice_eco,bench_latency_l3_cycles,5
mld_slice_eco,bench_throughput_pct,100
mld_slice_eco,bench_workload_end_ns,4955.87
mld_slice_eco,cell_area_um2,5541.54
mld_slice_eco,core_area_um2,20306.6
mld_slice_eco,die_area_um2,20944.3
mld_slice_eco,excepted_endpoints,370
mld_slice_eco,exceptions,14
mld_slice_eco,hold_slack_ns,0.012523
mld_slice_eco,max_delays_ns,10.909
mld_slice_eco,period_ns,0.909
mld_slice_eco,power_mw,47.5682
mld_slice_eco,setup_slack_ns,0.041547
mld_slice_eco,synth_cells,32051
mld_slice_eco,timed_endpoints,28753
mld_slice_eco,wire_length_um,188054
mld_slice_eco22,bench_latency_l1_cycles,7
mld_slice_eco22,bench_latency_l2_cycles,5
mld_slice_eco22,bench_latency_l3_cycles,5
mld_slice_eco22,bench_throughput_pct,100
mld_slice_eco22,bench_workload_end_ns,4955.87
mld_slice_eco22,cell_area_um2,5541.54
mld_slice_eco22,core_area_um2,20306.6
mld_slice_eco22,die_area_um2,20944.3
mld_slice_eco22,excepted_endpoints,370
mld_slice_eco22,exceptions,14
mld_slice_eco22,hold_slack_ns,0.012523
mld_slice_eco22,max_delays_ns,10.909
mld_slice_eco22,period_ns,0.909
mld_slice_eco22,power_mw,47.5685
mld_slice_eco22,setup_slack_ns,0.041547
mld_slice_eco22,synth_cells,31435
mld_slice_eco22,timed_endpoints,28753
mld_slice_eco22,wire_length_um,188168
