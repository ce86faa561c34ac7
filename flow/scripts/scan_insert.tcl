read_db $::env(FCE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FCE_BUILD)/reports
file mkdir $reports

# synchronizer scopes from synthesis
set sync_scopes {}
set sync_file [open $::env(FCE_SYNC)]
foreach line [split [read $sync_file] \n] {
  if {[string trim $line] ne ""} { lappend sync_scopes [string trim $line] }
}
close $sync_file

# the database escapes brackets in names, synthesis does not
proc in_sync_scope {name} {
  set name [string map {\\ {}} $name]
  foreach scope $::sync_scopes {
    if {[string first "$scope." $name] == 0} { return 1 }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop with a scan twin, DFFHQNx2_ASAP7_75t_R to SDFHx2_ASAP7_75t_R and so on
set swapped {}
set kept_sync {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
  set name [$inst getName]
  if {[string match SDF* $master_name]} {
    dict incr swapped "$master_name, already"
    continue
  }
  if {[in_sync_scope $name]} {
    lappend kept_sync "$name $master_name"
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    lappend no_twin "$name $master_name"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend no_twin "$name $master_name"
    continue
  }

  # the scan flop takes the old one's name, nets, fence and place
  $inst rename "$name.unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group addInst $scan_flop }
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  dict incr swapped "$master_name -> [$twin getName]"
}

# supplies of the new flops, once the grid exists
if {[llength [$block getGlobalConnects]]} {
  global_connect
}

set report [open $reports/scan_insert.rpt w]
puts $report "swapped flops"
dict for {pair count} $swapped { puts $report [format "  %-50s %6d" $pair $count] }
puts $report "synchronizer flops left out: [llength $kept_sync]"
foreach line [lsort $kept_sync] { puts $report "  $line" }
puts $report "flops without a scan twin: [llength $no_twin]"
foreach line [lsort $no_twin] { puts $report "  $line" }
close $report

# a functional flop left out of the chains is an error
if {[llength $no_twin]} {
  utl::error FLW 101 "[llength $no_twin] flops outside the synchronizers have no scan twin, see $reports/scan_insert.rpt"
}
utl::info FLW 102 "[tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped, [llength $kept_sync] synchronizer flops left out"

write_db $::env(FCE_OUT)
