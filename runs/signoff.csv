name,figure,value
smg,bench_cycles_per_set,2704
smg,cell_area_um2,493661
smg,core_area_um2,4.80121e+06
smg,die_area_um2,4.89435e+06
smg,excepted_endpoints,3360
smg,exceptions,15
smg,hold_slack_ns,0.100655
smg,max_delays_ns,10
smg,period_ns,12.207
smg,power_mw,98.637
smg,setup_slack_ns,0.327072
smg,synth_cells,33230
smg,timed_endpoints,50961
smg,wire_length_um,2.45022e+06
smg_eco,bench_cycles_per_set,2704
smg_eco,cell_area_um2,493661
smg_eco,core_area_um2,4.80121e+06
smg_eco,die_area_um2,4.89435e+06
smg_eco,eco_cell_share,0
smg_eco,excepted_endpoints,3360
smg_eco,exceptions,15
smg_eco,hold_slack_ns,0.100655
smg_eco,max_delays_ns,10
smg_eco,period_ns,12.207
smg_eco,power_mw,98.6333
smg_eco,setup_slack_ns,0.327072
smg_eco,synth_cells,33230
smg_eco,timed_endpoints,50961
smg_eco,wire_length_um,2.45068e+06
