source flow/pnr/settings.tcl

load_stage
read_sdc $::env(FCE_SDC)
parasitics_setup

# The router has no layer range per net, but it routes a net typed clock that
# reaches no register clock pin on the clock layers. The bus nets are typed so
# to keep them on M5 to M7, where they cross the packer without taking its
# M2 to M4 tracks. The clock tree's own trunk nets take the same range.
set stage_1 [passthru_stage [bus_ports l2rtn_in]]
set l2rtn_nets [bus_nets $stage_1]
foreach net $l2rtn_nets {
    $net setSigType CLOCK
}
utl::info FLW 20 "[llength $l2rtn_nets] l2rtn nets routed on $bus_layers"

set_routing_layers -signal $signal_layers -clock $bus_layers
routing_adjustments
# before the tree is built each clock is one net to every register: leave it out
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $congestion_iterations \
    -skip_large_fanout_nets $skip_fanout -allow_congestion -verbose

# where the bus went, pin access stacks count one gcell a layer
set lengths {}
foreach net $l2rtn_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]}]
    }
}
set report [open $reports/l2rtn_layers.rpt w]
puts $report "l2rtn route guides by layer, [llength $l2rtn_nets] nets"
foreach layer [lsort [dict keys $lengths]] {
    puts $report [format "%-4s %10.1f um" $layer [dict get $lengths $layer]]
}
close $report

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_timing.rpt
utl::info FLW 21 [format "global route at SS: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

write_db $::env(FCE_OUT)
