name,figure,value
altair_bse,bench_cycles_per_cell,4
altair_bse,cell_area_um2,406627
altair_bse,core_area_um2,3.46351e+06
altair_bse,die_area_um2,3.54502e+06
altair_bse,excepted_endpoints,82
altair_bse,exceptions,11
altair_bse,hold_slack_ns,0.059326
altair_bse,max_delays_ns,8.333
altair_bse,period_ns,8.333
altair_bse,power_mw,76.6535
altair_bse,setup_slack_ns,0.498516
altair_bse,synth_cells,19774
altair_bse,timed_endpoints,18064
altair_bse,wire_length_um,1.56442e+06
altair_bse_133,bench_cycles_per_cell,4
altair_bse_133,cell_area_um2,444670
altair_bse_133,core_area_um2,3.46351e+06
altair_bse_133,die_area_um2,3.54502e+06
altair_bse_133,excepted_endpoints,82
altair_bse_133,exceptions,11
altair_bse_133,hold_slack_ns,0.068625
altair_bse_133,max_delays_ns,7.5
altair_bse_133,period_ns,7.5
altair_bse_133,power_mw,53.1802
altair_bse_133,setup_slack_ns,0.198982
altair_bse_133,synth_cells,20709
altair_bse_133,timed_endpoints,18072
altair_bse_133,wire_length_um,1.67402e+06
altair_bse_1_2,bench_cycles_per_cell,4
altair_bse_1_2,cell_area_um2,408140
altair_bse_1_2,core_area_um2,3.46351e+06
altair_bse_1_2,die_area_um2,3.54502e+06
altair_bse_1_2,excepted_endpoints,82
altair_bse_1_2,exceptions,11
altair_bse_1_2,hold_slack_ns,0.058653
altair_bse_1_2,max_delays_ns,8.333
altair_bse_1_2,period_ns,8.333
altair_bse_1_2,power_mw,47.8782
altair_bse_1_2,setup_slack_ns,0.487631
altair_bse_1_2,synth_cells,19807
altair_bse_1_2,timed_endpoints,18064
altair_bse_1_2,wire_length_um,1.58683e+06
altair_bse_1_3,bench_cycles_per_cell,4
altair_bse_1_3,cell_area_um2,432947
altair_bse_1_3,core_area_um2,3.46351e+06
altair_bse_1_3,die_area_um2,3.54502e+06
altair_bse_1_3,excepted_endpoints,82
altair_bse_1_3,exceptions,11
altair_bse_1_3,hold_slack_ns,0.058675
altair_bse_1_3,max_delays_ns,8.333
altair_bse_1_3,period_ns,8.333
altair_bse_1_3,power_mw,47.888
altair_bse_1_3,setup_slack_ns,0.481452
altair_bse_1_3,synth_cells,19807
altair_bse_1_3,timed_endpoints,18064
altair_bse_1_3,wire_length_um,1.61169e+06
altair_bse_1_4,bench_cycles_per_cell,4
altair_bse_1_4,cell_area_um2,432947
altair_bse_1_4,core_area_um2,3.46351e+06
altair_bse_1_4,die_area_um2,3.54502e+06
altair_bse_1_4,excepted_endpoints,82
altair_bse_1_4,exceptions,11
altair_bse_1_4,hold_slack_ns,0.058665
altair_bse_1_4,max_delays_ns,8.333
altair_bse_1_4,period_ns,8.333
altair_bse_1_4,power_mw,47.9037
altair_bse_1_4,setup_slack_ns,0.473884
altair_bse_1_4,synth_cells,19884
altair_bse_1_4,timed_endpoints,18072
altair_bse_1_4,wire_length_um,1.61335e+06
altair_bse_1_5,bench_cycles_per_cell,4
altair_bse_1_5,cell_area_um2,432947
altair_bse_1_5,core_area_um2,3.46351e+06
altair_bse_1_5,die_area_um2,3.54502e+06
altair_bse_1_5,excepted_endpoints,82
altair_bse_1_5,exceptions,11
altair_bse_1_5,hold_slack_ns,0.058665
altair_bse_1_5,max_delays_ns,8.333
altair_bse_1_5,period_ns,8.333
altair_bse_1_5,power_mw,47.9037
altair_bse_1_5,setup_slack_ns,0.473884
altair_bse_1_5,synth_cells,20131
altair_bse_1_5,timed_endpoints,18070
altair_bse_1_5,wire_length_um,1.61349e+06
altair_bse_2_1,bench_cycles_per_cell,4
altair_bse_2_1,cell_area_um2,444670
altair_bse_2_1,core_area_um2,3.46351e+06
altair_bse_2_1,die_area_um2,3.54502e+06
altair_bse_2_1,excepted_endpoints,82
altair_bse_2_1,exceptions,11
altair_bse_2_1,hold_slack_ns,0.068625
altair_bse_2_1,max_delays_ns,7.5
altair_bse_2_1,period_ns,7.5
altair_bse_2_1,power_mw,53.1803
altair_bse_2_1,setup_slack_ns,0.198982
altair_bse_2_1,synth_cells,20529
altair_bse_2_1,timed_endpoints,18070
altair_bse_2_1,wire_length_um,1.67418e+06
altair_bse_eco,bench_cycles_per_cell,4
altair_bse_eco,cell_area_um2,406701
altair_bse_eco,core_area_um2,3.46351e+06
altair_bse_eco,die_area_um2,3.54502e+06
altair_bse_eco,excepted_endpoints,82
altair_bse_eco,exceptions,11
altair_bse_eco,hold_slack_ns,0.059326
altair_bse_eco,max_delays_ns,8.333
altair_bse_eco,period_ns,8.333
altair_bse_eco,power_mw,76.6539
altair_bse_eco,setup_slack_ns,0.498516
altair_bse_eco,synth_cells,20005
altair_bse_eco,timed_endpoints,18064
altair_bse_eco,wire_length_um,1.56521e+06
