source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

# Extraction rewrites every wire of the block in connection order and drops
# the router's patch shapes on the way: all 149,524 of run X's routed
# database. Run X2 wrote its database after extracting, and sign-off's
# routing check found 21,197 M2 minimum-area violations in it. The routed
# database is therefore extracted in a session of its own that writes only
# the SPEF, and the ECO session extracts only once its database is written.
if {[file extension $::env(FCE_OUT)] eq ".spef"} {
    read_kit 0
    read_db $::env(FCE_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FCE_OUT)
    exit
}

load_stage_corners
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]
parasitics_setup
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_eco_slack {id when} {
    utl::info FLW $id [format "%s: worst setup slack %.1f ps, total %.1f ps, %d endpoints;\
        worst hold slack %.1f ps at SS, %.1f ps at FF, %d endpoints" $when \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
        [sta::endpoint_violation_count min]]
}

# the kit has one rule set, read for each corner, since a single read left
# fast-corner hold 6 ps off sign-off's
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FCE_SPEF)
}
report_eco_slack 61 "routed"

# pins and places before the repair
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] $shapes]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# Fillers leave no free site, and the placer refuses to legalize among them,
# so they go before the repair and are placed again after the route.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connected [$net getName] [net_pins $net]
}


# The delay cells in front of the three reset copies' clear pins were chosen
# on estimated wires. Each is now the smallest that keeps rst_n's removal in
# shift at least 15 ps in hand at SS and FF on the routed wires, timed in a
# session of its own with the shift constraints, since every cell it saves
# is functional margin on the same path through the copy's clear arc.
set choices $reports/eco_reset_delays.txt
exec env FCE_OUT=$choices openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/pnr/reset_delays.tcl \
    >& $build/logs/eco_reset_delays.log
set chosen {}
set report [open $choices]
foreach line [split [string trim [read $report]] \n] {
    lassign $line name inst cell slow fast
    if {![dict exists $chosen $name] && min($slow, $fast) >= 15.0} { dict set chosen $name [list $inst $cell $slow $fast] }
    set last($name) [list $inst $cell $slow $fast]
}
close $report
foreach name {core west east} {
    if {![info exists last($name)]} { utl::error FLW 87 "no removal figures for the $name copy in $choices" }
    if {![dict exists $chosen $name]} { dict set chosen $name $last($name) }
    lassign [dict get $chosen $name] inst cell slow fast
    set delay [$block findInst $inst]
    $delay setDoNotTouch 0
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
    $delay setDoNotTouch 1
    utl::info FLW 85 [format "%s copy: %s in front of its clear pin, removal in shift %.1f ps at SS and %.1f ps at FF" \
        $name $cell $slow $fast]
}
report_eco_slack 88 "after the reset delay cells"

# Incremental global route is opened before the repair, so that the nets
# the repair and the legalization change get new guides when it closes.
# Congestion is allowed throughout, or every net through an overflowing
# gcell would be routed again with them. The repair routes each cell that it
# inserts at once, and with the full congestion rounds every such route went
# over the whole congested design, so the rounds are cut.
set eco_congestion_iterations 5
set_routing_layers -signal $signal_layers
routing_adjustments
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# Slew and capacitance first, on the routed wires. The scan enable is
# released from its case analysis for this repair, as in placement and the
# tree stage: held at 0, its nets are not repaired, and in run Y the clock
# gates that the tree stage split (767) left its nets with 0.64 ns of slew at
# their SE pins (209 pins over the limit at sign-off). It aims 20% under
# the limits: on run AD's routed database it left 29 SE pins that sign-off
# read at 0.32 to 0.36 ns against 0.32 ns, at least 12.5% over what the
# repair took them for, so the margin must exceed 11%.
set eco_slew_margin 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The bus keeps its corridor wires through timing repair, as in the clock
# tree stage. Slew repair above may buffer a bus net between the two stages,
# which moves no cycle: in run Y two of them reached 0.58 and 0.38 ns at the
# second stage's D pins, held from every repair since the tree stage.
set l2rtn_nets [bus_nets [passthru_stage [bus_ports l2rtn_in]]]
foreach net $l2rtn_nets {
    $net setDoNotTouch 1
}

# Setup is repaired by sizing and threshold swaps only. Moves that rebuffer
# build a net's tree from its global route, and after a hold repair the first
# of them stopped the stage (RSZ-0074) on a net that hold buffers had split.
# A pin swap moves a load off the node where the extracted network ends, so
# the timer drops the wire's delay to it: swapping B and C of run AB's
# _096257_ read -304.3 ps as +196.2 ps with the same 357 um wire.
set eco_repair_passes 3
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $eco_repair_passes \
    -sequence sizeup,vt_swap -phases LEGACY

# hold keeps setup, and stops at its bound
set eco_hold_buffer_percent 1
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_repair_passes} message]} {
    utl::warn FLW 64 "hold repair stopped: $message"
}
set_dont_use $hold_delay_cells
foreach net $l2rtn_nets {
    $net setDoNotTouch 0
}

