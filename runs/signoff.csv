name,figure,value
doris,bench_estimate_cycles,131103
doris,cell_area_um2,976209
doris,core_area_um2,2.09656e+06
doris,die_area_um2,4.6913e+06
doris,excepted_endpoints,526
doris,exceptions,21
doris,hold_slack_ns,0.078742
doris,max_delays_ns,8
doris,period_ns,8.503
doris,power_mw,15.5138
doris,setup_slack_ns,0.61694
doris,synth_cells,45293
doris,timed_endpoints,58794
doris,wire_length_um,2.90324e+06
