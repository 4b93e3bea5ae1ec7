name,figure,value
rlc_chan,bench_cycles,12266
rlc_chan,bench_read_results_per_kcycle,1901
rlc_chan,cell_area_um2,18900.2
rlc_chan,core_area_um2,27752.2
rlc_chan,die_area_um2,28482.6
rlc_chan,excepted_endpoints,18648
rlc_chan,exceptions,10
rlc_chan,hold_slack_ns,0.010367
rlc_chan,max_delays_ns,11.7
rlc_chan,period_ns,0.9
rlc_chan,power_mw,38.8629
rlc_chan,setup_slack_ns,0.025055
rlc_chan,synth_cells,87926
rlc_chan,timed_endpoints,123063
rlc_chan,wire_length_um,794630
rlc_top,bench_cycles,12266
rlc_top,bench_read_results_per_kcycle,1901
rlc_top,cell_area_um2,10827.7
rlc_top,core_area_um2,174221
rlc_top,die_area_um2,174234
rlc_top,excepted_endpoints,1186
rlc_top,exceptions,6
rlc_top,hold_slack_ns,0.013113
rlc_top,max_delays_ns,0.9
rlc_top,period_ns,0.9
rlc_top,power_mw,133.449
rlc_top,setup_slack_ns,0.04017
rlc_top,synth_cells,44622
rlc_top,timed_endpoints,66445
rlc_top,wire_length_um,1.33191e+06