# Legalization moved 13,368 cells that the repair had not touched on run H's
# database, and each moved cell loses its wires. Cells that kept their master
# are held in place, so that only the added and resized ones move.
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
    } elseif {[lindex [dict get $placed $name] 0] ne [$inst getMaster]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
legalize_after_repair
foreach inst $held {
    $inst setPlacementStatus PLACED
}
utl::info FLW 62 "repair: $added cells added, $resized resized"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# A net keeps its wires unless one of its pins changed: a cell added,
# removed, moved, or given a master whose pins lie elsewhere. A threshold
# swap keeps every pin shape, so its nets stay as they are.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $placed $name] master origin orient
    if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient] ||
        ($master ne [$inst getMaster] && [pin_shapes $master] ne [pin_shapes [$inst getMaster]])} {
        lappend changed_cells $inst
    }
}
set rerouted {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set rerouted $name $net
    }
}

# The router cuts the die into workers of seven gcells, offset by 0, -2 and -5
# gcells in its first three rounds, and finds a kept net's pins by the wires
# that touch them. A wire that runs along a pin shape into a worker that holds
# none of the pin's access points stops it with DRT-1231, as on
# front.packer.merge[250]_reg/SE in run Y's first round, whose M2 pin crosses
# the worker edge at x = 55.86 um with a stub of its SE net on the far side,
# and on front.tile_queue.port_clear[42]_reg/D in run Z's third round, when
# only the first round's workers were checked. Such nets are routed again. The
# later rounds build workers only where markers stand.
proc routing_pin_shapes {mterm bottom_level} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level} {
                lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# master frame to die, for the orientations of rows
proc placed_point {inst x y} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    switch [$inst getOrient] {
        MX { set y [expr {[$master getHeight] - $y}] }
        MY { set x [expr {[$master getWidth] - $x}] }
        R180 { set x [expr {[$master getWidth] - $x}]; set y [expr {[$master getHeight] - $y}] }
    }
    return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

proc wire_segments {net} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} {
            set previous {}
            continue
        }
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$previous ne {} && [lindex $previous 2] eq $layer} {
            lappend segments $layer [lindex $previous 0] [lindex $previous 1] $x $y
        }
        set previous [list $x $y $layer]
    }
    return $segments
}

proc workers_of {x y} {
    set workers {}
    foreach offset $::worker_offsets {
        set column [expr {($x - $::worker_origin_x - $offset * $::gcell_width) / (7 * $::gcell_width)}]
        set row [expr {($y - $::worker_origin_y - $offset * $::gcell_height) / (7 * $::gcell_height)}]
        lappend workers "$offset,$column,$row"
    }
    return $workers
}

# a wire on the pin's own shape in a worker without its preferred access point
proc wire_off_access {segments iterm shapes} {
    set inst [$iterm getInst]
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
        lappend access {*}[workers_of {*}[placed_point $inst {*}[$point getPoint]]]
    }
    foreach {pin_layer xmin ymin xmax ymax} $shapes {
        lassign [placed_point $inst $xmin $ymin] x0 y0
        lassign [placed_point $inst $xmax $ymax] x1 y1
        set pin [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        foreach {layer wx0 wy0 wx1 wy1} $segments {
            if {$layer ne $pin_layer} continue
            set left [expr {max(min($wx0, $wx1), [lindex $pin 0])}]
            set bottom [expr {max(min($wy0, $wy1), [lindex $pin 1])}]
            set right [expr {min(max($wx0, $wx1), [lindex $pin 2])}]
            set top [expr {min(max($wy0, $wy1), [lindex $pin 3])}]
            if {$left > $right || $bottom > $top} continue
            foreach worker [concat [workers_of $left $bottom] [workers_of $right $top]] {
                if {$worker ni $access} { return 1 }
            }
        }
    }
    return 0
}

set gcell_x [[$block getGCellGrid] getGridX]
set gcell_y [[$block getGCellGrid] getGridY]
set worker_origin_x [lindex $gcell_x 0]
set worker_origin_y [lindex $gcell_y 0]
set gcell_width [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set gcell_height [expr {[lindex $gcell_y 1] - [lindex $gcell_y 0]}]
set worker_offsets {0 -2 -5}
set bottom_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set routing_pins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            set shapes [routing_pin_shapes $mterm $bottom_level]
            if {$shapes ne {}} { dict set routing_pins $mterm $shapes }
        }
    }
}
set off_access 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set segments {}
    foreach iterm [$net getITerms] {
        if {![dict exists $routing_pins [$iterm getMTerm]]} continue
        if {$segments eq {}} { set segments [wire_segments $net] }
        if {[wire_off_access $segments $iterm [dict get $routing_pins [$iterm getMTerm]]]} {
            dict set rerouted [$net getName] $net
            incr off_access
            break
        }
    }
}
utl::info FLW 68 "$off_access nets touch a pin away from its access point and are routed again"

dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr kept }
}
utl::info FLW 65 "[llength $changed_cells] cells changed pins, [dict size $rerouted] nets to route, $kept nets keep their wires"
report_eco_slack 67 "after the repair, before the route"

# The route of the changed nets is a stage of its own (eco_route.tcl), so
# that a route that stops can start again from this database.
write_db $::env(FCE_OUT)
