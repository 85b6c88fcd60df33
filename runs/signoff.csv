name,figure,value
doris,bench_estimate_cycles,65579
doris,cell_area_um2,1.09864e+06
doris,core_area_um2,2.33246e+06
doris,die_area_um2,5.04146e+06
doris,excepted_endpoints,518
doris,exceptions,17
doris,hold_slack_ns,0.053969
doris,max_delays_ns,8
doris,period_ns,8.503
doris,power_mw,36.6453
doris,setup_slack_ns,0.878354
doris,synth_cells,59356
doris,timed_endpoints,42047
doris,wire_length_um,3.2385e+06
