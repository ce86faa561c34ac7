source flow/pnr/settings.tcl

proc microns {value} { ord::microns_to_dbu $value }
proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# x on the site grid, y on the M4 tracks that the macro pins sit on
proc put_macro {inst x y orient} {
    set x [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
}

# each macro starts at the placed top of the one below, since put_macro rounds
# up: from the unrounded sum the next one overlapped by 16 nm
proc stack_column {insts x y orient} {
    foreach inst $insts {
        put_macro $inst $x $y $orient
        set y [ord::dbu_to_microns [[$inst getBBox] yMax]]
    }
}

proc right_edge {inst} { ord::dbu_to_microns [[$inst getBBox] xMax] }

# left one mirrored, so both pin edges face the channel between them
proc facing_pair {insts x y {channel ""}} {
    if {$channel eq ""} { set channel $::channel_width }
    lassign $insts left right
    put_macro $left $x $y MY
    set left_edge [ord::dbu_to_microns [[$left getBBox] xMax]]
    put_macro $right [expr {$left_edge + $channel}] $y R0
}

proc soft_blockage {box} {
    lassign $box xl yl xh yh
    set blockage [odb::dbBlockage_create [ord::get_db_block] [microns $xl] [microns $yl] [microns $xh] [microns $yh]]
    $blockage setSoft
}

proc fence_region {name box cells} {
    lassign $box xl yl xh yh
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [microns $xl] [microns $yl] [microns $xh] [microns $yh]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}

read_kit
read_verilog $::env(FCE_IN)
link_design $design
set block [ord::get_db_block]

# standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# fixed outline, on whole sites and rows
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    utl::error FLW 8 "core $core_width x $core_height um is not whole sites and rows"
}
if {$core_width * $core_height < $macro_area + $cell_area / $target_utilization} {
    utl::warn FLW 9 [format "the outline holds %.1f um2 of standard cells at %.0f%%, the netlist has %.1f" \
        [expr {($core_width * $core_height - $macro_area) * $target_utilization}] [expr {100 * $target_utilization}] $cell_area]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set middle [expr {$die_width / 2}]
set corridor_left [expr {$middle - $corridor_width / 2}]
set corridor_right [expr {$middle + $corridor_width / 2}]

# macros, pins on their left edge at R0, so MY turns them east
set tile_queue [find_macros fakeregfile_64x64 *tile_queue*]
set payload_queue [find_macros fakeregfile_128x64 *payload_queue*]
set packing_buffers [find_macros fakeram7_64x256 *packer*]
set header_cache [find_macros fakeram_256x128 *hdr_cache*]
set owner_records [find_macros fakeram7_256x34 *alloc*]
foreach {group count} [list $tile_queue 2 $payload_queue 4 $packing_buffers 4 $header_cache 4 $owner_records 4] {
    if {[llength $group] != $count} {
        utl::error FLW 1 "expected $count macros in a group, found [llength $group]"
    }
}

# queues: two columns on the west edge, pins east, a pin channel between them
set column_a [lrange $payload_queue 0 2]
set column_b [concat [lrange $payload_queue 3 3] $tile_queue]
set queue_width [macro_width [lindex $column_a 0]]
stack_column $column_a $x0 $y0 MY
stack_column $column_b [expr {$x0 + $queue_width + $queue_channel_width}] $y0 MY

# packing buffers: two facing pairs stacked under the corridor
set buffer_width [macro_width [lindex $packing_buffers 0]]
set buffer_height [macro_height [lindex $packing_buffers 0]]
set pair_right [expr {$corridor_right - 2.0}]
set pair_left [expr {$pair_right - 2 * $buffer_width - $ring_channel_width}]
set stack_bottom [expr {$y0 + ($core_height - 2 * $buffer_height) / 2}]
# The upper pair stands four M4 tracks above the lower one. Abutted, the
# upper macros' lowest pin (rd_out[0], 48 nm above their edge) could only be
# reached by an M4 wire within spacing of the lower macros' blockage, and run Z's
# route kept those two violations through round 20.
set ring_stack_gap 0.192
facing_pair [lrange $packing_buffers 0 1] $pair_left $stack_bottom $ring_channel_width
facing_pair [lrange $packing_buffers 2 3] $pair_left [expr {$stack_bottom + $buffer_height + $ring_stack_gap}] $ring_channel_width

# header cache: two facing pairs flush with the north-east corner
set cache_width [macro_width [lindex $header_cache 0]]
set cache_height [macro_height [lindex $header_cache 0]]
# four sites of slack for the rounding of four macros to the site grid
set cache_left [expr {$x1 - 4 * $cache_width - 2 * $cache_channel_width - 4 * $site_width}]
set cache_bottom [expr {floor(($y1 - $cache_height) / 0.048) * 0.048}]
facing_pair [lrange $header_cache 0 1] $cache_left $cache_bottom $cache_channel_width
# the second pair backs onto the first one's placed east edge; from the
# unrounded sum it overlapped it by 34 nm (sign-off's macro check)
facing_pair [lrange $header_cache 2 3] [right_edge [lindex $header_cache 1]] $cache_bottom $cache_channel_width

# owner records: two facing pairs on the south edge below the header cache
facing_pair [lrange $owner_records 0 1] $cache_left $y0
facing_pair [lrange $owner_records 2 3] [right_edge [lindex $owner_records 1]] $y0

# l2rtn pins: even bits on M5, odd bits on M7, bit 0 at the west end, each output below its input
if {[llength [get_ports l2rtn_in*]] != $bus_width} {
    utl::error FLW 4 "l2rtn_in has [llength [get_ports l2rtn_in*]] bits, $bus_width planned"
}
set m7_start [expr {0.016 + ceil(($corridor_left - 0.016) / 0.064) * 0.064}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set pair_x [expr {$m7_start + ($bit / 2) * $bus_pair_pitch}]
    if {$bit % 2} {
        set layer M7
        set x [expr {$pair_x + 0.064}]
        set size [list 0.032 $pin_length]
    } else {
        set layer M5
        set x [expr {0.012 + round(($pair_x - 0.012) / 0.048) * 0.048}]
        set size [list 0.024 $pin_length]
    }
    place_pin -pin_name "l2rtn_in\[$bit\]" -layer $layer -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size $size
    place_pin -pin_name "l2rtn_out\[$bit\]" -layer $layer -location [list $x [expr {$pin_length / 2}]] -pin_size $size
}

# clock root beside l2rtn_in, resets next to it
set clock_x [expr {$corridor_left - 1.0}]
foreach {port offset} {clk 0.0 hclk 0.960 rst_n 1.920 hresetn 2.880} {
    set x [expr {0.012 + round(($clock_x - $offset - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
}
set root_keepout [list [expr {$clock_x - 6.0}] [expr {$y1 - 4.32}] $clock_x $y1]
soft_blockage $root_keepout

# the other pins by edge
set_pin_length -hor_length $pin_length -ver_length $pin_length
apply_pin_constraints
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128

# l2rtn stages in regions just inside the north and south edges
set stage_1 [passthru_stage [bus_ports l2rtn_in]]
set stage_2 [passthru_stage [bus_ports l2rtn_out]]
foreach {name registers at_top} [list passthru_stage_1 $stage_1 1 passthru_stage_2 $stage_2 0] {
    if {[llength [lsort -unique $registers]] != $bus_width || "" in $registers} {
        utl::error FLW 2 "$name has [llength [lsort -unique $registers]] registers for $bus_width bits"
    }

    # The inverters behind the registers go in the fence too. Left out, they
    # were pushed outside the exclusive region, and 420 of the 552 bus nets
    # detoured round its sides on M5 and M6 (run G).
    set inverters [lmap register $registers {stage_inverter $register}]
    if {"" in $inverters} {
        utl::error FLW 5 "$name: a register without an inverter behind it"
    }
    set cells [concat $registers $inverters]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set height [expr {ceil($area / $corridor_width / $passthru_density / $row_height) * $row_height}]
    if {$at_top} {
        set box [list $corridor_left [expr {$y1 - $height}] $corridor_right $y1]
    } else {
        set box [list $corridor_left $y0 $corridor_right [expr {$y0 + $height}]]
    }
    fence_region $name $box $cells
    utl::info FLW 3 "$name: [llength $registers] registers and their inverters in [format {%.2f x %.2f} $corridor_width $height] um"
}

# taps, with the macro keep-outs cut out of the rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts $report [format "standard cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core outside macros" \
    $cell_area $macro_area [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
foreach inst [block_macros] {
    set box [$inst getBBox]
    puts $report [format "%-60s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

write_db $::env(FCE_OUT)
