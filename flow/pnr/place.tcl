source flow/pnr/settings.tcl

load_stage
read_sdc $::env(FCE_SDC)
parasitics_setup
set_routing_layers -signal $signal_layers -clock $bus_layers
routing_adjustments
set_dont_use $dont_use_cells

# The l2rtn bus runs on M5 and M7, at two thirds of the placement estimate's
# resistance, over packing buffers where no repair cell can stand. Repair is
# kept off it here and judged at global route on its own layers. Scan
# stitching connects to these nets, so they are released for it.
proc hold_bus {state} {
    foreach net $::l2rtn_nets {
        $net setDoNotTouch $state
    }
}
set l2rtn_nets [bus_nets [passthru_stage [bus_ports l2rtn_in]]]
hold_bus 1

# Each stage's registers go one bit a row, column by column, so that bit i
# lies under its pin and both stages share its x. The long nets then run
# straight down without jogs on M6 at the corridor's ends.
proc arrange_stage {registers region_name} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion $region_name] getBoundaries] 0]
    set row_pitch [ord::microns_to_dbu $::row_height]
    set row_count [expr {([$box yMax] - [$box yMin]) / $row_pitch}]
    set columns [expr {int(ceil(double([llength $registers]) / $row_count))}]
    set site [ord::microns_to_dbu $::site_width]
    set column_pitch [expr {([$box xMax] - [$box xMin]) / $columns}]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set bit 0
    foreach register $registers {
        set x [expr {[$box xMin] + ($bit / $row_count) * $column_pitch / $site * $site}]
        set y [expr {[$box yMin] + ($bit % $row_count) * $row_pitch}]
        $register setOrient [dict get $orients $y]
        $register setLocation $x $y
        set inverter [stage_inverter $register]
        $inverter setOrient [dict get $orients $y]
        $inverter setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
        incr bit
    }
}

# Partial blockages over the north half of the free columns beside the header
# cache's banks: between the bus corridor and the first bank, and between
# banks that stand apart (settings.tcl, room_max_density).
proc header_cache_room {} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [find_macros fakeram_256x128 *hdr_cache*] {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set banks [lsort -integer -index 0 $banks]
    set corridor [lindex [[$block findRegion passthru_stage_1] getBoundaries] 0]
    set core [$block getCoreArea]
    set edges [list [$corridor xMax]]
    foreach bank $banks {
        lassign $bank xl xh
        lappend edges $xl $xh
    }
    set halo [ord::microns_to_dbu $::macro_halo]
    set boxes {}
    set first [lindex $banks 0]
    set yl [expr {([lindex $first 2] + [lindex $first 3]) / 2}]
    foreach {xh_left xl_right} [lrange $edges 0 end-1] {
        if {$xl_right - $xh_left > 4 * $halo} {
            set blockage [odb::dbBlockage_create $block $xh_left $yl $xl_right [$core yMax]]
            $blockage setMaxDensity $::room_max_density
            lappend boxes $blockage
            utl::info FLW 60 [format "room kept at %d%% in %.1f %.1f %.1f %.1f um" $::room_max_density \
                [ord::dbu_to_microns $xh_left] [ord::dbu_to_microns $yl] \
                [ord::dbu_to_microns $xl_right] [ord::dbu_to_microns [$core yMax]]]
        }
    }
    return $boxes
}
set room_blockages [header_cache_room]

# The placer counts every partial blockage's site fill against each region's
# free area as well: with the room above, each stage region's 2,208 cells
# (205 um2 in 935 um2) were placed at a target density of 0.86, and the
# timing-driven placement diverged in the north region (GPL-0307) on the
# netlist of commit aa3497d. The stage registers take their arranged places
# before global placement instead, fixed, and each region gives way to a hard
# blockage of its box, which keeps other cells out as the exclusive region
# did. The regions and their groups come back before legalization.
proc lift_stage_regions {} {
    set block [ord::get_db_block]
    set lifted {}
    foreach {ports name} [list [bus_ports l2rtn_in] passthru_stage_1 [bus_ports l2rtn_out] passthru_stage_2] {
        set registers [passthru_stage $ports]
        arrange_stage $registers $name
        set region [$block findRegion $name]
        set box [lindex [$region getBoundaries] 0]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set group [$block findGroup $name]
        set members [$group getInsts]
        foreach inst $members {
            $group removeInst $inst
            $inst setPlacementStatus FIRM
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        set blockage [odb::dbBlockage_create $block {*}$corners]
        lappend lifted [list $name $corners $members $blockage]
    }
    return $lifted
}
proc restore_stage_regions {lifted} {
    set block [ord::get_db_block]
    foreach entry $lifted {
        lassign $entry name corners members blockage
        odb::dbBlockage_destroy $blockage
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$corners
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
            $inst setPlacementStatus PLACED
        }
    }
}
set lifted_regions [lift_stage_regions]

# coarse placement, then the edge pins move next to their logic. The final
# revision brings every pin fixed from the base revision, and place_pins
# aborts on an assertion when no pin is left to place.
global_placement -skip_io -density $place_density
set free_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "FIRM"} { incr free_pins }
}
if {$free_pins} {
    apply_pin_constraints
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128
}

