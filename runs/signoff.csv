name,figure,value
llr_plane,bench_release_interval,1.2848
llr_plane,bench_window_end_ns,7084.8
llr_plane,bench_window_start_ns,1437.7
llr_plane,cell_area_um2,5939.05
llr_plane,core_area_um2,11380.4
llr_plane,die_area_um2,11648
llr_plane,excepted_endpoints,1412
llr_plane,exceptions,16
llr_plane,hold_slack_ns,0.002806
llr_plane,max_delays_ns,2.975
llr_plane,period_ns,0.94118
llr_plane,power_mw,27.7624
llr_plane,setup_slack_ns,0.022166
llr_plane,synth_cells,28254
llr_plane,timed_endpoints,36234
llr_plane,wire_length_um,231259
llr_top,bench_release_interval,1.2848
llr_top,bench_window_end_ns,7084.8
llr_top,bench_window_start_ns,1437.7
llr_top,cell_area_um2,10212.2
llr_top,core_area_um2,105335
llr_top,die_area_um2,106800
llr_top,excepted_endpoints,3792
llr_top,exceptions,13
llr_top,hold_slack_ns,0.005892
llr_top,max_delays_ns,1.911
llr_top,period_ns,0.94118
llr_top,power_mw,202.52
llr_top,setup_slack_ns,0.02203
llr_top,synth_cells,50319
llr_top,timed_endpoints,57976
llr_top,wire_length_um,854845
