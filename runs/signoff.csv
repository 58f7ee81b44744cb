name,figure,value
ntb_port,bench_cycles,4527
ntb_port,bench_hit_latency_cycles,9
ntb_port,bench_miss_latency_cycles,17
ntb_port,bench_sustained_beats_per_cycle,1
ntb_port,bench_traffic_end_ns,3960.5
ntb_port,bench_traffic_start_ns,1313.3
ntb_port,cell_area_um2,5217.32
ntb_port,core_area_um2,17210.6
ntb_port,die_area_um2,17210.6
ntb_port,excepted_endpoints,0
ntb_port,exceptions,3
ntb_port,hold_slack_ns,0.011851
ntb_port,period_ns,0.8888
ntb_port,power_mw,40.8934
ntb_port,setup_slack_ns,0.020082
ntb_port,synth_cells,24362
ntb_port,timed_endpoints,32412
ntb_port,wire_length_um,281314