# Port buffers go in before the timing-driven placement, which spreads them
# with their logic: put in after it, 1,363 of them packed the rows along the
# edges in run F. The bus ports meet only their stage registers and stay
# direct. The scan ports get theirs after stitching, which would bypass a
# buffer on them. buffer_ports skips the inputs under case analysis, so those
# two get theirs by hand.
set block [ord::get_db_block]
set direct_nets {}
foreach port [concat [bus_ports l2rtn_in] [bus_ports l2rtn_out]] {
    lappend direct_nets [[$block findBTerm $port] getNet]
}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        if {[$bterm getNet] ne "NULL"} { lappend direct_nets [$bterm getNet] }
    }
}
foreach net $direct_nets { $net setDoNotTouch 1 }
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach net $direct_nets { $net setDoNotTouch 0 }
hold_bus 1
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# In shift, test_mode hands rst_n past the synchronizer, and its release is
# checked at the synchronizer's clear pins against the clock (removal). The
# functional constraints give these paths no hold check, while the functional
# bound through the copies' clear arcs pulls them short, so fixed delay cells
# stand in front of the clear pins of the two stages and the logic's copy from
# here on, and every stage times that bound with them. The west and east
# copies, which stand beside their interfaces (below), get theirs in the
# clock tree stage, and the ECO stage sizes the copies' cells on the routed
# wires. The cells and their nets are held, and each chain is fed by a plain
# buffer that repair may size, since no buffer can be put in front of a held
# pin.
proc net_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    utl::error FLW 82 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}
set held {}
foreach {name pins cells} {
    synchronizer {cdc.reset_sync.first_reg/RESETN cdc.reset_sync.second_reg/RESETN} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    core cdc.reset_sync.core_stage_reg/RESETN HB3xp67_ASAP7_75t_R
} {
    set loads [get_pins $pins]
    lassign [split [lindex $pins 0] /] first_load pin_name
    set load [[$block findInst $first_load] findITerm $pin_name]
    set stage [llength $cells]
    foreach cell $cells {
        incr stage -1
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name reset_delay_${name}_$stage \
            -net_name reset_delayed_${name}_$stage
        set inst [net_driver $load]
        lappend held $inst [$load getNet]
        set load [$inst findITerm A]
        set loads [get_pins [$inst getName]/A]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name reset_feed_$name -net_name reset_fed_$name
    lappend held [$load getNet]
}
foreach object $held {
    $object setDoNotTouch 1
}
if {[llength $held] != 8} { utl::error FLW 83 "expected 3 reset delay cells and 5 nets to hold, found [llength $held]" }

# The west and east reset copies drive only their interface's reset gates, so
# each is held beside the mean place of its gated outputs' pins. Left free,
# the placer puts them by the rst_n pin and the gates' inputs cross the die.
set core [$block getCoreArea]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set reset_copies {}
foreach {name ports} {
    cdc.reset_sync.interfaces.west_stage_reg {tb_ready cmp_ready}
    cdc.reset_sync.interfaces.east_stage_reg {axi_awvalid axi_wvalid axi_bready}
} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 80 "no reset copy $name" }
    set x 0
    set y 0
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $ports]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $ports]}]
    }
    set inset [ord::microns_to_dbu 6.0]
    if {$x - [$core xMin] < [$core xMax] - $x} {
        set x [expr {[$core xMin] + $inset}]
    } else {
        set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    set site [ord::microns_to_dbu $site_width]
    set row_pitch [ord::microns_to_dbu $row_height]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend reset_copies $inst
    utl::info FLW 81 [format "%s held at %.3f %.3f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

global_placement -timing_driven -routability_driven -density $place_density
foreach inst $reset_copies {
    $inst setPlacementStatus PLACED
}
foreach blockage $room_blockages {
    odb::dbBlockage_destroy $blockage
}
restore_stage_regions $lifted_regions
arrange_stage [passthru_stage [bus_ports l2rtn_in]] passthru_stage_1
arrange_stage [passthru_stage [bus_ports l2rtn_out]] passthru_stage_2

# scan chains by placement
hold_bus 0
source flow/scripts/scan_stitch.tcl
hold_bus 1

# scan port buffers, now that the chains reach their ports
set other_nets {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} { lappend other_nets [$bterm getNet] }
}
# A chain may end on an l2rtn stage register, whose output net is one of the
# held bus nets: run V's scan_out[8] stood on such a net without a buffer
# (sign-off's port_buffers). The bus is released for this buffering, which
# touches only the scan ports' nets, since every other port's net is held.
foreach net $other_nets { $net setDoNotTouch 1 }
hold_bus 0
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach net $other_nets { $net setDoNotTouch 0 }
hold_bus 1

# electrical repair and a bounded setup repair before legalizing
# The mode's case analysis holds scan_en at 0, and repair passes over a
# constant net, so its 19,855 scan enable pins stood on one unbuffered net
# (run G's first placement). The repair runs with it lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -max_passes 4 -repair_tns 20
detailed_placement
check_placement -verbose
optimize_mirroring
hold_bus 0

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
utl::info FLW 10 [format "placed at SS: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {$worst * 1e12}] [expr {$total * 1e12}]]

write_db $::env(FCE_OUT)
