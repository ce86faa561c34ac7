name,figure,value
fce,bench_beats_per_cycle,1
fce,bench_cleared_runs_12_beats_per_cycle,0.892
fce,bench_cleared_tile_cycles,2
fce,cell_area_um2,13480.7
fce,core_area_um2,38496.8
fce,die_area_um2,39373.1
fce,excepted_endpoints,2356
fce,exceptions,18
fce,hold_slack_ns,-0.006124
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,160.273
fce,setup_slack_ns,-0.08652
fce,synth_cells,81178
fce,timed_endpoints,85193
fce,wire_length_um,765267
