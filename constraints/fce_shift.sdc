set clk_period 10000
set hclk_period 10000

# clocks, both from the tester
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: chains shifting, every clock gate open, rst_n straight to the clk domain
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# clk: west, east, l2 read return and rst_n
set clk_inputs [get_ports -filter "direction == input" {tb_* cmp_* axi_* l2rtn_in* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {tb_* cmp_* axi_* l2rtn_out*}]
set_input_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# clk: test, chains 0 to 10
set clk_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# hclk: ahb-lite slave and hresetn
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: test, chain 11
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[11]}]

# hclk to clk. No chain holds flops of both clocks, so only functional paths
# cross, into synchronizer first stages or registers loaded from the held
# commit copy, as in the functional mode. One period bounds them, and hold
# does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn reaches the clk domain through a synchronizer's first stage only,
# with its input delay outside, so its bound is that delay plus one period.
set_max_delay [expr {0.3 * $hclk_period + $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# clk to hclk. The same synchronizers and held status copy in this direction.
# rst_n is a clk input here, and test_mode hands it past the hclk reset
# synchronizer to the hclk flops, so these exceptions also cover its paths to
# them and the removal check at that synchronizer's flops.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
