name,figure,value
oeta_rmx,bench_cycles_per_packet,12
oeta_rmx,bench_window_end_ns,32720
oeta_rmx,bench_window_start_ns,25519
oeta_rmx,cell_area_um2,6119.21
oeta_rmx,core_area_um2,44265
oeta_rmx,die_area_um2,44748.2
oeta_rmx,excepted_endpoints,22273
oeta_rmx,exceptions,21
oeta_rmx,hold_slack_ns,0.006607
oeta_rmx,max_delays_ns,11
oeta_rmx,multicycles,11
oeta_rmx,period_ns,1
oeta_rmx,power_mw,52.3842
oeta_rmx,setup_slack_ns,0.080443
oeta_rmx,synth_cells,28238
oeta_rmx,throughput_gbps,125.333
oeta_rmx,timed_endpoints,52922
oeta_rmx,wire_length_um,333154
oeta_rmx_eco,bench_cycles_per_packet,12
oeta_rmx_eco,bench_window_end_ns,34970.7
oeta_rmx_eco,bench_window_start_ns,26502.3
oeta_rmx_eco,cell_area_um2,6212.03
oeta_rmx_eco,core_area_um2,44265
oeta_rmx_eco,die_area_um2,44748.2
oeta_rmx_eco,excepted_endpoints,658
oeta_rmx_eco,exceptions,20
oeta_rmx_eco,hold_slack_ns,0.012468
oeta_rmx_eco,max_delays_ns,1.176
oeta_rmx_eco,multicycles,9
oeta_rmx_eco,period_ns,1.176
oeta_rmx_eco,power_mw,39.727
oeta_rmx_eco,setup_slack_ns,0.053605
oeta_rmx_eco,synth_cells,27825
oeta_rmx_eco,throughput_gbps,106.576
oeta_rmx_eco,timed_endpoints,47441
oeta_rmx_eco,wire_length_um,325405
rmx_lane_b,bench_cycles_per_packet,12
rmx_lane_b,bench_window_end_ns,32720
rmx_lane_b,bench_window_start_ns,25519
rmx_lane_b,cell_area_um2,4017.31
rmx_lane_b,core_area_um2,14803.6
rmx_lane_b,die_area_um2,15077
rmx_lane_b,excepted_endpoints,32
rmx_lane_b,exceptions,7
rmx_lane_b,hold_slack_ns,0.013229
rmx_lane_b,multicycles,11
rmx_lane_b,period_ns,1
rmx_lane_b,power_mw,24.0308
rmx_lane_b,setup_slack_ns,0.06885
rmx_lane_b,synth_cells,21309
rmx_lane_b,timed_endpoints,26872
rmx_lane_b,wire_length_um,243136
rmx_lane_b_eco,bench_cycles_per_packet,12
rmx_lane_b_eco,bench_window_end_ns,34970.7
rmx_lane_b_eco,bench_window_start_ns,26502.3
rmx_lane_b_eco,cell_area_um2,4069.26
rmx_lane_b_eco,core_area_um2,14803.6
rmx_lane_b_eco,die_area_um2,15077
rmx_lane_b_eco,excepted_endpoints,32
rmx_lane_b_eco,exceptions,8
rmx_lane_b_eco,hold_slack_ns,0.008063
rmx_lane_b_eco,multicycles,9
rmx_lane_b_eco,period_ns,1.176
rmx_lane_b_eco,power_mw,18.7647
rmx_lane_b_eco,setup_slack_ns,0.061878
rmx_lane_b_eco,synth_cells,21148
rmx_lane_b_eco,timed_endpoints,23014
rmx_lane_b_eco,wire_length_um,245473
