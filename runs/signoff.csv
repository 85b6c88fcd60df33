name,figure,value
doris,bench_estimate_cycles,131103
doris,cell_area_um2,962067
doris,core_area_um2,2.08554e+06
doris,die_area_um2,4.44889e+06
doris,excepted_endpoints,526
doris,exceptions,21
doris,hold_slack_ns,0.056089
doris,max_delays_ns,8
doris,period_ns,8.503
doris,power_mw,15.7388
doris,setup_slack_ns,0.203427
doris,synth_cells,44937
doris,timed_endpoints,58131
doris,wire_length_um,2.81166e+06
doris_eco1,bench_estimate_cycles,131103
doris_eco1,cell_area_um2,966469
doris_eco1,core_area_um2,2.08554e+06
doris_eco1,die_area_um2,4.44889e+06
doris_eco1,excepted_endpoints,530
doris_eco1,exceptions,21
doris_eco1,hold_slack_ns,0.01165
doris_eco1,max_delays_ns,8
doris_eco1,period_ns,8.503
doris_eco1,power_mw,15.3815
doris_eco1,setup_slack_ns,0.201664
doris_eco1,synth_cells,44916
doris_eco1,timed_endpoints,58329
doris_eco1,wire_length_um,2.83944e+06
doris_rel13,bench_estimate_cycles,131103
doris_rel13,cell_area_um2,964602
doris_rel13,core_area_um2,2.08554e+06
doris_rel13,die_area_um2,4.44889e+06
doris_rel13,excepted_endpoints,530
doris_rel13,exceptions,21
doris_rel13,hold_slack_ns,0.081311
doris_rel13,max_delays_ns,8
doris_rel13,period_ns,8.503
doris_rel13,power_mw,15.3313
doris_rel13,setup_slack_ns,0.940758
doris_rel13,synth_cells,44789
doris_rel13,timed_endpoints,58212
doris_rel13,wire_length_um,2.86457e+06
