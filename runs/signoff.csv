name,figure,value
ntb_cluster,bench_cycles,4527
ntb_cluster,bench_hit_latency_cycles,9
ntb_cluster,bench_miss_latency_cycles,17
ntb_cluster,bench_sustained_beats_per_cycle,1
ntb_cluster,bench_traffic_end_ns,3960.5
ntb_cluster,bench_traffic_start_ns,1313.3
ntb_cluster,cell_area_um2,2030.66
ntb_cluster,core_area_um2,101972
ntb_cluster,die_area_um2,101972
ntb_cluster,excepted_endpoints,1262
ntb_cluster,exceptions,17
ntb_cluster,hold_slack_ns,0.009985
ntb_cluster,max_delays_ns,10.8888
ntb_cluster,period_ns,0.8888
ntb_cluster,power_mw,162.928
ntb_cluster,setup_slack_ns,0.032073
ntb_cluster,synth_cells,4732
ntb_cluster,timed_endpoints,13900
ntb_cluster,wire_length_um,551769
ntb_cluster_1200,bench_cycles,4628
ntb_cluster_1200,bench_hit_latency_cycles,9
ntb_cluster_1200,bench_miss_latency_cycles,17
ntb_cluster_1200,bench_sustained_beats_per_cycle,1
ntb_cluster_1200,bench_traffic_end_ns,3798.9
ntb_cluster_1200,bench_traffic_start_ns,1313.3
ntb_cluster_1200,cell_area_um2,1863.89
ntb_cluster_1200,core_area_um2,101972
ntb_cluster_1200,die_area_um2,101972
ntb_cluster_1200,excepted_endpoints,1262
ntb_cluster_1200,exceptions,17
ntb_cluster_1200,hold_slack_ns,0.009756
ntb_cluster_1200,max_delays_ns,10.8333
ntb_cluster_1200,period_ns,0.8333
ntb_cluster_1200,power_mw,167.949
ntb_cluster_1200,setup_slack_ns,0.015508
ntb_cluster_1200,synth_cells,4767
ntb_cluster_1200,timed_endpoints,13900
ntb_cluster_1200,wire_length_um,497751
ntb_cluster_ido,bench_cycles,6414
ntb_cluster_ido,bench_hit_latency_cycles,9
ntb_cluster_ido,bench_ido_bypasses,60
ntb_cluster_ido,bench_miss_latency_cycles,17
ntb_cluster_ido,bench_sustained_beats_per_cycle,1
ntb_cluster_ido,bench_traffic_end_ns,3962.3
ntb_cluster_ido,bench_traffic_start_ns,1313.3
ntb_cluster_ido,cell_area_um2,1648.06
ntb_cluster_ido,core_area_um2,101972
ntb_cluster_ido,die_area_um2,101972
ntb_cluster_ido,excepted_endpoints,1262
ntb_cluster_ido,exceptions,17
ntb_cluster_ido,hold_slack_ns,0.012118
ntb_cluster_ido,max_delays_ns,10.8888
ntb_cluster_ido,period_ns,0.8888
ntb_cluster_ido,power_mw,228.82
ntb_cluster_ido,setup_slack_ns,0.075027
ntb_cluster_ido,synth_cells,4741
ntb_cluster_ido,timed_endpoints,13880
ntb_cluster_ido,wire_length_um,360362
ntb_port,bench_cycles,4527
ntb_port,bench_hit_latency_cycles,9
ntb_port,bench_miss_latency_cycles,17
ntb_port,bench_sustained_beats_per_cycle,1
ntb_port,bench_traffic_end_ns,3960.5
ntb_port,bench_traffic_start_ns,1313.3
ntb_port,cell_area_um2,4911.71
ntb_port,core_area_um2,16383.4
ntb_port,die_area_um2,16383.4
ntb_port,excepted_endpoints,0
ntb_port,exceptions,3
ntb_port,hold_slack_ns,0.011817
ntb_port,period_ns,0.8888
ntb_port,power_mw,32.8009
ntb_port,setup_slack_ns,0.030733
ntb_port,synth_cells,24280
ntb_port,timed_endpoints,32450
ntb_port,wire_length_um,288137
ntb_port_1200,bench_cycles,4628
ntb_port_1200,bench_hit_latency_cycles,9
ntb_port_1200,bench_miss_latency_cycles,17
ntb_port_1200,bench_sustained_beats_per_cycle,1
ntb_port_1200,bench_traffic_end_ns,3798.9
ntb_port_1200,bench_traffic_start_ns,1313.3
ntb_port_1200,cell_area_um2,4930.12
ntb_port_1200,core_area_um2,16383.4
ntb_port_1200,die_area_um2,16383.4
ntb_port_1200,excepted_endpoints,0
ntb_port_1200,exceptions,3
ntb_port_1200,hold_slack_ns,0.01199
ntb_port_1200,period_ns,0.8333
ntb_port_1200,power_mw,34.0845
ntb_port_1200,setup_slack_ns,0.017895
ntb_port_1200,synth_cells,24376
ntb_port_1200,timed_endpoints,32450
ntb_port_1200,wire_length_um,289789
ntb_port_ido,bench_cycles,6414
ntb_port_ido,bench_hit_latency_cycles,9
ntb_port_ido,bench_ido_bypasses,60
ntb_port_ido,bench_miss_latency_cycles,17
ntb_port_ido,bench_sustained_beats_per_cycle,1
ntb_port_ido,bench_traffic_end_ns,3962.3
ntb_port_ido,bench_traffic_start_ns,1313.3
ntb_port_ido,cell_area_um2,4935.02
ntb_port_ido,core_area_um2,16383.4
ntb_port_ido,die_area_um2,16383.4
ntb_port_ido,eco_cells,233
ntb_port_ido,excepted_endpoints,0
ntb_port_ido,exceptions,3
ntb_port_ido,hold_slack_ns,0.011944
ntb_port_ido,period_ns,0.8888
ntb_port_ido,power_mw,34.0998
ntb_port_ido,setup_slack_ns,-0.168615
ntb_port_ido,synth_cells,24436
ntb_port_ido,timed_endpoints,32520
ntb_port_ido,wire_length_um,294176
