name,figure,value
smg,bench_cycles_per_set,2704
smg,cell_area_um2,491605
smg,core_area_um2,4.80121e+06
smg,die_area_um2,4.89435e+06
smg,excepted_endpoints,3386
smg,exceptions,17
smg,hold_slack_ns,0.125504
smg,max_delays_ns,10
smg,period_ns,12.207
smg,power_mw,98.2535
smg,setup_slack_ns,0.299191
smg,synth_cells,33750
smg,timed_endpoints,50970
smg,wire_length_um,2.45996e+06
smg_eco,bench_cycles_per_set,2704
smg_eco,cell_area_um2,491662
smg_eco,core_area_um2,4.80121e+06
smg_eco,die_area_um2,4.89435e+06
smg_eco,eco_cell_share,0.000631463
smg_eco,excepted_endpoints,3386
smg_eco,exceptions,17
smg_eco,hold_slack_ns,0.125504
smg_eco,max_delays_ns,10
smg_eco,period_ns,12.207
smg_eco,power_mw,98.2582
smg_eco,setup_slack_ns,0.299191
smg_eco,synth_cells,33750
smg_eco,timed_endpoints,50970
smg_eco,wire_length_um,2.46059e+06
smg_eco_fix,bench_cycles_per_set,2704
smg_eco_fix,cell_area_um2,493661
smg_eco_fix,core_area_um2,4.80121e+06
smg_eco_fix,die_area_um2,4.89435e+06
smg_eco_fix,eco_cells_changed,0
smg_eco_fix,excepted_endpoints,3360
smg_eco_fix,exceptions,15
smg_eco_fix,hold_slack_ns,0.100749
smg_eco_fix,max_delays_ns,10
smg_eco_fix,period_ns,12.207
smg_eco_fix,power_mw,98.6399
smg_eco_fix,setup_slack_ns,0.327073
smg_eco_fix,synth_cells,33225
smg_eco_fix,timed_endpoints,50968
smg_eco_fix,wire_length_um,2.45555e+06
smg_fix,bench_cycles_per_set,2704
smg_fix,cell_area_um2,493661
smg_fix,core_area_um2,4.80121e+06
smg_fix,die_area_um2,4.89435e+06
smg_fix,eco_cells_changed,0
smg_fix,excepted_endpoints,3360
smg_fix,exceptions,15
smg_fix,hold_slack_ns,0.100749
smg_fix,max_delays_ns,10
smg_fix,period_ns,12.207
smg_fix,power_mw,98.6436
smg_fix,setup_slack_ns,0.327073
smg_fix,synth_cells,33225
smg_fix,timed_endpoints,50968
smg_fix,wire_length_um,2.45508e+06
