name,figure,value
fce,bench_beats_per_cycle,1
fce,bench_cleared_tile_cycles,2
fce,cell_area_um2,14426.9
fce,core_area_um2,38362.9
fce,die_area_um2,39237.7
fce,excepted_endpoints,2350
fce,exceptions,18
fce,hold_slack_ns,-0.316095
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,163.043
fce,setup_slack_ns,-1.93826
fce,synth_cells,80040
fce,timed_endpoints,85389
fce,wire_length_um,1.15068e+06
