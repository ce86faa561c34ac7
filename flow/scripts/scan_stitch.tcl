namespace eval scan_stitch {}

# clock port and edge of a flop, through clock gates, buffers and inverters
proc scan_stitch::clock_domain {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $edge] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 201 "no clock port found for [$inst getName]"
}

proc scan_stitch::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Placement holds some nets (the l2rtn stages) as dont_touch. A scan input
# joins such a net next to its driver, so the hold is lifted for that one
# connection and put back.
proc scan_stitch::held {net script} {
  set hold [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $hold
}

# placement sessions source this file, so its work stays in a procedure of its own
proc scan_stitch::stitch {} {
  set block [ord::get_db_block]
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

  # scan flops by domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_domain $inst] $inst
  }
  set flop_count 0
  dict for {domain insts} $domains { incr flop_count [llength $insts] }

  # chains by share of flops, at least one each, the main clock first
  set shares {}
  set given 0
  foreach domain [lsort [dict keys $domains]] {
    set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $domain]] / $flop_count))}]
    dict set shares $domain $share
    incr given $share
  }
  set main ""
  dict for {domain insts} $domains {
    if {$main eq "" || [llength $insts] > [llength [dict get $domains $main]]} { set main $domain }
  }
  dict set shares $main [expr {[dict get $shares $main] + $chain_count - $given}]

  # each domain in a snake of horizontal bands, cut into equal runs
  set core [$block getCoreArea]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set chain 0
  set chains {}
  # The l2rtn stages stand one bit a row under their pins, so each stage is
  # chained in bit order as one run. A band-ordered chain would join rows
  # across columns, and those hops crowd M6 above the stage regions.
  set stage_keys {}
  foreach port {l2rtn_in l2rtn_out} {
    set bit 0
    foreach inst [passthru_stage [bus_ports $port]] {
      dict set stage_keys $inst [list $port [format %04d $bit]]
      incr bit
    }
  }

  foreach domain [lsort [dict keys $domains]] {
    set insts [dict get $domains $domain]
    set band [expr {max(1, int(2 * sqrt(double($core_width) * $core_height / [llength $insts])))}]
    set keyed {}
    set stage_first {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set row [expr {($y - [$core yMin]) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      if {[dict exists $stage_keys $inst]} {
        lassign [dict get $stage_keys $inst] port bit
        if {$bit == 0} { dict set stage_first $port [list $row $along] }
        lappend keyed [list {} {} "~$port.$bit" $inst]
      } else {
        lappend keyed [list $row $along [$inst getName] $inst]
      }
    }
    set keyed [lmap item $keyed {
      if {[lindex $item 0] eq {}} {
        set port [lindex [split [string range [lindex $item 2] 1 end] .] 0]
        lreplace $item 0 1 {*}[dict get $stage_first $port]
      } else {
        set item
      }
    }]
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
      lappend ordered [lindex $item 3]
    }
    set runs [dict get $shares $domain]
    for {set run 0} {$run < $runs} {incr run} {
      set first [expr {$run * [llength $ordered] / $runs}]
      set last [expr {($run + 1) * [llength $ordered] / $runs - 1}]
      dict set chains $chain [list $domain [lrange $ordered $first $last]]
      incr chain
    }
  }

  # stitch, each chain ending on a flop whose output drives no port
  set report [open $::env(FCE_BUILD)/reports/scan_chains.rpt w]
  dict for {chain entry} $chains {
    lassign $entry domain flops
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![llength [[output_net [lindex $flops $index]] getBTerms]]} break
    }
    if {$index < 0} {
      utl::error FLW 202 "chain $chain has no flop free to drive scan_out\[$chain\]"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      set old_net [$scan_input getNet]
      if {$old_net ne "NULL"} {
        held $old_net { $scan_input disconnect }
      }
      held $previous { $scan_input connect $previous }
      set previous [output_net $flop]
    }

    # scan_out leaves its tie cell, which goes once it drives nothing
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      held $old_net { $bterm disconnect }
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads && ![llength [$old_net getBTerms]]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old_net
      }
    }
    held $previous { $bterm connect $previous }

    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts $report [format "chain %2d  %-5s %-4s %6d flops  first %s  last %s" $chain {*}$domain [llength $flops] \
      [$first getName] [$last getName]]
  }
  close $report
  utl::info FLW 203 "$flop_count scan flops stitched into [dict size $chains] chains"
}

scan_stitch::stitch
