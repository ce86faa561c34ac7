source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

load_stage_corners
set block [ord::get_db_block]

# The first session keeps every net that still has wires for the router's
# first three rounds and routes only the others among them. Like the route
# stage it goes on past round 3 to round 20 or to no violation. In runs Y
# and Z such a route stopped on DRT-1231, a kept net's pin without an access
# point in a router worker, after an hour or more. It then exits with status 3,
# and the Makefile starts a second session that takes every signal wire off
# and routes the whole block again from a new global route, typed and ruled
# as in the route stage. That took about as long as the partial route.
set route_all [expr {[info exists ::env(FCE_ROUTE_ALL)] && $::env(FCE_ROUTE_ALL)}]
set_routing_layers -signal $signal_layers
if {$route_all} {
    set wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    utl::info FLW 70 "every signal wire taken off ($wires nets), routed again from a new global route"
    lassign [type_route_nets] tree_nets upper_nets l2rtn_nets
    pin_access
    global_route -congestion_report_file $reports/eco_route_congestion.rpt \
        -congestion_iterations $congestion_iterations -allow_congestion -verbose
    foreach net $tree_nets {
        $net setSigType CLOCK
    }
    foreach net $l2rtn_nets {
        $net setSigType SIGNAL
        $net setDoNotTouch 0
    }
    set_routing_layers -signal $signal_layers
}

set eco_route_iterations 20
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_route_iterations \
        -or_seed 1 -verbose 1} message]} {
    if {!$route_all && [string match *DRT-1231* $message]} {
        utl::warn FLW 69 "ECO route stopped: $message"
        exit 3
    }
    error $message
}
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

write_db $::env(FCE_OUT)

# timing on the new wires, after the database is written
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(FCE_OUT)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
utl::info FLW 63 [format "after the ECO: worst setup slack %.1f ps, total %.1f ps, %d endpoints;\
    worst hold slack %.1f ps at SS, %.1f ps at FF, %d endpoints" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [sta::endpoint_violation_count min]]
