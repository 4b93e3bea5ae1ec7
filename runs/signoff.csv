name,figure,value
rlc_chan,bench_cycles,24417
rlc_chan,bench_read_results_per_kcycle,1849
rlc_chan,cell_area_um2,16789
rlc_chan,core_area_um2,27752.2
rlc_chan,die_area_um2,28482.6
rlc_chan,excepted_endpoints,2580
rlc_chan,exceptions,12
rlc_chan,hold_slack_ns,0.007153
rlc_chan,max_delays_ns,1.7
rlc_chan,period_ns,0.9
rlc_chan,power_mw,27.2397
rlc_chan,setup_slack_ns,0.030314
rlc_chan,synth_cells,70159
rlc_chan,timed_endpoints,123514
rlc_chan,wire_length_um,832875
rlc_top,bench_cycles,24417
rlc_top,bench_read_results_per_kcycle,1849
rlc_top,cell_area_um2,10135.2
rlc_top,core_area_um2,174221
rlc_top,die_area_um2,174234
rlc_top,excepted_endpoints,20
rlc_top,exceptions,8
rlc_top,hold_slack_ns,0.004503
rlc_top,max_delays_ns,0.9
rlc_top,period_ns,0.9
rlc_top,power_mw,240.692
rlc_top,setup_slack_ns,0.055942
rlc_top,synth_cells,44434
rlc_top,timed_endpoints,66444
rlc_top,wire_length_um,1.29585e+06
