name,figure,value
ntb_cluster,bench_cycles,17579
ntb_cluster,bench_hit_latency_cycles,9
ntb_cluster,bench_miss_latency_cycles,17
ntb_cluster,bench_sustained_beats_per_cycle,1
ntb_cluster,bench_traffic_end_ns,15545.3
ntb_cluster,bench_traffic_start_ns,1313.3
ntb_cluster,cell_area_um2,1717.63
ntb_cluster,core_area_um2,103926
ntb_cluster,die_area_um2,103926
ntb_cluster,excepted_endpoints,1318
ntb_cluster,exceptions,17
ntb_cluster,hold_slack_ns,0.009464
ntb_cluster,max_delays_ns,10.8888
ntb_cluster,period_ns,0.8888
ntb_cluster,power_mw,184.119
ntb_cluster,setup_slack_ns,0.051414
ntb_cluster,synth_cells,4796
ntb_cluster,timed_endpoints,13944
ntb_cluster,wire_length_um,413787
ntb_cluster_1200,bench_cycles,17673
ntb_cluster_1200,bench_hit_latency_cycles,9
ntb_cluster_1200,bench_miss_latency_cycles,17
ntb_cluster_1200,bench_sustained_beats_per_cycle,1
ntb_cluster_1200,bench_traffic_end_ns,14679.2
ntb_cluster_1200,bench_traffic_start_ns,1313.3
ntb_cluster_1200,cell_area_um2,1688.17
ntb_cluster_1200,core_area_um2,103926
ntb_cluster_1200,die_area_um2,103926
ntb_cluster_1200,excepted_endpoints,1318
ntb_cluster_1200,exceptions,17
ntb_cluster_1200,hold_slack_ns,0.009794
ntb_cluster_1200,max_delays_ns,10.8333
ntb_cluster_1200,period_ns,0.8333
ntb_cluster_1200,power_mw,190.296
ntb_cluster_1200,setup_slack_ns,0.03607
ntb_cluster_1200,synth_cells,4804
ntb_cluster_1200,timed_endpoints,13944
ntb_cluster_1200,wire_length_um,410123
ntb_cluster_ido,bench_cycles,19462
ntb_cluster_ido,bench_hit_latency_cycles,9
ntb_cluster_ido,bench_ido_bypasses,107
ntb_cluster_ido,bench_miss_latency_cycles,17
ntb_cluster_ido,bench_sustained_beats_per_cycle,1
ntb_cluster_ido,bench_traffic_end_ns,15545.3
ntb_cluster_ido,bench_traffic_start_ns,1313.3
ntb_cluster_ido,cell_area_um2,1717.63
ntb_cluster_ido,core_area_um2,103926
ntb_cluster_ido,die_area_um2,103926
ntb_cluster_ido,excepted_endpoints,1318
ntb_cluster_ido,exceptions,17
ntb_cluster_ido,hold_slack_ns,0.009464
ntb_cluster_ido,max_delays_ns,10.8888
ntb_cluster_ido,period_ns,0.8888
ntb_cluster_ido,power_mw,184.353
ntb_cluster_ido,setup_slack_ns,0.044644
ntb_cluster_ido,synth_cells,4796
ntb_cluster_ido,timed_endpoints,13944
ntb_cluster_ido,wire_length_um,413787
ntb_port,bench_cycles,17579
ntb_port,bench_hit_latency_cycles,9
ntb_port,bench_miss_latency_cycles,17
ntb_port,bench_sustained_beats_per_cycle,1
ntb_port,bench_traffic_end_ns,15545.3
ntb_port,bench_traffic_start_ns,1313.3
ntb_port,cell_area_um2,5131.96
ntb_port,core_area_um2,16751
ntb_port,die_area_um2,16751
ntb_port,excepted_endpoints,0
ntb_port,exceptions,3
ntb_port,hold_slack_ns,0.01194
ntb_port,period_ns,0.8888
ntb_port,power_mw,38.1768
ntb_port,setup_slack_ns,0.045072
ntb_port,synth_cells,24847
ntb_port,timed_endpoints,33532
ntb_port,wire_length_um,300752
ntb_port_1200,bench_cycles,17673
ntb_port_1200,bench_hit_latency_cycles,9
ntb_port_1200,bench_miss_latency_cycles,17
ntb_port_1200,bench_sustained_beats_per_cycle,1
ntb_port_1200,bench_traffic_end_ns,14679.2
ntb_port_1200,bench_traffic_start_ns,1313.3
ntb_port_1200,cell_area_um2,5105.22
ntb_port_1200,core_area_um2,16751
ntb_port_1200,die_area_um2,16751
ntb_port_1200,excepted_endpoints,0
ntb_port_1200,exceptions,3
ntb_port_1200,hold_slack_ns,0.012036
ntb_port_1200,period_ns,0.8333
ntb_port_1200,power_mw,39.6716
ntb_port_1200,setup_slack_ns,0.026948
ntb_port_1200,synth_cells,24935
ntb_port_1200,timed_endpoints,33532
ntb_port_1200,wire_length_um,288591
ntb_port_ido,bench_cycles,19462
ntb_port_ido,bench_hit_latency_cycles,9
ntb_port_ido,bench_ido_bypasses,107
ntb_port_ido,bench_miss_latency_cycles,17
ntb_port_ido,bench_sustained_beats_per_cycle,1
ntb_port_ido,bench_traffic_end_ns,15545.3
ntb_port_ido,bench_traffic_start_ns,1313.3
ntb_port_ido,cell_area_um2,5154.74
ntb_port_ido,core_area_um2,16751
ntb_port_ido,die_area_um2,16751
ntb_port_ido,eco_cells,181
ntb_port_ido,excepted_endpoints,0
ntb_port_ido,exceptions,3
ntb_port_ido,hold_slack_ns,0.011196
ntb_port_ido,period_ns,0.8888
ntb_port_ido,power_mw,38.183
ntb_port_ido,setup_slack_ns,-0.082602
ntb_port_ido,synth_cells,24979
ntb_port_ido,timed_endpoints,33612
ntb_port_ido,wire_length_um,306148
