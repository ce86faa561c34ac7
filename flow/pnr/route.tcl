source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

load_stage_corners
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]
parasitics_setup
set_dont_use $dont_use_cells

# Scan stitching moves each scan_out port onto its chain's last flop, but
# leaves the port's old buffer driving a net of the port's name. The written
# netlist then gives the port two drivers, so the buffer, its net and a tie
# cell left without loads go here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet] || [llength [$net getBTerms]]} continue
    if {[llength [signal_iterms $net INPUT]]} continue
    foreach driver [signal_iterms $net OUTPUT] {
        set inst [$driver getInst]
        set feeds [lmap iterm [signal_iterms_of $inst INPUT] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach feed $feeds {
            if {[llength [signal_iterms $feed INPUT]] || [llength [$feed getBTerms]]} continue
            foreach tie [signal_iterms $feed OUTPUT] { odb::dbInst_destroy [$tie getInst] }
            odb::dbNet_destroy $feed
        }
    }
    odb::dbNet_destroy $net
    utl::info FLW 43 "[$bterm getName]: stale port buffer removed"
}

lassign [type_route_nets] tree_nets upper_nets l2rtn_nets

# Upper tree nets keep twice the spacing on their layers against coupling.
# Run D4's tree, with about 2,800 nets under such rules, left global route
# disabling them one net a round without end; this tree has a few hundred.
# Every other net routes with the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
create_ndr -name clock_spacing -spacing { *2 }
foreach net $upper_nets {
    assign_ndr -ndr clock_spacing -net [$net getName]
}
utl::info FLW 42 "[llength $upper_nets] upper clock nets on $bus_layers with double spacing,\
    [expr {[llength $tree_nets] - [llength $upper_nets]}] leaf nets as signals"

# An overflow is a miss, and the stage then goes on with the congested
# route, so that detailed route, the GDS and sign-off still show the rest.
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt \
    -congestion_iterations $congestion_iterations -allow_congestion -verbose
foreach net $tree_nets {
    $net setSigType CLOCK
}
estimate_parasitics -global_routing
utl::info FLW 40 [format "global route: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Setup is repaired here by sizing and threshold swaps only, so that cells
# keep their places and only the nets of resized cells are routed again.
# On the global route of d35cb5d (12 threads) this took TNS from -20.2 to
# -11.0 ns and 853 failing endpoints to 613, with the worst path as it was.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set grt_repair_passes 3
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $grt_repair_passes \
    -sequence sizeup,swap,vt_swap -phases LEGACY
set held {}
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
legalize_after_repair
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_repair_congestion.rpt
estimate_parasitics -global_routing
utl::info FLW 73 [format "after sizing: worst setup slack %.1f ps, total %.1f ps, %d endpoints, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Slew and capacitance are not repaired here. Run H repaired them here on
# global-route parasitics (1,887 buffers in 792 nets, legalized with the
# 150 um fallback) and routed the whole design again, which raised the
# overflow from 4,889 to 14,461 and left detailed route 39,969 violations.
# Electrical repair now ends the clock tree stage, and what the detours of
# this route add stands for sign-off's electrical check.
foreach net $l2rtn_nets {
    $net setSigType SIGNAL
    $net setDoNotTouch 0
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/route_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_grt_timing.rpt
utl::info FLW 41 [format "reported: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_db $::env(FCE_OUT)
