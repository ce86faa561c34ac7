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

# Synthesis maps every clock gate to ICGx1, which drove its own subtree so
# slowly that gated registers were clocked 380 ps after the gate itself
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# The tree builder puts macros on the clock gates' tree, clocked before the
# registers that they exchange data with. Their clock pins stay off the tree
# and are hung on the register tree's nearest leaf net afterwards.
set held_macro_pins [ctree_hold_macros]

# The tree builder puts clock gates on a tree of their own beside the register
# tree. Without insertion delay for them, the spread of register arrivals was
# 520 ps against 570 with it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -balance_levels -repair_clock_nets -no_insertion_delay

set_propagated_clock [all_clocks]
fence_join
estimate_parasitics -placement
ctree_hang_macros $held_macro_pins

# Registers behind the clock gates come two or three levels later than the
# ungated ones (about 200 ps in run C). Each ungated sink group gets a delay
# chain of its own up to the gated registers' median.
foreach clock_port {clk hclk} {
    estimate_parasitics -placement
    utl::info FLW 44 "before balance: [ctree_summary $clock_port]"
    set added [ctree_balance $clock_port $clock_sink_driver $clock_delay_cells $clock_balance_margin $clock_balance_rounds]
    utl::info FLW 45 "$clock_port: $added buffers balance the ungated sinks"
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The balance chains stand among the allocator's queue registers, where 15
# cells found no site within the default reach of about 27 um in run E, so
# this legalization takes the same reach and fallback as after repair.
fence_join
legalize_after_repair
estimate_parasitics -placement
foreach clock_port {clk hclk} {
    utl::info FLW 46 "after balance and legalization: [ctree_summary $clock_port]"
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
# called for overflowed 14,461 times against 4,889 before it.
repair_design
foreach net $l2rtn_nets {
    $net setDoNotTouch 0
}
fence_join
legalize_after_repair

# Legalization moved registers up to 96 um in run E, and a leaf net stretched
# after them reached 1.27 ns of clock slew at sign-off. Long clock wires get
# buffers again after the moves.
repair_clock_nets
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

foreach register $l2rtn_stages {
    $register setPlacementStatus PLACED
}
write_db $::env(FCE_OUT)
