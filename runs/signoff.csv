name,figure,value
mld_slice,bench_latency_l1_cycles,7
mld_slice,bench_latency_l2_cycles,5
mld_slice,bench_latency_l3_cycles,5
mld_slice,bench_throughput_pct,100
mld_slice,bench_workload_end_ns,4955.87
mld_slice,cell_area_um2,4003.06
mld_slice,core_area_um2,20306.6
mld_slice,die_area_um2,20944.3
mld_slice,excepted_endpoints,368
mld_slice,exceptions,14
mld_slice,hold_slack_ns,0.009831
mld_slice,max_delays_ns,10.909
mld_slice,period_ns,0.909
mld_slice,power_mw,39.5929
mld_slice,setup_slack_ns,0.124337
mld_slice,synth_cells,23004
mld_slice,timed_endpoints,21205
mld_slice,wire_length_um,145663
mld_slice_1250,bench_latency_l1_cycles,7
mld_slice_1250,bench_latency_l2_cycles,5
mld_slice_1250,bench_latency_l3_cycles,5
mld_slice_1250,bench_throughput_pct,100
mld_slice_1250,bench_workload_end_ns,4404
mld_slice_1250,cell_area_um2,4003.06
mld_slice_1250,core_area_um2,20306.6
mld_slice_1250,die_area_um2,20944.3
mld_slice_1250,excepted_endpoints,368
mld_slice_1250,exceptions,14
mld_slice_1250,hold_slack_ns,0.009831
mld_slice_1250,max_delays_ns,10.8
mld_slice_1250,period_ns,0.8
mld_slice_1250,power_mw,46.3326
mld_slice_1250,setup_slack_ns,0.015337
mld_slice_1250,synth_cells,23004
mld_slice_1250,timed_endpoints,21205
mld_slice_1250,wire_length_um,145663
mld_slice_compact,bench_latency_l1_cycles,7
mld_slice_compact,bench_latency_l2_cycles,5
mld_slice_compact,bench_latency_l3_cycles,5
mld_slice_compact,bench_throughput_pct,100
mld_slice_compact,bench_workload_end_ns,4955.87
mld_slice_compact,cell_area_um2,4030.47
mld_slice_compact,core_area_um2,16621.7
mld_slice_compact,die_area_um2,17199.3
mld_slice_compact,excepted_endpoints,368
mld_slice_compact,exceptions,14
mld_slice_compact,hold_slack_ns,0.009891
mld_slice_compact,max_delays_ns,10.909
mld_slice_compact,period_ns,0.909
mld_slice_compact,power_mw,39.8232
mld_slice_compact,setup_slack_ns,0.123049
mld_slice_compact,synth_cells,23004
mld_slice_compact,timed_endpoints,21205
mld_slice_compact,wire_length_um,148509
mld_slice_compact_1250,bench_latency_l1_cycles,7
mld_slice_compact_1250,bench_latency_l2_cycles,5
mld_slice_compact_1250,bench_latency_l3_cycles,5
mld_slice_compact_1250,bench_throughput_pct,100
mld_slice_compact_1250,bench_workload_end_ns,4404
mld_slice_compact_1250,cell_area_um2,4030.47
mld_slice_compact_1250,core_area_um2,16621.7
mld_slice_compact_1250,die_area_um2,17199.3
mld_slice_compact_1250,excepted_endpoints,368
mld_slice_compact_1250,exceptions,14
mld_slice_compact_1250,hold_slack_ns,0.009891
mld_slice_compact_1250,max_delays_ns,10.8
mld_slice_compact_1250,period_ns,0.8
mld_slice_compact_1250,power_mw,46.6606
mld_slice_compact_1250,setup_slack_ns,0.014049
mld_slice_compact_1250,synth_cells,23004
mld_slice_compact_1250,timed_endpoints,21205
mld_slice_compact_1250,wire_length_um,148509
