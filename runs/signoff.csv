name,figure,value
rxq,bench_cycles,11151
rxq,bench_idle_end_ns,4848
rxq,bench_idle_start_ns,368
rxq,bench_ingress_per_kcycle,1000
rxq,bench_pop_latency_max,5
rxq,bench_steady_end_ns,9664
rxq,bench_steady_start_ns,704
rxq,bench_steal_latency_max,9
rxq,cell_area_um2,2228.23
rxq,core_area_um2,85812.3
rxq,die_area_um2,91555.9
rxq,excepted_endpoints,340
rxq,exceptions,10
rxq,hold_slack_ns,0.00901
rxq,max_delays_ns,11.119
rxq,period_ns,1.119
rxq,power_mw,93.6225
rxq,setup_slack_ns,0.033575
rxq,synth_cells,8635
rxq,timed_endpoints,16134
rxq,wire_length_um,133863
rxq_alloc,bench_cycles,11151
rxq_alloc,bench_idle_end_ns,4848
rxq_alloc,bench_idle_start_ns,368
rxq_alloc,bench_ingress_per_kcycle,1000
rxq_alloc,bench_pop_latency_max,5
rxq_alloc,bench_steady_end_ns,9664
rxq_alloc,bench_steady_start_ns,704
rxq_alloc,bench_steal_latency_max,9
rxq_alloc,cell_area_um2,11615.5
rxq_alloc,core_area_um2,22941.5
rxq_alloc,die_area_um2,23323.1
rxq_alloc,excepted_endpoints,0
rxq_alloc,exceptions,2
rxq_alloc,hold_slack_ns,0.0038
rxq_alloc,period_ns,1.119
rxq_alloc,power_mw,4.41256
rxq_alloc,setup_slack_ns,0.015945
rxq_alloc,synth_cells,48316
rxq_alloc,timed_endpoints,86138
rxq_alloc,wire_length_um,474500
rxq_reduced,bench_cycles,11151
rxq_reduced,bench_idle_end_ns,4848
rxq_reduced,bench_idle_start_ns,368
rxq_reduced,bench_ingress_per_kcycle,1000
rxq_reduced,bench_pop_latency_max,5
rxq_reduced,bench_steady_end_ns,9664
rxq_reduced,bench_steady_start_ns,704
rxq_reduced,bench_steal_latency_max,9
rxq_reduced,cell_area_um2,2203.36
rxq_reduced,core_area_um2,85812.3
rxq_reduced,die_area_um2,86911.7
rxq_reduced,excepted_endpoints,340
rxq_reduced,exceptions,10
rxq_reduced,hold_slack_ns,0.008584
rxq_reduced,max_delays_ns,11.119
rxq_reduced,period_ns,1.119
rxq_reduced,power_mw,93.619
rxq_reduced,setup_slack_ns,0.063556
rxq_reduced,synth_cells,8635
rxq_reduced,timed_endpoints,16134
rxq_reduced,wire_length_um,142854
rxq_slice,bench_cycles,11151
rxq_slice,bench_idle_end_ns,4848
rxq_slice,bench_idle_start_ns,368
rxq_slice,bench_ingress_per_kcycle,1000
rxq_slice,bench_pop_latency_max,5
rxq_slice,bench_steady_end_ns,9664
rxq_slice,bench_steady_start_ns,704
rxq_slice,bench_steal_latency_max,9
rxq_slice,cell_area_um2,3437.7
rxq_slice,core_area_um2,6662.48
rxq_slice,die_area_um2,8373.35
rxq_slice,excepted_endpoints,0
rxq_slice,exceptions,2
rxq_slice,hold_slack_ns,0.000395
rxq_slice,period_ns,1.119
rxq_slice,power_mw,21.8664
rxq_slice,setup_slack_ns,0.066775
rxq_slice,synth_cells,21461
rxq_slice,timed_endpoints,17320
rxq_slice,wire_length_um,191200
