name,figure,value
tic_tile,bench_cycles,23235
tic_tile,bench_words_per_cycle,1
tic_tile,cell_area_um2,3728.05
tic_tile,core_area_um2,6419.28
tic_tile,die_area_um2,6669.24
tic_tile,excepted_endpoints,0
tic_tile,exceptions,2
tic_tile,hold_slack_ns,0.009461
tic_tile,period_ns,1
tic_tile,power_mw,14.4503
tic_tile,setup_slack_ns,0.032108
tic_tile,synth_cells,27136
tic_tile,timed_endpoints,15129
tic_tile,wire_length_um,90768.9
tic_top,bench_cycles,23235
tic_top,bench_words_per_cycle,1
tic_top,cell_area_um2,5814.08
tic_top,core_area_um2,96607.8
tic_top,die_area_um2,96994.8
tic_top,excepted_endpoints,6
tic_top,exceptions,6
tic_top,hold_slack_ns,0.005075
tic_top,max_delays_ns,1
tic_top,period_ns,1
tic_top,power_mw,145.1
tic_top,setup_slack_ns,0.01226
tic_top,synth_cells,32606
tic_top,timed_endpoints,51209
tic_top,wire_length_um,311635
tic_top_eco,bench_cycles,23235
tic_top_eco,bench_words_per_cycle,1
tic_top_eco,cell_area_um2,5817.39
tic_top_eco,core_area_um2,96607.8
tic_top_eco,die_area_um2,96994.8
tic_top_eco,excepted_endpoints,6
tic_top_eco,exceptions,6
tic_top_eco,hold_slack_ns,0.004613
tic_top_eco,max_delays_ns,1
tic_top_eco,period_ns,1
tic_top_eco,power_mw,145.101
tic_top_eco,setup_slack_ns,0.01269
tic_top_eco,synth_cells,32709
tic_top_eco,timed_endpoints,51215
tic_top_eco,wire_length_um,312471
