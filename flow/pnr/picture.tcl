source flow/pnr/settings.tcl

read_kit 0
read_db $::env(FCE_IN)
set block [ord::get_db_block]

proc coordinates_row {kind coordinates args} {
    return [join [concat $kind [lmap value $coordinates {ord::dbu_to_microns $value}] $args] "\t"]
}
proc box_row {kind box args} {
    return [coordinates_row $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$args]
}

set shapes_file $build/picture_shapes.tsv
set shapes [open $shapes_file w]
puts $shapes [box_row die [$block getDieArea]]
puts $shapes [box_row core [$block getCoreArea]]

# macros with the edge their pins sit on
foreach inst [block_macros] {
    set box [$inst getBBox]
    set pin_x 0.0
    set count 0
    foreach iterm [signal_iterms_of $inst INPUT] {
        set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
        incr count
    }
    set side [expr {$pin_x / max($count, 1) < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    puts $shapes [box_row macro $box $side [[$inst getMaster] getName]]
}
# registers keep their unit's name, so they show where each unit went
set units {passthru ahb_regs cdc tile_queue payload_queue tile_seq synth packer alloc hdr_cache axi_wr}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set unit ""
    foreach part [lrange [split [$inst getName] .] 0 end-1] {
        if {[string trimleft $part u_] in $units} { set unit [string trimleft $part u_] }
    }
    puts $shapes [box_row cell [$inst getBBox] $unit]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { puts $shapes [box_row region $box] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { puts $shapes [box_row pin $box] }
    }
}

# each gcell's usage over capacity, summed over the layers of each direction, the worse direction
# shown, and any layer's overflow over that
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
            lappend layers $layer [$layer getDirection]
        }
    }
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set sums {HORIZONTAL {0 0} VERTICAL {0 0}}
            set overflow 0.0
            foreach {layer direction} $layers {
                set layer_usage [$grid getUsage $layer $i $j]
                set layer_capacity [$grid getCapacity $layer $i $j]
                if {$layer_usage > $layer_capacity} {
                    set overflow [expr {max($overflow, double($layer_usage) / max($layer_capacity, 1))}]
                }
                lassign [dict get $sums $direction] usage capacity
                dict set sums $direction [list [expr {$usage + $layer_usage}] [expr {$capacity + $layer_capacity}]]
            }
            set worst $overflow
            foreach {direction sum} $sums {
                lassign $sum usage capacity
                if {$capacity > 0} { set worst [expr {max($worst, double($usage) / $capacity)}] }
            }
            set corners [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
            puts $shapes [coordinates_row gcell $corners [format %.3f $worst]]
        }
    }
}
close $shapes

set stage [file rootname [file tail $::env(FCE_IN)]]
exec klayout -zz -r flow/pnr/picture.py -rd shapes=$shapes_file \
    -rd layout=$reports/${stage}_layout.png -rd congestion=$reports/${stage}_congestion.png >@ stdout 2>@ stderr
