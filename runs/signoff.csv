name,figure,value
fce,bench_beats_per_cycle,1
fce,bench_cleared_runs_12_beats_per_cycle,0.892
fce,bench_cleared_tile_cycles,2
fce,cell_area_um2,13496.1
fce,core_area_um2,38496.8
fce,die_area_um2,39373.1
fce,excepted_endpoints,2356
fce,exceptions,18
fce,hold_slack_ns,-0.009383
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,160.562
fce,setup_slack_ns,-0.112169
fce,synth_cells,80584
fce,timed_endpoints,84961
fce,wire_length_um,779153
