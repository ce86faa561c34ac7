# generates the table of cells, flops and area by unit in runs/synthesis.rst
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# every instance in fce and fce_front keeps a module of its own, and what
# lies below it is flattened into it
set units {}
foreach module [split [tee -q -s result.string select -list-mod *] \n] {
  if {[regexp {^[a-z_]+\$fce(\.front)?\.[a-z_]+$} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
    lappend units $module
  }
}

# the steps of synth.tcl from here on, without the netlist and the scan files
setattr -mod -set keep_hierarchy 1 *fce_sum*
memory_collect
memory_map

synth -flatten -nofsm -run :fine {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_hier
synth -top $::env(DESIGN_NAME) -run fine:check {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print

splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

opt -purge
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# The gates' scan enable stays open here, because scan_en is a port of fce
# alone. Nothing in a unit depends on it.
clockgate -pos $::env(FCE_CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(FCE_CLOCK_GATE_MIN_FLOPS)
set sideband $::env(FCE_CLOCK_GATE_SIDEBAND)
dffunmap -ce-only c:* c:${sideband}* c:${sideband}_read* %d %d
clockgate -pos $::env(FCE_CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(FCE_CLOCK_GATE_SIDEBAND_FLOPS)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
setattr -mod -unset keep_hierarchy *fce_sum*
flatten
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/unit_stat_yosys.txt stat {*}$lib_args

# standard cells and macros apart
package require json
proc module_stat {selection} {
  set stat_file $::env(RESULTS_DIR)/unit_stat.json
  tee -q -o $stat_file stat -json {*}$::lib_args {*}$selection
  set file [open $stat_file]
  set text [read $file]
  close $file
  # the liberty reader's messages come ahead of the json
  set text [string range $text [string first "\n\{" $text] end]
  return [dict get [::json::json2dict $text] modules]
}
set standard [module_stat */t:*_ASAP7_75t_*]
set every [module_stat {}]

# register groups, by name without bit and array indices
set groups {}
foreach path [split [tee -q -s result.string select -list t:DFF*] \n] {
  set index [string first / $path]
  if {$index < 0} {
    continue
  }
  set module [string range $path 0 [expr {$index - 1}]]
  set name [regsub -all {\[[0-9]+\]} [string range $path [expr {$index + 1}] end] {}]
  set name [regsub {_reg$} $name {}]
  if {![dict exists $groups $module $name]} {
    dict set groups $module $name 0
  }
  dict set groups $module $name [expr {[dict get $groups $module $name] + 1}]
}

# flops of each unit in the flat netlist, by the instance names of its registers
set flat_flops {}
set file [open $::env(FCE_FLAT_NETLIST)]
set netlist [read $file]
close $file
foreach {line name} [regexp -all -inline -line {^\s*DFF\S*\s+\\?(\S+)} $netlist] {
  set path [split $name .]
  if {[lindex $path 0] eq "front" && [llength $path] > 2} {
    set instance [join [lrange $path 0 1] .]
  } elseif {[llength $path] > 1} {
    set instance [lindex $path 0]
  } else {
    set instance {}
  }
  dict incr flat_flops $instance
}
unset netlist

# one row a unit, largest first, then the logic of fce_front and fce outside their units
proc count_cells {types pattern} {
  set count 0
  dict for {type number} $types {
    if {[string match $pattern $type]} {
      incr count $number
    }
  }
  return $count
}
set rows {}
set top_rows {}
set macro_area 0.0
foreach module [concat $units [list $::env(DESIGN_NAME)]] {
  set key \\$module
  set types [dict get $every $key num_cells_by_type]
  set cells [count_cells $types *_ASAP7_75t_*]
  set area [expr {$cells ? [dict get $standard $key area] : 0.0}]
  set macros [count_cells $types fake*]
  if {$macros} {
    set macro_area [expr {$macro_area + [dict get $every $key area] - $area}]
  }
  set instance [expr {$module eq $::env(DESIGN_NAME) ? {} : [regsub {^[^$]*\$fce\.} $module {}]}]
  set flat [expr {[dict exists $flat_flops $instance] ? [dict get $flat_flops $instance] : 0}]
  set row [list [lindex [split $module \$] 0] $instance $cells [count_cells $types DFF*] $flat \
    [count_cells $types ICG*] $area $macros $module]
  if {$module eq $::env(DESIGN_NAME) || [string match fce_front* $module]} {
    lappend top_rows [lreplace $row 0 0 "[lindex $row 0] (outside its units)"]
  } else {
    lappend rows $row
  }
}
set rows [concat [lsort -integer -decreasing -index 2 $rows] [lsort -index 0 $top_rows]]

# the flat netlist's totals
set flat_cells 0
set flat_area 0.0
set file [open $::env(FCE_FLAT_STAT)]
foreach line [split [read $file] \n] {
  regexp {^\s*([0-9]+)\s+\S+\s+cells$} $line -> flat_cells
  regexp {Chip area for module '[^']*': ([0-9.]+)} $line -> flat_area
}
close $file

proc grouped {value} {
  while {[regsub {^([0-9]+)([0-9]{3})} $value {\1,\2} value]} {}
  return $value
}

set report [open $::env(REPORTS_DIR)/unit_stat.txt w]
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
set first "* -"
foreach heading {unit instance "standard cells" flops "flops, flat netlist" "clock gates" "standard-cell area (um2)" macros} {
  puts $report "   $first $heading"
  set first "  -"
}
set totals {0 0 0 0 0.0 0}
foreach row $rows {
  lassign $row unit instance cells flops flat gates area macros
  puts $report "   * - ``$unit``"
  puts $report "     - ``[expr {$instance eq {} ? $::env(DESIGN_NAME) : $instance}]``"
  foreach value [list $cells $flops $flat $gates [format %.1f $area] $macros] {
    puts $report "     - [grouped $value]"
  }
  set totals [lmap total $totals value [list $cells $flops $flat $gates $area $macros] {expr {$total + $value}}]
}
lassign $totals cells flops flat gates area macros
puts $report "   * - sum"
puts $report "     -"
foreach value [list $cells $flops $flat $gates [format %.1f $area] $macros] {
  puts $report "     - [grouped $value]"
}
puts $report ""

set flat_standard [expr {$flat_cells - $macros}]
set flat_area [expr {$flat_area - $macro_area}]
puts $report [format "flat netlist: %s standard cells, %s um2, %s flops" \
  [grouped $flat_standard] [grouped [format %.1f $flat_area]] [grouped $flat]]
puts $report [format "sum of the units: %s standard cells (%+.1f%%), %s um2 (%+.1f%%), %s flops (%+d)" \
  [grouped $cells] [expr {100.0 * ($cells - $flat_standard) / $flat_standard}] \
  [grouped [format %.1f $area]] [expr {100.0 * ($area - $flat_area) / $flat_area}] [grouped $flops] [expr {$flops - $flat}]]
puts $report ""

# register groups of each unit
puts $report "register groups of 64 flops or more, before flattening"
foreach row $rows {
  set module [lindex $row end]
  if {![dict exists $groups $module]} {
    continue
  }
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 [dict get $groups $module]] {
    if {$count >= 64} {
      puts $report [format "  %-20s %-28s %5d" [lindex $row 0] $name $count]
    }
  }
}
close $report
