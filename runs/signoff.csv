name,figure,value
npd,bench_round_cycles,751
npd,cell_area_um2,8453.7
npd,core_area_um2,27425
npd,die_area_um2,28904.4
npd,excepted_endpoints,0
npd,exceptions,2
npd,hold_slack_ns,0.010724
npd,period_ns,1
npd,power_mw,66.5288
npd,setup_slack_ns,0.030675
npd,synth_cells,53880
npd,timed_endpoints,32248
npd,wire_length_um,428555
npd_eco1,bench_round_cycles,751
npd_eco1,cell_area_um2,8456.95
npd_eco1,core_area_um2,27425
npd_eco1,die_area_um2,28904.4
npd_eco1,excepted_endpoints,0
npd_eco1,exceptions,1
npd_eco1,hold_slack_ns,0.009117
npd_eco1,period_ns,1
npd_eco1,power_mw,66.5294
npd_eco1,setup_slack_ns,0.030723
npd_eco1,synth_cells,53904
npd_eco1,timed_endpoints,39659
npd_eco1,wire_length_um,428727
npd_eco2,bench_round_cycles,751
npd_eco2,cell_area_um2,7974.66
npd_eco2,core_area_um2,27425
npd_eco2,die_area_um2,28904.4
npd_eco2,excepted_endpoints,0
npd_eco2,exceptions,1
npd_eco2,hold_slack_ns,0.011626
npd_eco2,period_ns,1
npd_eco2,power_mw,65.9001
npd_eco2,setup_slack_ns,0.030473
npd_eco2,synth_cells,54243
npd_eco2,timed_endpoints,39664
npd_eco2,wire_length_um,422708
npd_r2,bench_round_cycles,751
npd_r2,cell_area_um2,7974.66
npd_r2,core_area_um2,27425
npd_r2,die_area_um2,28904.4
npd_r2,excepted_endpoints,0
npd_r2,exceptions,1
npd_r2,hold_slack_ns,0.011671
npd_r2,period_ns,1
npd_r2,power_mw,65.8995
npd_r2,setup_slack_ns,0.030456
npd_r2,synth_cells,54238
npd_r2,timed_endpoints,39659
npd_r2,wire_length_um,422499
npd_r3,bench_round_cycles,751
npd_r3,cell_area_um2,8166.97
npd_r3,core_area_um2,27425
npd_r3,die_area_um2,28904.4
npd_r3,excepted_endpoints,0
npd_r3,exceptions,1
npd_r3,hold_slack_ns,0.00719
npd_r3,period_ns,0.833
npd_r3,power_mw,80.3915
npd_r3,setup_slack_ns,0.014069
npd_r3,synth_cells,55016
npd_r3,timed_endpoints,39723
npd_r3,wire_length_um,426559
