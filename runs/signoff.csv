name,figure,value
intra_sao,bench_ctu_cycles,2646
intra_sao,bench_lanes,16
intra_sao,cell_area_um2,26699.1
intra_sao,core_area_um2,84213.5
intra_sao,ctu_lane_cycles,42336
intra_sao,die_area_um2,85549
intra_sao,excepted_endpoints,432
intra_sao,exceptions,14
intra_sao,hold_slack_ns,0.007968
intra_sao,max_delays_ns,0.68
intra_sao,period_ns,0.68
intra_sao,power_mw,217.926
intra_sao,setup_slack_ns,0.004132
intra_sao,synth_cells,143168
intra_sao,timed_endpoints,145623
intra_sao,wire_length_um,1.57558e+06
intra_sao_eco1,bench_ctu_cycles,2646
intra_sao_eco1,bench_lanes,16
intra_sao_eco1,cell_area_um2,26701.5
intra_sao_eco1,core_area_um2,84213.5
intra_sao_eco1,ctu_lane_cycles,42336
intra_sao_eco1,die_area_um2,85549
intra_sao_eco1,excepted_endpoints,432
intra_sao_eco1,exceptions,14
intra_sao_eco1,hold_slack_ns,0.007968
intra_sao_eco1,max_delays_ns,0.68
intra_sao_eco1,period_ns,0.68
intra_sao_eco1,power_mw,217.912
intra_sao_eco1,setup_slack_ns,0.004757
intra_sao_eco1,synth_cells,143198
intra_sao_eco1,timed_endpoints,145643
intra_sao_eco1,wire_length_um,1.57708e+06
