source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

# Each Liberty model is written in a session of its own, because with several
# corners loaded the fast model took the slow corner's clock-to-output, and so
# is each mode's SDC. Without FCE_CORNER or FCE_MODE the session extracts the
# parasitics and writes the SPEF and LEF.
set corner [expr {[info exists ::env(FCE_CORNER)] ? $::env(FCE_CORNER) : "SS"}]
read_kit 0
foreach lib [corner_liberty $corner] { read_liberty $lib }
read_db $::env(FCE_IN)
set stem [file rootname $::env(FCE_OUT)]

if {[info exists ::env(FCE_MODE)]} {
    # constraints of one mode, with the ports' reference pins on the built tree
    read_spef $::env(FCE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FCE_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(FCE_OUT)
} elseif {![info exists ::env(FCE_CORNER)]} {
    # The kit has one set of extraction rules and no RC corners, so this one
    # SPEF goes with the SS, TT and FF models alike.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stem.spef

    write_abstract_lef -bloat_occupied_layers $stem.lef
} else {
    # write_timing_model counts the clock port's driving cell into every arc,
    # although the parent drives that port with its own tree. The model is
    # written from a copy of the constraints without set_driving_cell.
    set sdc [open $::env(FCE_SDC)]
    set constraints [read $sdc]
    close $sdc
    set model_sdc $stem.model.sdc
    set sdc [open $model_sdc w]
    foreach line [split $constraints \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc $line }
    }
    close $sdc

    read_spef $::env(FCE_SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(FCE_OUT)
}
