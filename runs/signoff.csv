name,figure,value
ntb_cluster,bench_cycles,4527
ntb_cluster,bench_hit_latency_cycles,9
ntb_cluster,bench_miss_latency_cycles,17
ntb_cluster,bench_sustained_beats_per_cycle,1
ntb_cluster,bench_traffic_end_ns,3960.5
ntb_cluster,bench_traffic_start_ns,1313.3
ntb_cluster,cell_area_um2,1648.06
ntb_cluster,core_area_um2,101972
ntb_cluster,die_area_um2,101972
ntb_cluster,excepted_endpoints,1262
ntb_cluster,exceptions,17
ntb_cluster,hold_slack_ns,0.012118
ntb_cluster,max_delays_ns,10.8888
ntb_cluster,period_ns,0.8888
ntb_cluster,power_mw,225.944
ntb_cluster,setup_slack_ns,0.075062
ntb_cluster,synth_cells,4741
ntb_cluster,timed_endpoints,13880
ntb_cluster,wire_length_um,360362
ntb_cluster_1200,bench_cycles,4628
ntb_cluster_1200,bench_hit_latency_cycles,9
ntb_cluster_1200,bench_miss_latency_cycles,17
ntb_cluster_1200,bench_sustained_beats_per_cycle,1
ntb_cluster_1200,bench_traffic_end_ns,3798.9
ntb_cluster_1200,bench_traffic_start_ns,1313.3
ntb_cluster_1200,cell_area_um2,1591.42
ntb_cluster_1200,core_area_um2,101972
ntb_cluster_1200,die_area_um2,101972
ntb_cluster_1200,excepted_endpoints,1262
ntb_cluster_1200,exceptions,17
ntb_cluster_1200,hold_slack_ns,0.009862
ntb_cluster_1200,max_delays_ns,10.8333
ntb_cluster_1200,period_ns,0.8333
ntb_cluster_1200,power_mw,234.256
ntb_cluster_1200,setup_slack_ns,0.036871
ntb_cluster_1200,synth_cells,4749
ntb_cluster_1200,timed_endpoints,13880
ntb_cluster_1200,wire_length_um,349430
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
ntb_port,cell_area_um2,4900.63
ntb_port,core_area_um2,16383.4
ntb_port,die_area_um2,16383.4
ntb_port,excepted_endpoints,0
ntb_port,exceptions,3
ntb_port,hold_slack_ns,0.011298
ntb_port,period_ns,0.8888
ntb_port,power_mw,41.2802
ntb_port,setup_slack_ns,0.053547
ntb_port,synth_cells,24231
ntb_port,timed_endpoints,32440
ntb_port,wire_length_um,300111
ntb_port_1200,bench_cycles,4628
ntb_port_1200,bench_hit_latency_cycles,9
ntb_port_1200,bench_miss_latency_cycles,17
ntb_port_1200,bench_sustained_beats_per_cycle,1
ntb_port_1200,bench_traffic_end_ns,3798.9
ntb_port_1200,bench_traffic_start_ns,1313.3
ntb_port_1200,cell_area_um2,4938.23
ntb_port_1200,core_area_um2,16383.4
ntb_port_1200,die_area_um2,16383.4
ntb_port_1200,excepted_endpoints,0
ntb_port_1200,exceptions,3
ntb_port_1200,hold_slack_ns,0.011867
ntb_port_1200,period_ns,0.8333
ntb_port_1200,power_mw,42.7797
ntb_port_1200,setup_slack_ns,0.017968
ntb_port_1200,synth_cells,24496
ntb_port_1200,timed_endpoints,32440
ntb_port_1200,wire_length_um,289455
ntb_port_ido,bench_cycles,6414
ntb_port_ido,bench_hit_latency_cycles,9
ntb_port_ido,bench_ido_bypasses,60
ntb_port_ido,bench_miss_latency_cycles,17
ntb_port_ido,bench_sustained_beats_per_cycle,1
ntb_port_ido,bench_traffic_end_ns,3962.3
ntb_port_ido,bench_traffic_start_ns,1313.3
ntb_port_ido,cell_area_um2,4924.1
ntb_port_ido,core_area_um2,16383.4
ntb_port_ido,die_area_um2,16383.4
ntb_port_ido,eco_cells,195
ntb_port_ido,excepted_endpoints,0
ntb_port_ido,exceptions,3
ntb_port_ido,hold_slack_ns,0.011914
ntb_port_ido,period_ns,0.8888
ntb_port_ido,power_mw,41.9261
ntb_port_ido,setup_slack_ns,0.050492
ntb_port_ido,synth_cells,24443
ntb_port_ido,timed_endpoints,32514
ntb_port_ido,wire_length_um,304827
