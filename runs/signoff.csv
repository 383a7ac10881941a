name,figure,value
canopy_tse,bench_gen_latency,7
canopy_tse,bench_lane_gbps,188.82
canopy_tse,cell_area_um2,13654.3
canopy_tse,core_area_um2,30338.1
canopy_tse,die_area_um2,31297.3
canopy_tse,excepted_endpoints,364
canopy_tse,exceptions,16
canopy_tse,hold_slack_ns,0.006859
canopy_tse,max_delays_ns,12.0337
canopy_tse,period_ns,0.6779
canopy_tse,power_mw,190.377
canopy_tse,setup_slack_ns,0.014668
canopy_tse,synth_cells,78552
canopy_tse,timed_endpoints,80946
canopy_tse,wire_length_um,697513
canopy_tse_eco,bench_gen_latency,7
canopy_tse_eco,bench_lane_gbps,188.82
canopy_tse_eco,cell_area_um2,13715
canopy_tse_eco,core_area_um2,30338.1
canopy_tse_eco,die_area_um2,31297.3
canopy_tse_eco,eco_cells,1242
canopy_tse_eco,excepted_endpoints,364
canopy_tse_eco,exceptions,16
canopy_tse_eco,hold_slack_ns,0.006765
canopy_tse_eco,max_delays_ns,12.0337
canopy_tse_eco,period_ns,0.6779
canopy_tse_eco,power_mw,190.436
canopy_tse_eco,setup_slack_ns,0.013734
canopy_tse_eco,synth_cells,78219
canopy_tse_eco,timed_endpoints,80970
canopy_tse_eco,wire_length_um,730009
canopy_tse_x4,bench_gen_latency,7
canopy_tse_x4,bench_lane_gbps,188.82
canopy_tse_x4,cell_area_um2,18268.3
canopy_tse_x4,core_area_um2,40464.9
canopy_tse_x4,die_area_um2,41571.5
canopy_tse_x4,excepted_endpoints,368
canopy_tse_x4,exceptions,16
canopy_tse_x4,hold_slack_ns,0.005399
canopy_tse_x4,max_delays_ns,12.0337
canopy_tse_x4,period_ns,0.6779
canopy_tse_x4,power_mw,253.306
canopy_tse_x4,setup_slack_ns,0.022525
canopy_tse_x4,synth_cells,104023
canopy_tse_x4,timed_endpoints,107680
canopy_tse_x4,wire_length_um,912814
canopy_tse_x4_metal,bench_gen_latency,7
canopy_tse_x4_metal,bench_lane_gbps,188.82
canopy_tse_x4_metal,cell_area_um2,18268.3
canopy_tse_x4_metal,core_area_um2,40464.9
canopy_tse_x4_metal,die_area_um2,41571.5
canopy_tse_x4_metal,excepted_endpoints,368
canopy_tse_x4_metal,exceptions,16
canopy_tse_x4_metal,hold_slack_ns,0.00536
canopy_tse_x4_metal,max_delays_ns,12.0337
canopy_tse_x4_metal,period_ns,0.6779
canopy_tse_x4_metal,power_mw,253.308
canopy_tse_x4_metal,setup_slack_ns,0.02138
canopy_tse_x4_metal,synth_cells,104410
canopy_tse_x4_metal,timed_endpoints,107696
canopy_tse_x4_metal,wire_length_um,914471
