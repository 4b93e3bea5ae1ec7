run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
2026-12-23_rlc_chan_synth_1,uncommitted,synth,not recorded,not recorded,not run,not run,not run,18774,114091
2026-12-23_rlc_chan_place_1,uncommitted,place,-110.4,-32595.3,-5.0,not run,not run,20218,125193
2026-12-23_rlc_chan_place_2,uncommitted,place,21.1,0.0,-4.9,not run,not run,20438,131551
2026-12-23_rlc_top_synth_1,uncommitted,synth,0.0,not recorded,not run,not run,not run,7270,31493
2026-12-23_rlc_top_place_1,uncommitted,floorplan failed,,,,not run,not run,,
2026-12-23_rlc_top_place_2,uncommitted,place failed,,,,not run,not run,,
2026-12-23_rlc_top_place_3,uncommitted,place,-45.5,-350.0,3.9,not run,not run,6256,45828
2026-12-23_rlc_chan_synth_2,uncommitted,synth,-94.0,not recorded,not run,not run,not run,18861,114428
2026-12-23_rlc_chan_place_3,uncommitted,place,10.3,0.0,-3.8,not run,not run,20430,131519
2026-12-23_rlc_top_synth_2,uncommitted,synth,1.0,not recorded,not run,not run,not run,7250,30928
2026-12-23_rlc_top_place_4,uncommitted,place,-4.7,-4.7,9.0,not run,not run,6305,46023
2026-12-23_rlc_chan_synth_3,uncommitted,synth,0.0,not recorded,not run,not run,not run,14187,72360
2026-12-23_rlc_chan_place_4,uncommitted,place,49.6,0.0,-8.4,not run,not run,14893,79535
2026-12-23_rlc_top_place_5,uncommitted,place,-21.5,-62.3,7.3,not run,not run,6370,45184
2026-12-23_rlc_chan_synth_4,uncommitted,synth,0.0,not recorded,not run,not run,not run,15553,79831
2026-12-23_rlc_chan_place_5,uncommitted,place,44.3,0.0,-10.4,not run,not run,16466,87625
2026-12-23_rlc_top_place_6,uncommitted,place,-175.0,-1370.0,11.5,not run,not run,7020,51126
2026-12-23_rlc_chan_synth_5,uncommitted,synth,1.0,not recorded,not run,not run,not run,16081,82974
2026-12-23_rlc_chan_place_6,uncommitted,place,38.4,0.0,-10.6,not run,not run,17066,91251
2026-12-23_rlc_top_synth_3,uncommitted,synth,-2.0,not recorded,not run,not run,not run,9078,40944
2026-12-23_rlc_top_place_7,uncommitted,place (stopped by hand),,,,not run,not run,,
2026-12-23_rlc_top_place_8,uncommitted,place,25.5,0.0,3.4,not run,not run,8425,57074
2026-12-23_rlc_chan_synth_6,uncommitted,synth,0.0,not recorded,not run,not run,not run,16838,88323
2026-12-23_rlc_chan_place_7,uncommitted,place,27.4,0.0,-6.6,not run,not run,17942,96916
2026-12-23_rlc_top_synth_4,uncommitted,synth,-2.0,not recorded,not run,not run,not run,9239,42958
2026-12-23_rlc_top_place_9,uncommitted,place,4.8,0.0,13.1,not run,not run,8652,58476
2026-12-23_rlc_chan_synth_7,uncommitted,synth,-32.0,not recorded,not run,not run,not run,16726,87430
2026-12-23_rlc_chan_place_8,uncommitted,place,39.7,0.0,-10.5,not run,not run,17802,96207
2026-12-23_rlc_top_place_10,uncommitted,place,3.5,0.0,4.6,not run,not run,8689,58753
2026-12-23_rlc_chan_synth_8,uncommitted,synth,1.0,not recorded,not run,not run,not run,16736,87430
2026-12-23_rlc_chan_place_9,uncommitted,place,39.5,0.0,-10.2,not run,not run,17836,96119
2026-12-23_rlc_top_place_11,uncommitted,place,-70.5,-25204.9,4.3,not run,not run,8606,57671
2026-12-24_window_depth_12,d4e33b3,synth,2.0,not recorded,not run,not run,not run,14800,73919
2026-12-24_window_depth_16,d4e33b3,synth,1.0,not recorded,not run,not run,not run,15056,76618
2026-12-24_window_depth_24,d4e33b3,synth,1.0,not recorded,not run,not run,not run,15430,78454
2026-12-24_window_depth_48,d4e33b3,synth,10.0,not recorded,not run,not run,not run,16749,87928
2026-12-24_window_depth_56,d4e33b3,synth,3.0,not recorded,not run,not run,not run,17181,89530
2026-12-24_rlc_chan_place,d356864,place,35.4,0.0,-10.3,not run,not run,17823,96877
2026-12-24_rlc_top_place,d356864,place,59.1,0.0,3.5,not run,not run,9522,58611
2026-12-24_rlc_chan_route_1,f73a6b3,final,22.6,0.0,3.8,0,0,19628,115143
2026-12-24_rlc_chan_route_3,83c77b2,final,33.4,0.0,10.0,0,0,19779,117240
2026-12-24_rlc_top_route_1,uncommitted,global route,not run,not run,not run,79270,not run,not recorded,not recorded
2026-12-24_rlc_top_route_3,uncommitted,detailed route,not recorded,not recorded,not recorded,20226,745,not recorded,not recorded
2026-12-24_rlc_top_route_8,uncommitted,global route,not run,not run,not run,11929,not run,not recorded,not recorded
2026-12-24_rlc_top_route_12,uncommitted,routed repair,-147.8,-59042.4,-2.9,11929,561,11426,82115
2026-12-24_rlc_top_route_16,83c77b2,routed repair,-104.3,-25470.1,10.2,not recorded,0,11383,82032
2026-12-24_rlc_top_route_17,6d6b0f9,final,3.0,0.0,-22.2,not recorded,0,11040,77692
2026-12-24_rlc_top_route_18,83b2ac5,final,6.5,0.0,13.2,not recorded,0,11546,78766
2026-12-24_rlc_chan_route_3b,cd68211,final,33.4,0.0,10.0,0,0,19779,117240
2026-12-24_rlc_top_route_18b,cd68211,final,6.5,0.0,13.2,not recorded,0,11546,78766
2026-12-24_rlc_chan_route_4a,uncommitted,final,24.6,0.0,10.2,not recorded,0,18863,109303
2026-12-24_rlc_top_route_19a,uncommitted,final,-2.3,-2.3,13.9,not recorded,0,10698,72107
2026-12-24_rlc_chan_route_4,40736c4,final,15.2,0.0,10.5,not recorded,0,18900,109013
2026-12-24_rlc_top_route_19,40736c4,final,33.7,0.0,13.3,not recorded,0,10828,73347
2026-12-24_rlc_chan_route_5,6ace493,final,15.2,0.0,10.5,not recorded,0,18900,109013
2026-12-24_rlc_top_route_20,6ace493,final,33.7,0.0,13.3,not recorded,0,10828,73347
2026-12-24_rlc_top_route_21,333f5dc,final,33.7,0.0,13.3,not recorded,0,10828,73347
2026-12-24_rlc_chan_route_6,5c4c769,final,34.3,0.0,10.5,not recorded,0,18818,107679
2026-12-24_rlc_top_route_22,5c4c769,final,15.2,0.0,13.2,not recorded,0,10843,73074
2026-12-25_rlc_chan_release,eeb0097,final,34.3,0.0,10.5,not recorded,0,18818,107679
2026-12-25_rlc_top_release,eeb0097,final,15.2,0.0,13.2,not recorded,0,10843,73074
2026-12-25_rlc_chan_release_1.0.1,57f4b75,final,22.9,0.0,10.5,not recorded,0,18848,108653
2026-12-25_rlc_top_release_1.0.1,57f4b75,final,32.1,0.0,13.8,not recorded,0,11036,74071
2026-12-25_rlc_chan_route_7,9ee19b6,final,27.5,0.0,10.0,not recorded,0,18793,107969
2026-12-25_rlc_top_route_23,9ee19b6,final,31.5,0.0,12.7,not recorded,0,10783,72448
2026-12-25_rlc_chan_release_1.0.1_2598b25,2598b25,final,27.5,0.0,10.0,not recorded,0,18793,107969
2026-12-25_rlc_top_release_1.0.1_2598b25,2598b25,final,31.5,0.0,12.7,not recorded,0,10783,72448
2026-12-25_rlc_chan_route_s8_1,uncommitted,final,15.2,0.0,10.5,not recorded,0,18182,96695
2026-12-25_rlc_chan_route_s8_2,uncommitted,final,20.7,0.0,10.4,not recorded,0,17916,95093
2026-12-25_rlc_chan_route_s8_3,uncommitted,final,29.1,0.0,10.2,not recorded,0,17061,86007
2026-12-25_rlc_chan_route_s8_4,uncommitted,final,28.4,0.0,11.9,not recorded,0,16884,83218
2026-12-25_rlc_chan_route_s8_5,uncommitted,final,22.6,0.0,10.2,not recorded,0,16699,81159
2026-12-25_rlc_top_cts_s8_3,uncommitted,cts,not run,not run,not run,not run,not run,not recorded,not recorded
2026-12-25_rlc_top_route_s8_4,uncommitted,route,-104.3,-25470.1,10.2,not recorded,213,11383,82032
2026-12-25_rlc_top_route_s8_5,uncommitted,final,21.6,0.0,10.0,not recorded,0,9525,58604
2026-12-25_rlc_top_route_s8_6,uncommitted,final,15.6,0.0,10.5,not recorded,0,9266,55973
2026-12-25_rlc_top_route_s8_7,uncommitted,final,15.6,0.0,10.5,not recorded,0,9266,55973
2026-12-25_rlc_top_route_s8_8,uncommitted,final,0.4,0.0,10.4,not recorded,0,9243,55088
2026-12-25_rlc_chan_route_s8_6,uncommitted,final,22.1,0.0,10.2,not recorded,0,16697,81223
2026-12-25_rlc_top_route_s8_9,2857835,final,17.0,0.0,10.1,not recorded,0,10124,65151
2026-12-25_rlc_top_route_s9_1,uncommitted,route,41.3,0.0,10.1,not recorded,0,not recorded,not recorded
2026-12-26_rlc_top_route_s9_2,8070389,final,50.8,0.0,10.1,not recorded,0,10125,65153
2026-12-26_rlc_top_route_s9_3,uncommitted,final,51.6,0.0,10.1,not recorded,0,10117,62643
2026-12-26_rlc_top_route_s9_4,uncommitted,final,50.1,0.0,10.5,not recorded,0,10132,62475
2026-12-26_rlc_top_route_s9_5,uncommitted,final,51.2,0.0,10.2,not recorded,0,10136,64723
2026-12-26_rlc_chan_route_s10_0,d63db39,final,22.1,0.0,10.2,not recorded,0,16697,81223
2026-12-26_rlc_top_route_s10_0,d63db39,final,50.8,0.0,10.1,not recorded,0,10125,65153
2026-12-26_rlc_chan_route_s10_1,9bd5d7c,final,11.0,0.0,10.1,not recorded,0,16789,81531
2026-12-26_rlc_top_route_s10_1,9bd5d7c,final,52.3,0.0,10.3,not recorded,0,10135,63866
2026-12-26_rlc_chan_route_s10_2,5ab5129,final,11.0,0.0,10.1,not recorded,0,16789,81531
2026-12-26_rlc_top_route_s10_2,5ab5129,final,52.3,0.0,10.3,not recorded,0,10135,63866
