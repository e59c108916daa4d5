name,figure,value
tic_tile,bench_cycles,23235
tic_tile,bench_words_per_cycle,1
tic_tile,cell_area_um2,3606.38
tic_tile,core_area_um2,6145.76
tic_tile,die_area_um2,6390.41
tic_tile,excepted_endpoints,0
tic_tile,exceptions,2
tic_tile,hold_slack_ns,0.010337
tic_tile,period_ns,1
tic_tile,power_mw,11.3662
tic_tile,setup_slack_ns,0.030321
tic_tile,synth_cells,24479
tic_tile,timed_endpoints,15129
tic_tile,wire_length_um,83280.3
tic_top,bench_cycles,23235
tic_top,bench_words_per_cycle,1
tic_top,cell_area_um2,5648.8
tic_top,core_area_um2,93598.6
tic_top,die_area_um2,93979.6
tic_top,excepted_endpoints,6
tic_top,exceptions,6
tic_top,hold_slack_ns,0.005081
tic_top,max_delays_ns,1
tic_top,period_ns,1
tic_top,power_mw,114.162
tic_top,setup_slack_ns,0.014118
tic_top,synth_cells,30375
tic_top,timed_endpoints,51254
tic_top,wire_length_um,301044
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
