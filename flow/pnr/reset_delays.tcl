source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

# removal of rst_n in shift at the reset copies' clear pins, with each delay
# cell the ECO stage may put in front of them
# wires first, as sign-off reads them, since the port budgets follow the
# mean clock arrival that the constraints take as they are read
load_stage_corners
set ::clock_tree_built 1
parasitics_setup
if {[info exists ::env(FCE_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FCE_SPEF)
    }
} else {
    estimate_parasitics -placement
}
read_sdc constraints/fce_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(FCE_OUT) w]
foreach inst [$block getInsts] {
    if {![regexp {^reset_delay_(core|west|east)} [$inst getName] -> name]} continue
    set copy [expr {$name eq "core" ? "cdc.reset_sync.core_stage_reg" : "cdc.reset_sync.interfaces.${name}_stage_reg"}]
    set clear [get_pins $copy/RESETN]
    set original [get_name [get_property [get_cells [$inst getName]] liberty_cell]]
    $inst setDoNotTouch 0
    foreach cell $hold_delay_cells {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
        set slacks {}
        foreach corner {slow fast} {
            set paths [find_timing_paths -from [get_ports rst_n] -to $clear -path_delay min -corner $corner]
            if {![llength $paths]} { utl::error FLW 86 "no rst_n path to $copy/RESETN at $corner" }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
        puts $report [format "%s %s %s %.1f %.1f" $name [$inst getName] $cell {*}$slacks]
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
}
close $report
