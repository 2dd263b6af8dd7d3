name,figure,value
llr_plane,bench_release_interval,1.2842
llr_plane,bench_window_end_ns,7081
llr_plane,bench_window_start_ns,1433.9
llr_plane,cell_area_um2,5590.57
llr_plane,core_area_um2,11380.4
llr_plane,die_area_um2,11648
llr_plane,excepted_endpoints,1284
llr_plane,exceptions,12
llr_plane,hold_slack_ns,0.003283
llr_plane,max_delays_ns,2.745
llr_plane,period_ns,0.94118
llr_plane,power_mw,27.4243
llr_plane,setup_slack_ns,0.001334
llr_plane,synth_cells,25387
llr_plane,timed_endpoints,31742
llr_plane,wire_length_um,219534
