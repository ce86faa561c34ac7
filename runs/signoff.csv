name,figure,value
fce,bench_beats_per_cycle,1
fce,bench_cleared_tile_cycles,2
fce,cell_area_um2,13742.7
fce,core_area_um2,38496.8
fce,die_area_um2,39373.1
fce,excepted_endpoints,2350
fce,exceptions,18
fce,hold_slack_ns,-0.110243
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,157.199
fce,setup_slack_ns,-0.165489
fce,synth_cells,80125
fce,timed_endpoints,83151
fce,wire_length_um,769256
