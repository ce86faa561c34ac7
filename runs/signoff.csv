name,figure,value
fce,bench_beats_per_cycle,1
fce,cell_area_um2,14453.8
fce,core_area_um2,38362.9
fce,die_area_um2,39237.7
fce,excepted_endpoints,2350
fce,exceptions,18
fce,hold_slack_ns,-1.11266
fce,max_delays_ns,26.124
fce,period_ns,0.937
fce,power_mw,164.9
fce,setup_slack_ns,-2.43688
fce,synth_cells,79792
fce,timed_endpoints,85405
fce,wire_length_um,1.2797e+06
