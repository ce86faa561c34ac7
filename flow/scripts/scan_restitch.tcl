# Scan chains in clock-leaf order, after the clock tree.
#
# Placement stitches each chain along a snake of thin horizontal bands, so
# consecutive flops often hang on different leaves of the tree. Their skew
# then beats the clock-to-Q delay, and hold repair spent 3,088 of the 6,459
# hold buffers of run N's clock tree stage on scan inputs. Here each chain
# keeps its flops, its first and last flop and its port wiring, and the flops
# between are put in order of their clock leaf (the cell that drives the
# flop's clock pin), leaves in a snake of bands, and each leaf's flops by
# nearest neighbour. Most hops are then between flops of one leaf.
#
# The l2rtn stage registers stay in bit order, as placement chained them:
# only runs of other flops are put in order. The last flop of a chain, whose
# output reaches scan_out, also stays.

namespace eval scan_restitch {}

# the scan flop whose SI pin a net reaches, directly or through buffers that
# an electrical repair put on it
proc scan_restitch::next_flop {net} {
  set todo [list $net]
  set seen {}
  set found {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return $found
}

# a dont_touch net (the l2rtn stages' outputs) is lifted for one connection
proc scan_restitch::held {net script} {
  set hold [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $hold
}

proc scan_restitch::chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head ""
  while {1} {
    set found [next_flop $net]
    if {[llength $found] != 1} break
    set si [lindex $found 0]
    if {$head eq ""} { set head [$si getNet] }
    set flop [$si getInst]
    lappend flops $flop
    if {[llength $flops] > 100000} { utl::error FLW 211 "chain $chain does not end" }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  return [list $head $flops]
}

proc scan_restitch::leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc scan_restitch::restitch {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
  set stage {}
  foreach port {l2rtn_in l2rtn_out} {
    foreach inst [passthru_stage [bus_ports $port]] { dict set stage [$inst getName] 1 }
  }
  set leaf_band [ord::microns_to_dbu $::scan_leaf_band]
  set before 0
  set after 0
  set moved_total 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set traced 0
  set report [open $::env(FCE_BUILD)/reports/scan_restitch.rpt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_flops $chain] head flops
    if {[llength $flops] < 3} { utl::error FLW 212 "chain $chain: [llength $flops] flops traced" }
    incr traced [llength $flops]
    # runs of flops that may move: not stage registers, not the last flop
    set order {}
    set run {}
    set last [lindex $flops end]
    foreach flop [lrange $flops 0 end-1] {
      if {[dict exists $stage [$flop getName]]} {
        if {[llength $run]} { lappend order [sorted_run $run $core $leaf_band]; set run {} }
        lappend order [list $flop]
      } else {
        lappend run $flop
      }
    }
    if {[llength $run]} { lappend order [sorted_run $run $core $leaf_band] }
    set new [concat {*}$order [list $last]]
    if {[llength $new] != [llength $flops]} { utl::error FLW 213 "chain $chain: order lost flops" }
    set hops_before [leaf_changes $flops]
    set hops_after [leaf_changes $new]
    incr before $hops_before
    incr after $hops_after
    # rewire: every SI leaves its net, then joins the output of the flop before it
    foreach flop $new {
      set si [$flop findITerm SI]
      set net [$si getNet]
      if {$net ne "NULL"} { held $net { $si disconnect } }
    }
    set previous $head
    set moved 0
    set index 0
    foreach flop $new {
      set si [$flop findITerm SI]
      held $previous { $si connect $previous }
      if {$flop ne [lindex $flops $index]} { incr moved }
      set previous [[$flop findITerm QN] getNet]
      incr index
    }
    incr moved_total $moved
    puts $report [format "chain %2d  %6d flops  %5d moved  leaf changes %5d before, %5d after" \
      $chain [llength $new] $moved $hops_before $hops_after]
  }
  if {$traced != $scan_flops} { utl::error FLW 214 "chains hold $traced of $scan_flops scan flops" }
  # buffers left driving nothing once their scan input moved
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  puts $report "leaf changes along the chains: $before before, $after after; $moved_total flops moved; $removed unloaded buffers removed"
  close $report
  utl::info FLW 210 "scan chains in clock-leaf order: $before leaf changes before, $after after, $moved_total flops moved, $removed unloaded buffers removed"
}

proc scan_restitch::snake_key {x y origin_x origin_y band} {
  set row [expr {($y - $origin_y) / $band}]
  list $row [expr {$row % 2 ? -($x - $origin_x) : ($x - $origin_x)}]
}

proc scan_restitch::sorted_run {run core leaf_band} {
  # flops by leaf, leaves in a snake of bands by the leaf cell's place
  set members {}
  set keyed {}
  foreach flop $run {
    set leaf [leaf $flop]
    set name [expr {$leaf eq "" ? "" : [$leaf getName]}]
    if {![dict exists $members $name]} {
      if {$leaf eq ""} {
        set key [list 0 0]
      } else {
        lassign [$leaf getLocation] lx ly
        set key [snake_key $lx $ly [$core xMin] [$core yMin] $leaf_band]
      }
      lappend keyed [concat $key [list $name]]
    }
    dict lappend members $name $flop
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  # each leaf's flops by nearest neighbour, from the flop nearest the last one
  set order {}
  set at ""
  foreach item $keyed {
    set left [lsort -command compare_names [dict get $members [lindex $item 2]]]
    while {[llength $left]} {
      set best 0
      if {$at ne ""} {
        lassign $at ax ay
        set best_distance ""
        set index 0
        foreach flop $left {
          lassign [$flop getLocation] fx fy
          set distance [expr {abs($fx - $ax) + abs($fy - $ay)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set at [$flop getLocation]
    }
  }
  return $order
}

proc scan_restitch::compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc scan_restitch::leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [leaf $flop]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}
