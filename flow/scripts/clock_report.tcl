source flow/pnr/settings.tcl
source flow/pnr/corners.tcl

# one corner a session, so that no view mixes corners
set corner $::env(FCE_CORNER)
read_kit 0
foreach lib [corner_liberty $corner] { read_liberty $lib }
read_db $::env(FCE_IN)
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
set_propagated_clock [all_clocks]

# extracted on a routed database, estimated on a placed one
if {$::env(FCE_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    parasitics_setup
    estimate_parasitics -placement
}

set out $reports/clock_[file rootname [file tail $::env(FCE_IN)]]_$corner.rpt
report_clock_skew -setup > $out
report_clock_skew -hold >> $out
report_clock_latency >> $out
report_clock_min_period >> $out
utl::info FLW 60 "clock report at $corner in $out"
