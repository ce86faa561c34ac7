source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The allocator's wide sums stay units of their own until ABC has mapped
# them. Mapped with the rest of the block, a 35-bit sum of two registers came
# out as a path of about 20 cells, and about 10 alone.
setattr -mod -set keep_hierarchy 1 *fce_sum*

# Register arrays are mapped to flops before flattening. Left to the flat
# pass, memory optimization dropped their constant bits and renumbered the
# rest, and rebuilt read-address registers without names, so the netlist's
# register names no longer matched the RTL's.
memory_collect
memory_map

# coarse, flat. State registers keep the RTL's encoding: the fsm pass
# re-encoded the header cache's two-bit bank select into three flops, whose
# next states no longer matched the RTL's registers one for one.
synth -flatten -nofsm -run :fine {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# constant operand bits and carries into each sum's own unit
opt_hier

# synchronizer scopes, which the scan swap leaves out
set sync_file [open $::env(RESULTS_DIR)/1_synth.sync w]
foreach path [tee -q -s result.string select -list t:\$scopeinfo] {
  set index [string first / $path]
  set top [string range $path 0 [expr {$index - 1}]]
  set scope [string range $path [expr {$index + 1}] end]
  set module [lindex [split [rtlil::get_attr -string $top $scope module] \$] 0]
  if {$module in $::env(FCE_SYNC_MODULES)} {
    puts $sync_file $scope
  }
}
close $sync_file

# fine. synth runs techmap in this pass, so the Kogge-Stone map of carry
# units must be given here too. With it given to the coarse pass alone,
# adders and compares were built with ripple carries.
synth -top $::env(DESIGN_NAME) -run fine:check {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops keep the names of their registers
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

# The AXI output registers keep their load as a select on their D inputs,
# because it comes from axi_awready and axi_wready, and a clock gate's enable
# would have about 190 ps less of the input budget than a D input.
dffunmap -ce-only c:axi_wr.axi_*

# clock gates for enabled register groups, opened by scan_en while shifting
clockgate -pos $::env(FCE_CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(FCE_CLOCK_GATE_MIN_FLOPS)

# The payload queue's sideband entries take gates too. clockgate passes over
# a selection that is not a whole module, so every other enable left is
# unmapped to a select first and the second pass finds only theirs.
set sideband $::env(FCE_CLOCK_GATE_SIDEBAND)
dffunmap -ce-only c:* c:${sideband}* c:${sideband}_read* %d %d
clockgate -pos $::env(FCE_CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(FCE_CLOCK_GATE_SIDEBAND_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach path [tee -q -s result.string select -list t:$::env(FCE_CLOCK_GATE_CELL)] {
  set index [string first / $path]
  set gate [string range $path [expr {$index + 1}] end]
  if {[string match {$*} $gate]} {
    connect -port $gate SE $::env(FCE_SCAN_ENABLE)
  }
}
yosys cd ..

# flops, only those with a scan twin
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# the sums back into the block
setattr -mod -unset keep_hierarchy *fce_sum*
flatten
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
