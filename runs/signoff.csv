name,figure,value
ntb_cluster,bench_cycles,17579
ntb_cluster,bench_hit_latency_cycles,9
ntb_cluster,bench_miss_latency_cycles,17
ntb_cluster,bench_sustained_beats_per_cycle,1
ntb_cluster,bench_traffic_end_ns,15545.3
ntb_cluster,bench_traffic_start_ns,1313.3
ntb_cluster,cell_area_um2,1618.29
ntb_cluster,core_area_um2,101972
ntb_cluster,die_area_um2,101972
ntb_cluster,excepted_endpoints,1286
ntb_cluster,exceptions,17
ntb_cluster,hold_slack_ns,0.012168
ntb_cluster,max_delays_ns,10.8888
ntb_cluster,period_ns,0.8888
ntb_cluster,power_mw,182.783
ntb_cluster,setup_slack_ns,0.052966
ntb_cluster,synth_cells,4768
ntb_cluster,timed_endpoints,13900
ntb_cluster,wire_length_um,357204
ntb_cluster_1200,bench_cycles,17673
ntb_cluster_1200,bench_hit_latency_cycles,9
ntb_cluster_1200,bench_miss_latency_cycles,17
ntb_cluster_1200,bench_sustained_beats_per_cycle,1
ntb_cluster_1200,bench_traffic_end_ns,14679.2
ntb_cluster_1200,bench_traffic_start_ns,1313.3
ntb_cluster_1200,cell_area_um2,1658.45
ntb_cluster_1200,core_area_um2,101972
ntb_cluster_1200,die_area_um2,101972
ntb_cluster_1200,excepted_endpoints,1286
ntb_cluster_1200,exceptions,17
ntb_cluster_1200,hold_slack_ns,0.012131
ntb_cluster_1200,max_delays_ns,10.8333
ntb_cluster_1200,period_ns,0.8333
ntb_cluster_1200,power_mw,188.712
ntb_cluster_1200,setup_slack_ns,0.039874
ntb_cluster_1200,synth_cells,4787
ntb_cluster_1200,timed_endpoints,13900
ntb_cluster_1200,wire_length_um,345659
ntb_cluster_ido,bench_cycles,19462
ntb_cluster_ido,bench_hit_latency_cycles,9
ntb_cluster_ido,bench_ido_bypasses,107
ntb_cluster_ido,bench_miss_latency_cycles,17
ntb_cluster_ido,bench_sustained_beats_per_cycle,1
ntb_cluster_ido,bench_traffic_end_ns,15545.3
ntb_cluster_ido,bench_traffic_start_ns,1313.3
ntb_cluster_ido,cell_area_um2,1618.29
ntb_cluster_ido,core_area_um2,101972
ntb_cluster_ido,die_area_um2,101972
ntb_cluster_ido,excepted_endpoints,1286
ntb_cluster_ido,exceptions,17
ntb_cluster_ido,hold_slack_ns,0.012168
ntb_cluster_ido,max_delays_ns,10.8888
ntb_cluster_ido,period_ns,0.8888
ntb_cluster_ido,power_mw,183.045
ntb_cluster_ido,setup_slack_ns,-0.161158
ntb_cluster_ido,synth_cells,4768
ntb_cluster_ido,timed_endpoints,13900
ntb_cluster_ido,wire_length_um,357204
ntb_port,bench_cycles,17579
ntb_port,bench_hit_latency_cycles,9
ntb_port,bench_miss_latency_cycles,17
ntb_port,bench_sustained_beats_per_cycle,1
ntb_port,bench_traffic_end_ns,15545.3
ntb_port,bench_traffic_start_ns,1313.3
ntb_port,cell_area_um2,4917.44
ntb_port,core_area_um2,16383.4
ntb_port,die_area_um2,16383.4
ntb_port,excepted_endpoints,0
ntb_port,exceptions,3
ntb_port,hold_slack_ns,0.012124
ntb_port,period_ns,0.8888
ntb_port,power_mw,37.9905
ntb_port,setup_slack_ns,0.032195
ntb_port,synth_cells,24399
ntb_port,timed_endpoints,32450
ntb_port,wire_length_um,285210
ntb_port_1200,bench_cycles,17673
ntb_port_1200,bench_hit_latency_cycles,9
ntb_port_1200,bench_miss_latency_cycles,17
ntb_port_1200,bench_sustained_beats_per_cycle,1
ntb_port_1200,bench_traffic_end_ns,14679.2
ntb_port_1200,bench_traffic_start_ns,1313.3
ntb_port_1200,cell_area_um2,4914.39
ntb_port_1200,core_area_um2,16383.4
ntb_port_1200,die_area_um2,16383.4
ntb_port_1200,excepted_endpoints,0
ntb_port_1200,exceptions,3
ntb_port_1200,hold_slack_ns,0.011783
ntb_port_1200,period_ns,0.8333
ntb_port_1200,power_mw,39.357
ntb_port_1200,setup_slack_ns,0.020207
ntb_port_1200,synth_cells,24485
ntb_port_1200,timed_endpoints,32450
ntb_port_1200,wire_length_um,285829
ntb_port_ido,bench_cycles,19462
ntb_port_ido,bench_hit_latency_cycles,9
ntb_port_ido,bench_ido_bypasses,107
ntb_port_ido,bench_miss_latency_cycles,17
ntb_port_ido,bench_sustained_beats_per_cycle,1
ntb_port_ido,bench_traffic_end_ns,15545.3
ntb_port_ido,bench_traffic_start_ns,1313.3
ntb_port_ido,cell_area_um2,4943.87
ntb_port_ido,core_area_um2,16383.4
ntb_port_ido,die_area_um2,16383.4
ntb_port_ido,eco_cells,244
ntb_port_ido,excepted_endpoints,0
ntb_port_ido,exceptions,3
ntb_port_ido,hold_slack_ns,0.012125
ntb_port_ido,period_ns,0.8888
ntb_port_ido,power_mw,38.0015
ntb_port_ido,setup_slack_ns,-0.185593
ntb_port_ido,synth_cells,24388
ntb_port_ido,timed_endpoints,32524
ntb_port_ido,wire_length_um,291308
