# Negative case for flow/check_floorplan. It spoils a placed database that
# passes the check in three ways, and the check must then exit 1 naming each:
# a packing buffer rotated to R90 (which also lands on cells in its keep-out),
# l2rtn_out[0] moved 0.64 um off its input bit, and tb_valid on the east edge.
#   FCE_IN=build/fce/3_place.odb FCE_OUT=build/flow2/negative.odb openroad -exit tests/cases/floorplan_negative.tcl
#   FCE_IN=build/flow2/negative.odb flow/check_floorplan
if {![info exists ::env(FCE_BUILD)]} { set ::env(FCE_BUILD) build/fce }
if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 1 }
source flow/pnr/settings.tcl

read_kit 0
read_db $::env(FCE_IN)
set block [ord::get_db_block]

set buffer [lindex [find_macros fakeram7_64x256 *packer*] 0]
$buffer setPlacementStatus PLACED
$buffer setOrient R90
$buffer setPlacementStatus FIRM

proc move_pin {name dx_dbu to_east} {
    set block [ord::get_db_block]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
    odb::dbBox_destroy $box
    if {$to_east} {
        set die [$block getDieArea]
        set width [expr {$xh - $xl}]
        set height [expr {$yh - $yl}]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] $yl [$die xMax] [expr {$yl + $width}]
    } else {
        odb::dbBox_create $pin $layer [expr {$xl + $dx_dbu}] $yl [expr {$xh + $dx_dbu}] $yh
    }
}
move_pin {l2rtn_out[0]} 640 0
move_pin tb_valid 0 1

write_db $::env(FCE_OUT)
