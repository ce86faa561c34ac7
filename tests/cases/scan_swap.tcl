# scan_in[2] and scan_in[5] trade their first flops, so each chain unloads the other's pattern
set first_inputs {}
foreach chain {2 5} {
  set load [lindex [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet] 0] 0]
  lappend first_inputs [[lindex $load 1] findITerm SI]
}
lassign $first_inputs input_2 input_5
set net_2 [$input_2 getNet]
set net_5 [$input_5 getNet]
$input_2 disconnect
$input_5 disconnect
$input_2 connect $net_5
$input_5 connect $net_2
