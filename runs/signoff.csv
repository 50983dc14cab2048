name,figure,value
smg,bench_cycles_per_set,2704
smg,cell_area_um2,476920
smg,core_area_um2,4.80121e+06
smg,die_area_um2,4.89169e+06
smg,excepted_endpoints,3404
smg,exceptions,15
smg,hold_slack_ns,0.077498
smg,max_delays_ns,10
smg,period_ns,12.207
smg,power_mw,112.423
smg,setup_slack_ns,0.255198
smg,synth_cells,33111
smg,timed_endpoints,49345
smg,wire_length_um,2.3887e+06
