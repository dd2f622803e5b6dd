name,figure,value
afft,bench_cell_cycles,96
afft,cell_area_um2,962131
afft,core_area_um2,4.28063e+06
afft,die_area_um2,4.49318e+06
afft,excepted_endpoints,2554
afft,exceptions,8
afft,hold_slack_ns,0.078956
afft,max_delays_ns,24.999
afft,period_ns,8.333
afft,power_mw,56.4371
afft,setup_slack_ns,1.09307
afft,synth_cells,40319
afft,timed_endpoints,41076
afft,wire_length_um,3.56325e+06
afft_1024,bench_cell_cycles,96
afft_1024,cell_area_um2,915869
afft_1024,core_area_um2,3.96758e+06
afft_1024,die_area_um2,4.16824e+06
afft_1024,excepted_endpoints,2572
afft_1024,exceptions,8
afft_1024,hold_slack_ns,0.067431
afft_1024,max_delays_ns,24.999
afft_1024,period_ns,8.333
afft_1024,power_mw,34.7502
afft_1024,setup_slack_ns,0.840137
afft_1024,synth_cells,38795
afft_1024,timed_endpoints,37992
afft_1024,wire_length_um,3.00867e+06
afft_1024_eco4,bench_cell_cycles,96
afft_1024_eco4,cell_area_um2,915869
afft_1024_eco4,core_area_um2,3.96758e+06
afft_1024_eco4,die_area_um2,4.16824e+06
afft_1024_eco4,excepted_endpoints,2576
afft_1024_eco4,exceptions,8
afft_1024_eco4,hold_slack_ns,0.066308
afft_1024_eco4,max_delays_ns,24.999
afft_1024_eco4,period_ns,8.333
afft_1024_eco4,power_mw,34.751
afft_1024_eco4,setup_slack_ns,0.840136
afft_1024_eco4,synth_cells,39694
afft_1024_eco4,timed_endpoints,38000
afft_1024_eco4,wire_length_um,3.01418e+06
afft_150,bench_cell_cycles,96
afft_150,cell_area_um2,1.00073e+06
afft_150,core_area_um2,4.28063e+06
afft_150,die_area_um2,4.49318e+06
afft_150,excepted_endpoints,3608
afft_150,exceptions,10
afft_150,hold_slack_ns,0.058395
afft_150,max_delays_ns,19.998
afft_150,multicycles,3
afft_150,period_ns,6.666
afft_150,power_mw,68.1502
afft_150,setup_slack_ns,0.648844
afft_150,synth_cells,41460
afft_150,timed_endpoints,41222
afft_150,wire_length_um,3.84921e+06
afft_eco1,bench_cell_cycles,96
afft_eco1,cell_area_um2,962240
afft_eco1,core_area_um2,4.28063e+06
afft_eco1,die_area_um2,4.49318e+06
afft_eco1,excepted_endpoints,2554
afft_eco1,exceptions,8
afft_eco1,hold_slack_ns,0.078955
afft_eco1,max_delays_ns,24.999
afft_eco1,period_ns,8.333
afft_eco1,power_mw,56.2854
afft_eco1,setup_slack_ns,1.09307
afft_eco1,synth_cells,40325
afft_eco1,timed_endpoints,41076
afft_eco1,wire_length_um,3.5642e+06
afft_eco2,bench_cell_cycles,96
afft_eco2,cell_area_um2,962991
afft_eco2,core_area_um2,4.28063e+06
afft_eco2,die_area_um2,4.49318e+06
afft_eco2,excepted_endpoints,2560
afft_eco2,exceptions,8
afft_eco2,hold_slack_ns,0.078953
afft_eco2,max_delays_ns,24.999
afft_eco2,period_ns,8.333
afft_eco2,power_mw,56.31
afft_eco2,setup_slack_ns,1.09351
afft_eco2,synth_cells,40200
afft_eco2,timed_endpoints,41094
afft_eco2,wire_length_um,3.59241e+06
afft_eco3,bench_cell_cycles,96
afft_eco3,cell_area_um2,962991
afft_eco3,core_area_um2,4.28063e+06
afft_eco3,die_area_um2,4.49318e+06
afft_eco3,excepted_endpoints,2560
afft_eco3,exceptions,8
afft_eco3,hold_slack_ns,0.078953
afft_eco3,max_delays_ns,24.999
afft_eco3,period_ns,8.333
afft_eco3,power_mw,56.3106
afft_eco3,setup_slack_ns,1.09351
afft_eco3,synth_cells,40314
afft_eco3,timed_endpoints,41094
afft_eco3,wire_length_um,3.59373e+06
afft_lp,bench_cell_cycles,96
afft_lp,cell_area_um2,975590
afft_lp,core_area_um2,4.28063e+06
afft_lp,die_area_um2,4.49318e+06
afft_lp,excepted_endpoints,2572
afft_lp,exceptions,8
afft_lp,hold_slack_ns,0.077317
afft_lp,max_delays_ns,24.999
afft_lp,period_ns,8.333
afft_lp,power_mw,37.5123
afft_lp,setup_slack_ns,0.911315
afft_lp,synth_cells,40095
afft_lp,timed_endpoints,41210
afft_lp,wire_length_um,3.66748e+06
afft_narrow,bench_cell_cycles,96
afft_narrow,cell_area_um2,975688
afft_narrow,core_area_um2,3.22402e+06
afft_narrow,die_area_um2,3.42468e+06
afft_narrow,excepted_endpoints,2560
afft_narrow,exceptions,8
afft_narrow,hold_slack_ns,0.056472
afft_narrow,max_delays_ns,24.999
afft_narrow,period_ns,8.333
afft_narrow,power_mw,57.0516
afft_narrow,setup_slack_ns,1.25118
afft_narrow,synth_cells,40314
afft_narrow,timed_endpoints,41142
afft_narrow,wire_length_um,3.71862e+06
