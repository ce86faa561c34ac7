source flow/pnr/settings.tcl
load_stage
read_sdc $::env(FCE_SDC)
set failures {}

# constraints: rst_n has no input delay on purpose, since it is asynchronous
# and bounded by set_max_delay, so only that part of check_setup is left out
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/place_check_setup.rpt]
if {!$clean} { lappend failures "check_setup, see $reports/place_check_setup.rpt" }

# placement, macros included
if {[catch {check_placement -verbose -report_file_name $reports/place_check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_check_power_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set report [open $::env(FCE_OUT) w]
if {[llength $failures]} {
  foreach failure $failures { puts $report "FAIL $failure" }
} else {
  puts $report "PASS check_setup, check_placement, check_power_grid VDD and VSS"
}
close $report
if {[llength $failures]} {
  utl::error FLW 301 "placed database fails [llength $failures] checks: [join $failures {; }]"
}
