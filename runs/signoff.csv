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
