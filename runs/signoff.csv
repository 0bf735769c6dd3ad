name,figure,value
trunkfish_rtr,bench_aged_wait_cycles,12
trunkfish_rtr,bench_plain_output_wait_cycles,400
trunkfish_rtr,bench_port_gbps_min,281.63
trunkfish_rtr,bench_straight_latency_cycles,4
trunkfish_rtr,bench_turn_latency_cycles,5
trunkfish_rtr,bench_workload_end_ns,1678.5
trunkfish_rtr,bench_workload_start_ns,324.1
trunkfish_rtr,cell_area_um2,10707.4
trunkfish_rtr,core_area_um2,31785.6
trunkfish_rtr,die_area_um2,33448.9
trunkfish_rtr,excepted_endpoints,2666
trunkfish_rtr,exceptions,9
trunkfish_rtr,hold_slack_ns,0.008463
trunkfish_rtr,max_delays_ns,10.909
trunkfish_rtr,period_ns,0.909
trunkfish_rtr,power_mw,153.006
trunkfish_rtr,setup_slack_ns,0.036766
trunkfish_rtr,synth_cells,49585
trunkfish_rtr,timed_endpoints,88690
trunkfish_rtr,wire_length_um,846852
trunkfish_rtr_eco1,bench_aged_wait_cycles,12
trunkfish_rtr_eco1,bench_plain_output_wait_cycles,400
trunkfish_rtr_eco1,bench_port_gbps_min,281.63
trunkfish_rtr_eco1,bench_straight_latency_cycles,4
trunkfish_rtr_eco1,bench_turn_latency_cycles,5
trunkfish_rtr_eco1,bench_workload_end_ns,1678.5
trunkfish_rtr_eco1,bench_workload_start_ns,324.1
trunkfish_rtr_eco1,cell_area_um2,10827.5
trunkfish_rtr_eco1,core_area_um2,31785.6
trunkfish_rtr_eco1,die_area_um2,33448.9
trunkfish_rtr_eco1,excepted_endpoints,2344
trunkfish_rtr_eco1,exceptions,10
trunkfish_rtr_eco1,hold_slack_ns,0.008754
trunkfish_rtr_eco1,max_delays_ns,10.909
trunkfish_rtr_eco1,period_ns,0.909
trunkfish_rtr_eco1,power_mw,152.382
trunkfish_rtr_eco1,setup_slack_ns,0.033888
trunkfish_rtr_eco1,synth_cells,49370
trunkfish_rtr_eco1,timed_endpoints,72318
trunkfish_rtr_eco1,wire_length_um,843589
trunkfish_rtr_eco2,bench_aged_wait_cycles,12
trunkfish_rtr_eco2,bench_plain_output_wait_cycles,400
trunkfish_rtr_eco2,bench_port_gbps_min,281.63
trunkfish_rtr_eco2,bench_straight_latency_cycles,4
trunkfish_rtr_eco2,bench_turn_latency_cycles,5
trunkfish_rtr_eco2,bench_workload_end_ns,1678.5
trunkfish_rtr_eco2,bench_workload_start_ns,324.1
trunkfish_rtr_eco2,cell_area_um2,10828
trunkfish_rtr_eco2,core_area_um2,31785.6
trunkfish_rtr_eco2,die_area_um2,33448.9
trunkfish_rtr_eco2,excepted_endpoints,2344
trunkfish_rtr_eco2,exceptions,10
trunkfish_rtr_eco2,hold_slack_ns,0.008754
trunkfish_rtr_eco2,max_delays_ns,10.909
trunkfish_rtr_eco2,period_ns,0.909
trunkfish_rtr_eco2,power_mw,152.383
trunkfish_rtr_eco2,setup_slack_ns,0.033888
trunkfish_rtr_eco2,synth_cells,49294
trunkfish_rtr_eco2,timed_endpoints,72322
trunkfish_rtr_eco2,wire_length_um,843607
