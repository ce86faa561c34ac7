source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

read_kit 0
read_db $::env(FCE_IN)

# Detailed route ran only to its round 3 while global route overflowed (run
# E), so that one session reached sign-off. Since global route has no
# overflow the cut left 84 to 88 violations (runs X and Y, from 2,488 after
# round 2), which sign-off counted as routing violations, shorts and LVS
# shorts. The rounds after the third work only where markers stand, so the
# route goes on to round 20 or to no violation, whichever comes first.
set route_iterations 20

# the kit has no antenna diode, so only jumpers can repair
set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

write_db $::env(FCE_OUT)
