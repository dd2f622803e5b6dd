name,figure,value
afft,bench_cell_cycles,96
afft,cell_area_um2,966375
afft,core_area_um2,4.28063e+06
afft,die_area_um2,4.49318e+06
afft,excepted_endpoints,2554
afft,exceptions,8
afft,hold_slack_ns,0.092633
afft,max_delays_ns,24.999
afft,period_ns,8.333
afft,power_mw,56.2407
afft,setup_slack_ns,0.992132
afft,synth_cells,40102
afft,timed_endpoints,41082
afft,wire_length_um,3.50164e+06
afft_1024,bench_cell_cycles,96
afft_1024,cell_area_um2,931078
afft_1024,core_area_um2,3.96758e+06
afft_1024,die_area_um2,4.16824e+06
afft_1024,excepted_endpoints,2572
afft_1024,exceptions,8
afft_1024,hold_slack_ns,0.081166
afft_1024,max_delays_ns,24.999
afft_1024,period_ns,8.333
afft_1024,power_mw,35.4372
afft_1024,setup_slack_ns,0.662546
afft_1024,synth_cells,38693
afft_1024,timed_endpoints,37998
afft_1024,wire_length_um,3.01291e+06
afft_1024_eco4,bench_cell_cycles,96
afft_1024_eco4,cell_area_um2,931078
afft_1024_eco4,core_area_um2,3.96758e+06
afft_1024_eco4,die_area_um2,4.16824e+06
afft_1024_eco4,excepted_endpoints,2576
afft_1024_eco4,exceptions,8
afft_1024_eco4,hold_slack_ns,0.081173
afft_1024_eco4,max_delays_ns,24.999
afft_1024_eco4,period_ns,8.333
afft_1024_eco4,power_mw,35.4403
afft_1024_eco4,setup_slack_ns,0.662546
afft_1024_eco4,synth_cells,38871
afft_1024_eco4,timed_endpoints,38006
afft_1024_eco4,wire_length_um,3.0165e+06
afft_150,bench_cell_cycles,96
afft_150,cell_area_um2,1.00486e+06
afft_150,core_area_um2,4.28063e+06
afft_150,die_area_um2,4.49318e+06
afft_150,excepted_endpoints,3608
afft_150,exceptions,10
afft_150,hold_slack_ns,0.080001
afft_150,max_delays_ns,19.998
afft_150,multicycles,3
afft_150,period_ns,6.666
afft_150,power_mw,68.1613
afft_150,setup_slack_ns,0.351575
afft_150,synth_cells,41731
afft_150,timed_endpoints,41228
afft_150,wire_length_um,3.79138e+06
afft_eco1,bench_cell_cycles,96
afft_eco1,cell_area_um2,966491
afft_eco1,core_area_um2,4.28063e+06
afft_eco1,die_area_um2,4.49318e+06
afft_eco1,excepted_endpoints,2554
afft_eco1,exceptions,8
afft_eco1,hold_slack_ns,0.092652
afft_eco1,max_delays_ns,24.999
afft_eco1,period_ns,8.333
afft_eco1,power_mw,56.0972
afft_eco1,setup_slack_ns,0.992132
afft_eco1,synth_cells,40032
afft_eco1,timed_endpoints,41082
afft_eco1,wire_length_um,3.50265e+06
afft_eco2,bench_cell_cycles,96
afft_eco2,cell_area_um2,967278
afft_eco2,core_area_um2,4.28063e+06
afft_eco2,die_area_um2,4.49318e+06
afft_eco2,excepted_endpoints,2560
afft_eco2,exceptions,8
afft_eco2,hold_slack_ns,0.092614
afft_eco2,max_delays_ns,24.999
afft_eco2,period_ns,8.333
afft_eco2,power_mw,56.1248
afft_eco2,setup_slack_ns,0.992091
afft_eco2,synth_cells,40182
afft_eco2,timed_endpoints,41100
afft_eco2,wire_length_um,3.52074e+06
afft_eco3,bench_cell_cycles,96
afft_eco3,cell_area_um2,967278
afft_eco3,core_area_um2,4.28063e+06
afft_eco3,die_area_um2,4.49318e+06
afft_eco3,excepted_endpoints,2560
afft_eco3,exceptions,8
afft_eco3,hold_slack_ns,0.092614
afft_eco3,max_delays_ns,24.999
afft_eco3,period_ns,8.333
afft_eco3,power_mw,56.1253
afft_eco3,setup_slack_ns,0.992091
afft_eco3,synth_cells,40275
afft_eco3,timed_endpoints,41100
afft_eco3,wire_length_um,3.52282e+06
afft_lp,bench_cell_cycles,96
afft_lp,cell_area_um2,976554
afft_lp,core_area_um2,4.28063e+06
afft_lp,die_area_um2,4.49318e+06
afft_lp,excepted_endpoints,2572
afft_lp,exceptions,8
afft_lp,hold_slack_ns,0.079143
afft_lp,max_delays_ns,24.999
afft_lp,period_ns,8.333
afft_lp,power_mw,36.6953
afft_lp,setup_slack_ns,0.946263
afft_lp,synth_cells,40314
afft_lp,timed_endpoints,41216
afft_lp,wire_length_um,3.62718e+06
afft_narrow,bench_cell_cycles,96
afft_narrow,cell_area_um2,971555
afft_narrow,core_area_um2,3.22402e+06
afft_narrow,die_area_um2,3.42468e+06
afft_narrow,excepted_endpoints,2560
afft_narrow,exceptions,8
afft_narrow,hold_slack_ns,0.045948
afft_narrow,max_delays_ns,24.999
afft_narrow,period_ns,8.333
afft_narrow,power_mw,55.605
afft_narrow,setup_slack_ns,1.16083
afft_narrow,synth_cells,40275
afft_narrow,timed_endpoints,41148
afft_narrow,wire_length_um,3.55407e+06
