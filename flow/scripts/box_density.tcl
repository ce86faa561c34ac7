# Standard-cell area over row area in boxes of the die, for a database named
# by DB (openroad -exit flow/scripts/box_density.tcl). Taps and fillers are
# left out; a cell counts with the part of it inside a box. The boxes are
# those of run V's record (the header cache's free columns and the band
# under it, in die coordinates of run N's floorplan).
read_db $env(DB)
set block [ord::get_db_block]
proc ov {a1 a2 b1 b2} { expr {max(0, min($a2,$b2) - max($a1,$b1))} }
set boxes {
  gap_n {141 120 154.4 155.6} ch1_n {171.1 120 185.1 155.6} ch2_n {218.6 120 232.6 155.6}
  gap_m {141 71.5 154.4 120} ch1_m {171.1 71.5 185.1 120} ch2_m {218.6 71.5 232.6 120}
  east_n {249.3 120 250 155.6} corr_n {107.6 120 141 155.6} west_of_corr_n {60 110 107.6 155.6}
  south_hdr {140 40 250 71.5}
}
set rows {}
foreach row [$block getRows] { set b [$row getBBox]; lappend rows [list [expr [$b xMin]/1000.0] [expr [$b yMin]/1000.0] [expr [$b xMax]/1000.0] [expr [$b yMax]/1000.0]] }
set insts {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  if {[string match TAPCELL* [$m getName]] || [string match FILL* [$m getName]]} continue
  set b [$inst getBBox]
  lappend insts [list [expr [$b xMin]/1000.0] [expr [$b yMin]/1000.0] [expr [$b xMax]/1000.0] [expr [$b yMax]/1000.0]]
}
foreach {name box} $boxes {
  lassign $box x1 y1 x2 y2
  set ra 0.0; set ca 0.0; set n 0
  foreach r $rows { lassign $r a b c d; set ra [expr {$ra + [ov $a $c $x1 $x2]*[ov $b $d $y1 $y2]}] }
  foreach r $insts { lassign $r a b c d; set o [expr {[ov $a $c $x1 $x2]*[ov $b $d $y1 $y2]}]; if {$o > 0} { set ca [expr {$ca + $o}]; incr n } }
  puts [format "%-16s rows %8.1f um2 cells %8.1f um2 (%5d) density %.3f" $name $ra $ca $n [expr {$ra > 0 ? $ca/$ra : 0}]]
}
