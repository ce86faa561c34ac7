source flow/pnr/settings.tcl
source flow/pnr/corners.tcl
source flow/pnr/clock_balance.tcl

load_stage_corners
read_sdc $::env(FCE_SDC)
parasitics_setup
set_dont_use $dont_use_cells

# One tie cell drove 425 constant inputs across the die, and another 97, with
# 3 ns of slew on the tie-low net at the clock tree stage (probe L). Each load
# gets a tie cell of its own.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set tie_library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $tie_library/$cell/$port
}

# The first stage's inverters drive the bus nets to the second stage, which
# repair leaves alone. As INVx1 they gave 385 ps of slew at the second stage
# against the limit of 320 ps (probe L).
foreach register [passthru_stage [bus_ports l2rtn_in]] {
    [stage_inverter $register] swapMaster [[ord::get_db] findMaster $stage_driver_cell]
}

# the l2rtn stage registers keep their places under the pins
set l2rtn_stages [concat [passthru_stage [bus_ports l2rtn_in]] [passthru_stage [bus_ports l2rtn_out]]]
foreach register $l2rtn_stages {
    $register setPlacementStatus FIRM
}

# The west and east reset copies stand beside their interfaces, far from the
# rst_n pin, and get the delay cells of their clear pins here (see place.tcl).
# Each cell stands beside its copy, fed by a plain buffer there, so that it
# sees a sharp edge and this stage's repair buffers rst_n's wire up to the
# feed with the cell in the functional bound. The cells and their nets are
# held, as in placement.
set block [ord::get_db_block]
set held {}
foreach name {west east} {
    set copy [$block findInst cdc.reset_sync.interfaces.${name}_stage_reg]
    set clear [$copy findITerm RESETN]
    insert_buffer -buffer_cell HB3xp67_ASAP7_75t_R -load_pins [get_pins [$copy getName]/RESETN] \
        -buffer_name reset_delay_$name -net_name reset_delayed_$name
    foreach iterm [[$clear getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$delay getName]/A] \
        -buffer_name reset_feed_$name -net_name reset_fed_$name
    foreach iterm [[[$delay findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set feed [$iterm getInst] }
    }
    foreach inst [list $delay $feed] {
        $inst setLocation [[$copy getBBox] xMin] [[$copy getBBox] yMin]
        $inst setPlacementStatus PLACED
    }
    lappend held $delay [$clear getNet] [[$delay findITerm A] getNet]
}
foreach object $held {
    $object setDoNotTouch 1
}

# The scan enable reaches all 19,198 scan flops. Case analysis holds it in the
# functional constraints, so placement's repair left it one net, which kept
# global route from converging. It is released for one repair here, which
# builds its buffer tree, with the bus held as in placement.
set l2rtn_nets [bus_nets [passthru_stage [bus_ports l2rtn_in]]]
foreach net $l2rtn_nets {
    $net setDoNotTouch 1
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
fence_join
detailed_placement

# Registers are placed. From here on every legalization leaves them, and the
# clock cells once they are placed, where they stand.
ctree_lock FIRM

# The tree builder would give each clock gate a tree of its own, two or three
# levels deeper than the registers' tree, and the macros one beside it. It
# builds down to the leaf drivers instead, and leaves the leaf nets alone.
set leaf_nets {}
foreach clock_port {clk hclk} {
    lappend leaf_nets {*}[ctree_leaf_level $clock_port]
}
set_cts_config -skip_nets [lmap net $leaf_nets {$net getName}]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -repair_clock_nets -no_insertion_delay \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

set_propagated_clock [all_clocks]
fence_join
legalize_after_repair
ctree_lock FIRM
estimate_parasitics -placement
set port_registers [ctree_port_registers]
foreach clock_port {clk hclk} {
    utl::info FLW 44 "tree built:\n[ctree_summary $clock_port $port_registers]"
}

foreach clock_port {clk hclk} {
    ctree_trim $clock_port
}
legalize_after_repair
ctree_lock FIRM
estimate_parasitics -placement
foreach clock_port {clk hclk} {
    utl::info FLW 45 "sized:\n[ctree_summary $clock_port $port_registers]"
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clk_arrivals {}
foreach kind {ungated gated} {
    lappend clk_arrivals {*}[lmap pin [dict get [ctree_sink_groups clk $port_registers] $kind] {ctree_arrival $pin}]
}
ctree_macro_clocks [ctree_mean $clk_arrivals]
foreach clock_port {clk hclk} {
    utl::info FLW 46 "macros clocked:\n[ctree_summary $clock_port $port_registers]"
}

# scan chains in clock-leaf order, before hold repair (scan_restitch.tcl)
source flow/scripts/scan_restitch.tcl
scan_restitch::restitch
# the chains' nets changed under the estimated parasitics
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
utl::info FLW 32 [format "tree built: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[info exists ::env(FCE_STOP_AFTER_TREE)]} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_probe_timing.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/cts_probe_timing.rpt
    write_db $::env(FCE_OUT)
    exit
}

# repair after the tree, the bus still held
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes
# hold repair keeps setup, and stops at its bound
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 35 "hold repair stopped: $message"
}
# Slew and capacitance are repaired here, on placement estimates, with the bus
# still held. In run H the route stage repaired them on global-route
# parasitics (1,887 buffers), and the whole route that their legalization
# called for overflowed 14,461 times against 4,889 before it. The scan
# enable and test mode are released for it: the clock gates split above share
# the scan enable's nets, and held at 0 those nets were left with 0.64 ns of
# slew at 767 SE pins (run Y, 209 pins over the limit at sign-off).
# The repair aims 20% under the limits. With none, sign-off read 29 SE pins
# of split clock gates at 0.32 to 0.36 ns against 0.32 ns on run AD's
# extracted wires, up to 12% over a limit that both repairs had met.
set cts_slew_margin 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net $l2rtn_nets {
    $net setDoNotTouch 0
}
fence_join
legalize_after_repair

check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.rpt
utl::info FLW 33 [format "after repair: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

ctree_lock PLACED
write_db $::env(FCE_OUT)
