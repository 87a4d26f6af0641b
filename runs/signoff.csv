name,figure,value
freesia_ralt,bench_period_cycles,4094
freesia_ralt,cell_area_um2,802110
freesia_ralt,core_area_um2,2.03704e+06
freesia_ralt,die_area_um2,4.43102e+06
freesia_ralt,excepted_endpoints,26852
freesia_ralt,exceptions,37
freesia_ralt,hold_slack_ns,0.041633
freesia_ralt,max_delays_ns,62
freesia_ralt,multicycles,6
freesia_ralt,period_ns,7.2727
freesia_ralt,power_mw,55.8755
freesia_ralt,setup_slack_ns,0.123598
freesia_ralt,synth_cells,43158
freesia_ralt,timed_endpoints,46116
freesia_ralt,wire_length_um,2.02281e+06
