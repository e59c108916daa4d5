name,figure,value
tic_tile,bench_cycles,23257
tic_tile,bench_words_per_cycle,1
tic_tile,cell_area_um2,3728.05
tic_tile,core_area_um2,6419.28
tic_tile,die_area_um2,6669.24
tic_tile,excepted_endpoints,0
tic_tile,exceptions,2
tic_tile,hold_slack_ns,0.009461
tic_tile,period_ns,1
tic_tile,power_mw,14.4491
tic_tile,setup_slack_ns,0.032108
tic_tile,synth_cells,27136
tic_tile,timed_endpoints,15129
tic_tile,wire_length_um,90768.9
