name,figure,value
freesia_ralt,bench_period_cycles,4094
freesia_ralt,cell_area_um2,757151
freesia_ralt,core_area_um2,2.03704e+06
freesia_ralt,die_area_um2,4.43102e+06
freesia_ralt,excepted_endpoints,27116
freesia_ralt,exceptions,37
freesia_ralt,hold_slack_ns,0.037284
freesia_ralt,max_delays_ns,62
freesia_ralt,multicycles,6
freesia_ralt,period_ns,7.2727
freesia_ralt,power_mw,37.4795
freesia_ralt,setup_slack_ns,0.049075
freesia_ralt,synth_cells,41609
freesia_ralt,timed_endpoints,46525
freesia_ralt,wire_length_um,2.0537e+06
freesia_ralt_eco,bench_period_cycles,4094
freesia_ralt_eco,cell_area_um2,787226
freesia_ralt_eco,core_area_um2,2.03704e+06
freesia_ralt_eco,die_area_um2,4.43102e+06
freesia_ralt_eco,excepted_endpoints,27010
freesia_ralt_eco,exceptions,37
freesia_ralt_eco,hold_slack_ns,0.057055
freesia_ralt_eco,max_delays_ns,62
freesia_ralt_eco,multicycles,6
freesia_ralt_eco,period_ns,7.2727
freesia_ralt_eco,power_mw,54.8574
freesia_ralt_eco,setup_slack_ns,0.130521
freesia_ralt_eco,synth_cells,42226
freesia_ralt_eco,timed_endpoints,46289
freesia_ralt_eco,wire_length_um,2.00748e+06
