set clk_period 937
set hclk_period 2500

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off, and rst_n reaches the clk domain only through its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# clk: west, tile buffer and compressor
set west_inputs [get_ports -filter "direction == input" {tb_* cmp_*}]
set west_outputs [get_ports -filter "direction == output" {tb_* cmp_*}]
set_input_delay {*}$clk_outside -max 330 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs
set_output_delay {*}$clk_outside -max 330 $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs

# clk: east, axi write port to the l2 fabric
set east_inputs [get_ports -filter "direction == input" axi_*]
set east_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 470 $east_inputs
set_input_delay {*}$clk_outside -min 0 $east_inputs
set_output_delay {*}$clk_outside -max 515 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# clk: l2 read return, north in and south out
set_input_delay {*}$clk_outside -max 420 [get_ports l2rtn_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports l2rtn_in*]
set_output_delay {*}$clk_outside -max 420 [get_ports l2rtn_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports l2rtn_out*]

# clk: test, chains 0 to 10 and test_mode
set clk_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# hclk: ahb-lite slave, with hresetn released on an hclk edge
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: test, chain 11, whose scan_en also serves the hclk flops
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[11]}]

# rst_n is asynchronous. Its assertion clears the synchronizers on clk and
# hclk and forces the ready and valid outputs low without a clock edge, and its
# release is retimed by each synchronizer's two stages, so every path from the
# pin is held to one clk period and has no hold check. The bound on the hclk
# synchronizer's clear path is what lets the hclk side see the reset within one
# clk period of the pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk to clk. Every path ends in the first stage of a two-flop synchronizer
# (the commit request and the status acknowledge) or in a clk register that
# loads from the holding copy only after the synchronized request, and the
# copy stays unchanged until the acknowledge returns. One clk period bounds the
# skew between the bits of that copy, and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also reaches the clk domain, through a synchronizer's first stage
# only. It keeps its AHB budget outside the block, so its bound is that budget
# plus one clk period.
set_max_delay [expr {1250 + $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# clk to hclk. The commit state, the status request and the domain's reset
# pass two-flop synchronizers, and the status copy is held from the request
# until its acknowledge, so the same bound applies in this direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
