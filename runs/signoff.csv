name,figure,value
fce,bench_beats_per_cycle,1
fce,bench_cleared_runs_12_beats_per_cycle,1
fce,bench_cleared_tile_cycles,2
fce,bench_waiting_header_4_beats_per_cycle,1
fce,bench_waiting_header_6_beats_per_cycle,1
fce,bench_waiting_header_8_beats_per_cycle,1
fce,bench_waiting_header_tile_cycles,2
fce,cell_area_um2,14065.6
fce,core_area_um2,38496.8
fce,die_area_um2,39373.1
fce,excepted_endpoints,4100
fce,exceptions,18
fce,hold_slack_ns,-0.060259
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,161.039
fce,setup_slack_ns,-0.153742
fce,synth_cells,83253
fce,timed_endpoints,87435
fce,wire_length_um,809912
