name,figure,value
meq_cluster,bench_lanes,8
meq_cluster,bench_latency_cycles,32
meq_cluster,bench_vector_cycles,16
meq_cluster,cell_area_um2,25738
meq_cluster,core_area_um2,57047.7
meq_cluster,die_area_um2,58093.3
meq_cluster,excepted_endpoints,2246
meq_cluster,exceptions,11
meq_cluster,hold_slack_ns,0.009746
meq_cluster,max_delays_ns,0.714
meq_cluster,period_ns,0.714
meq_cluster,power_mw,162.597
meq_cluster,setup_slack_ns,0.004104
meq_cluster,synth_cells,110130
meq_cluster,timed_endpoints,152158
meq_cluster,wire_length_um,1.16138e+06
meq_top,array_cycles_per_vector,128
meq_top,bench_lanes,8
meq_top,bench_latency_cycles,32
meq_top,bench_vector_cycles,16
meq_top,cell_area_um2,8740.13
meq_top,core_area_um2,302774
meq_top,die_area_um2,305223
meq_top,excepted_endpoints,2894
meq_top,exceptions,19
meq_top,hold_slack_ns,0.001885
meq_top,latency_beyond_vector_time,16
meq_top,max_delays_ns,10.714
meq_top,period_ns,0.714
meq_top,power_mw,712.143
meq_top,setup_slack_ns,0.0018
meq_top,synth_cells,35322
meq_top,timed_endpoints,54779
meq_top,wire_length_um,569582
meq_top_eco,array_cycles_per_vector,128
meq_top_eco,bench_lanes,8
meq_top_eco,bench_latency_cycles,32
meq_top_eco,bench_vector_cycles,16
meq_top_eco,cell_area_um2,8749.74
meq_top_eco,core_area_um2,303235
meq_top_eco,die_area_um2,305685
meq_top_eco,excepted_endpoints,2950
meq_top_eco,exceptions,19
meq_top_eco,hold_slack_ns,0.000325
meq_top_eco,latency_beyond_vector_time,16
meq_top_eco,max_delays_ns,10.714
meq_top_eco,period_ns,0.714
meq_top_eco,power_mw,707.454
meq_top_eco,setup_slack_ns,0.004322
meq_top_eco,synth_cells,35484
meq_top_eco,timed_endpoints,54731
meq_top_eco,wire_length_um,571029
