include = "signoff/fce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fce/1_synth.v"
odb = "build/fce/6_final.odb"
gds = "build/fce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_func.sdc"]
# The timer leaves preset and clear arcs untimed by default, and rst_n reaches the
# gated ready and valid outputs and the hclk synchronizer only through the reset
# copies' clear arcs, so the set_max_delay on rst_n needs them.
vars = { sta_preset_clear_arcs_enabled = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fce_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by placement, so the chains exist only in the layout"

# ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every write is one line-aligned 64-byte INCR burst of two full 32-byte beats with fixed attributes"

[[allow]]
what = "constant_output"
names = ["axi_awid[5]"]
reason = "AWID is the pending-write entry number, below 26 at PENDING_ENTRIES = 26, and the port is six bits wide so that 48 entries fit"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register slave answers every transfer with OKAY and holds a write during a commit with wait states instead"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map spans 256 bytes and the fabric's decoder selects the block by ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "axi_bresp[0]"]
reason = "a register slave ignores burst, protection and lock, a transfer is told by htrans[1] alone, and an error response by bresp[1] alone"

[[coverage.exclude]]
module = "fce_reset_sync"
text = ["test_mode ? rst_n : core_stage", "test_mode ? rst_n : west_stage", "test_mode ? rst_n : east_stage"]
reason = "test_mode is 1 only in scan, which the functional bench never enters. The scan shift simulation runs the netlist with it at 1, so that rst_n reaches the clk flops directly."

# rst_n in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode hands rst_n past both reset synchronizers in scan, so that the flops behind them stay controllable, and rst_n then reaches the hclk side's view of the clk domain's reset without a synchronizer. The tester holds rst_n steady while the chains shift"

# rst_n into the clk domain and the hclk side
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted and released asynchronously and reaches only the flops of cdc.reset_sync and cdc.hclk_reset_sync. In cdc.reset_sync these are the two synchronizer stages and the three copies behind them, whose outputs are the clk domain's synchronous reset and the inputs of the west and east reset gates. cdc.hclk_reset_sync has two stages and one copy on hclk, which tell the hclk side that the clk domain is in reset as soon as rst_n falls"

# hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "cdc.commit_request_reg", "cdc.status_acknowledge_reg", "cdc.event_acknowledge_reg", "cdc.event_flush_reg"]
to = ["cdc.clk_sync.first*"]
reason = "the AHB reset, the commit request, the status and event acknowledges and the event flush pass the two-flop synchronizer cdc.clk_sync"

[[crossing]]
scheme = "qualified"
from = ["cdc.held_config*", "cdc.held_head[*", "cdc.held_release*", "cdc.held_load_head_reg"]
reason = "the commit's holding copy is loaded only by a commit and stays unchanged until the acknowledge returns, and the clk side captures it only on the synchronized request"

# clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["cdc.reset_sync.core_stage_reg", "cdc.status_request_reg", "cdc.event_request_reg"]
to = ["cdc.hclk_sync.first*"]
reason = "the clk domain's reset state, the status request and the event request pass the two-flop synchronizer cdc.hclk_sync"

[[crossing]]
scheme = "other"
from = ["cdc.commit_state[*]_reg"]
to = ["cdc.hclk_sync.first*"]
reason = "the commit acknowledge is commit_state == COMMIT_DONE, a decode of the two state bits (COMMIT_WAIT 00, COMMIT_IDLE 01, COMMIT_DONE 10) ahead of cdc.hclk_sync. The state moves only 00 to 01, 01 to 10, 10 to 01 and any state to 00 in reset, so the one two-bit change (01 to 10) passes through 00 or 11, both 0, and the decode cannot pulse; a flop of its own would let the synchroniser scheme verify it"

[[crossing]]
scheme = "qualified"
from = ["cdc.held_halted_reg", "cdc.held_pool_stall_reg", "cdc.held_idle_reg", "cdc.held_unconfigured_reg", "cdc.held_head_line*", "cdc.held_events*"]
reason = "the status copy is loaded only while no report is in flight and stays unchanged until its acknowledge, and the hclk side captures it only on the synchronized request"

# W must carry a beat every cycle behind runs of 12 fully cleared tiles after each tile of four one-line
# superblocks (design review, row R4-14). The bench prints the rate and the goal holds it, since a failing bench
# run would leave coverage and mutants unjudged.
[[goal]]
figure = "bench_cleared_runs_12_beats_per_cycle"
min = 1.0

[power]
workload = "test=workload"
# the bench's steady-state window for beats_per_cycle, clk cycles 1368 to 16548
from_ns = 1300
to_ns = 15500
# feed points, written by flow/scripts/power_sources.py
sources.VDD = [["M9", 6.680, 3.000], ["M9", 6.680, 11.000], ["M9", 6.680, 19.000], ["M9", 6.680, 46.200], ["M9", 6.680, 54.200], ["M9", 6.680, 62.200], ["M9", 6.680, 89.400], ["M9", 6.680, 97.400], ["M9", 6.680, 105.400], ["M9", 6.680, 132.600], ["M9", 6.680, 140.600], ["M9", 6.680, 148.600], ["M9", 13.880, 3.000], ["M9", 13.880, 11.000], ["M9", 13.880, 19.000], ["M9", 13.880, 46.200], ["M9", 13.880, 54.200], ["M9", 13.880, 62.200], ["M9", 13.880, 89.400], ["M9", 13.880, 97.400], ["M9", 13.880, 105.400], ["M9", 13.880, 132.600], ["M9", 13.880, 140.600], ["M9", 13.880, 148.600], ["M9", 42.680, 3.000], ["M9", 42.680, 11.000], ["M9", 42.680, 19.000], ["M9", 42.680, 46.200], ["M9", 42.680, 54.200], ["M9", 42.680, 62.200], ["M9", 42.680, 89.400], ["M9", 42.680, 97.400], ["M9", 42.680, 105.400], ["M9", 42.680, 132.600], ["M9", 42.680, 140.600], ["M9", 42.680, 148.600], ["M9", 49.880, 3.000], ["M9", 49.880, 11.000], ["M9", 49.880, 19.000], ["M9", 49.880, 46.200], ["M9", 49.880, 54.200], ["M9", 49.880, 62.200], ["M9", 49.880, 89.400], ["M9", 49.880, 97.400], ["M9", 49.880, 105.400], ["M9", 49.880, 132.600], ["M9", 49.880, 140.600], ["M9", 49.880, 148.600], ["M9", 57.080, 3.000], ["M9", 57.080, 11.000], ["M9", 57.080, 19.000], ["M9", 57.080, 46.200], ["M9", 57.080, 54.200], ["M9", 57.080, 62.200], ["M9", 57.080, 89.400], ["M9", 57.080, 97.400], ["M9", 57.080, 105.400], ["M9", 57.080, 132.600], ["M9", 57.080, 140.600], ["M9", 57.080, 148.600], ["M9", 85.880, 3.000], ["M9", 85.880, 11.000], ["M9", 85.880, 19.000], ["M9", 85.880, 46.200], ["M9", 85.880, 54.200], ["M9", 85.880, 62.200], ["M9", 85.880, 89.400], ["M9", 85.880, 97.400], ["M9", 85.880, 105.400], ["M9", 85.880, 132.600], ["M9", 85.880, 140.600], ["M9", 85.880, 148.600], ["M9", 93.080, 3.000], ["M9", 93.080, 11.000], ["M9", 93.080, 19.000], ["M9", 93.080, 46.200], ["M9", 93.080, 54.200], ["M9", 93.080, 62.200], ["M9", 93.080, 89.400], ["M9", 93.080, 97.400], ["M9", 93.080, 105.400], ["M9", 93.080, 132.600], ["M9", 93.080, 140.600], ["M9", 93.080, 148.600], ["M9", 100.280, 3.000], ["M9", 100.280, 11.000], ["M9", 100.280, 19.000], ["M9", 100.280, 46.200], ["M9", 100.280, 54.200], ["M9", 100.280, 62.200], ["M9", 100.280, 89.400], ["M9", 100.280, 97.400], ["M9", 100.280, 105.400], ["M9", 100.280, 132.600], ["M9", 100.280, 140.600], ["M9", 100.280, 148.600], ["M9", 129.080, 3.000], ["M9", 129.080, 11.000], ["M9", 129.080, 19.000], ["M9", 129.080, 46.200], ["M9", 129.080, 54.200], ["M9", 129.080, 62.200], ["M9", 129.080, 89.400], ["M9", 129.080, 97.400], ["M9", 129.080, 105.400], ["M9", 129.080, 132.600], ["M9", 129.080, 140.600], ["M9", 129.080, 148.600], ["M9", 136.280, 3.000], ["M9", 136.280, 11.000], ["M9", 136.280, 19.000], ["M9", 136.280, 46.200], ["M9", 136.280, 54.200], ["M9", 136.280, 62.200], ["M9", 136.280, 89.400], ["M9", 136.280, 97.400], ["M9", 136.280, 105.400], ["M9", 136.280, 132.600], ["M9", 136.280, 140.600], ["M9", 136.280, 148.600], ["M9", 143.480, 3.000], ["M9", 143.480, 11.000], ["M9", 143.480, 19.000], ["M9", 143.480, 46.200], ["M9", 143.480, 54.200], ["M9", 143.480, 62.200], ["M9", 143.480, 89.400], ["M9", 143.480, 97.400], ["M9", 143.480, 105.400], ["M9", 143.480, 132.600], ["M9", 143.480, 140.600], ["M9", 143.480, 148.600], ["M9", 172.280, 3.000], ["M9", 172.280, 11.000], ["M9", 172.280, 19.000], ["M9", 172.280, 46.200], ["M9", 172.280, 54.200], ["M9", 172.280, 62.200], ["M9", 172.280, 89.400], ["M9", 172.280, 97.400], ["M9", 172.280, 105.400], ["M9", 172.280, 132.600], ["M9", 172.280, 140.600], ["M9", 172.280, 148.600], ["M9", 179.480, 3.000], ["M9", 179.480, 11.000], ["M9", 179.480, 19.000], ["M9", 179.480, 46.200], ["M9", 179.480, 54.200], ["M9", 179.480, 62.200], ["M9", 179.480, 89.400], ["M9", 179.480, 97.400], ["M9", 179.480, 105.400], ["M9", 179.480, 132.600], ["M9", 179.480, 140.600], ["M9", 179.480, 148.600], ["M9", 186.680, 3.000], ["M9", 186.680, 11.000], ["M9", 186.680, 19.000], ["M9", 186.680, 46.200], ["M9", 186.680, 54.200], ["M9", 186.680, 62.200], ["M9", 186.680, 89.400], ["M9", 186.680, 97.400], ["M9", 186.680, 105.400], ["M9", 186.680, 132.600], ["M9", 186.680, 140.600], ["M9", 186.680, 148.600], ["M9", 215.480, 3.000], ["M9", 215.480, 11.000], ["M9", 215.480, 19.000], ["M9", 215.480, 46.200], ["M9", 215.480, 54.200], ["M9", 215.480, 62.200], ["M9", 215.480, 89.400], ["M9", 215.480, 97.400], ["M9", 215.480, 105.400], ["M9", 215.480, 132.600], ["M9", 215.480, 140.600], ["M9", 215.480, 148.600], ["M9", 222.680, 3.000], ["M9", 222.680, 11.000], ["M9", 222.680, 19.000], ["M9", 222.680, 46.200], ["M9", 222.680, 54.200], ["M9", 222.680, 62.200], ["M9", 222.680, 89.400], ["M9", 222.680, 97.400], ["M9", 222.680, 105.400], ["M9", 222.680, 132.600], ["M9", 222.680, 140.600], ["M9", 222.680, 148.600], ["M9", 229.880, 3.000], ["M9", 229.880, 11.000], ["M9", 229.880, 19.000], ["M9", 229.880, 46.200], ["M9", 229.880, 54.200], ["M9", 229.880, 62.200], ["M9", 229.880, 89.400], ["M9", 229.880, 97.400], ["M9", 229.880, 105.400], ["M9", 229.880, 132.600], ["M9", 229.880, 140.600], ["M9", 229.880, 148.600]]
sources.VSS = [["M9", 17.480, 3.000], ["M9", 17.480, 11.000], ["M9", 17.480, 19.000], ["M9", 17.480, 46.200], ["M9", 17.480, 54.200], ["M9", 17.480, 62.200], ["M9", 17.480, 89.400], ["M9", 17.480, 97.400], ["M9", 17.480, 105.400], ["M9", 17.480, 132.600], ["M9", 17.480, 140.600], ["M9", 17.480, 148.600], ["M9", 24.680, 3.000], ["M9", 24.680, 11.000], ["M9", 24.680, 19.000], ["M9", 24.680, 46.200], ["M9", 24.680, 54.200], ["M9", 24.680, 62.200], ["M9", 24.680, 89.400], ["M9", 24.680, 97.400], ["M9", 24.680, 105.400], ["M9", 24.680, 132.600], ["M9", 24.680, 140.600], ["M9", 24.680, 148.600], ["M9", 31.880, 3.000], ["M9", 31.880, 11.000], ["M9", 31.880, 19.000], ["M9", 31.880, 46.200], ["M9", 31.880, 54.200], ["M9", 31.880, 62.200], ["M9", 31.880, 89.400], ["M9", 31.880, 97.400], ["M9", 31.880, 105.400], ["M9", 31.880, 132.600], ["M9", 31.880, 140.600], ["M9", 31.880, 148.600], ["M9", 60.680, 3.000], ["M9", 60.680, 11.000], ["M9", 60.680, 19.000], ["M9", 60.680, 46.200], ["M9", 60.680, 54.200], ["M9", 60.680, 62.200], ["M9", 60.680, 89.400], ["M9", 60.680, 97.400], ["M9", 60.680, 105.400], ["M9", 60.680, 132.600], ["M9", 60.680, 140.600], ["M9", 60.680, 148.600], ["M9", 67.880, 3.000], ["M9", 67.880, 11.000], ["M9", 67.880, 19.000], ["M9", 67.880, 46.200], ["M9", 67.880, 54.200], ["M9", 67.880, 62.200], ["M9", 67.880, 89.400], ["M9", 67.880, 97.400], ["M9", 67.880, 105.400], ["M9", 67.880, 132.600], ["M9", 67.880, 140.600], ["M9", 67.880, 148.600], ["M9", 75.080, 3.000], ["M9", 75.080, 11.000], ["M9", 75.080, 19.000], ["M9", 75.080, 46.200], ["M9", 75.080, 54.200], ["M9", 75.080, 62.200], ["M9", 75.080, 89.400], ["M9", 75.080, 97.400], ["M9", 75.080, 105.400], ["M9", 75.080, 132.600], ["M9", 75.080, 140.600], ["M9", 75.080, 148.600], ["M9", 103.880, 3.000], ["M9", 103.880, 11.000], ["M9", 103.880, 19.000], ["M9", 103.880, 46.200], ["M9", 103.880, 54.200], ["M9", 103.880, 62.200], ["M9", 103.880, 89.400], ["M9", 103.880, 97.400], ["M9", 103.880, 105.400], ["M9", 103.880, 132.600], ["M9", 103.880, 140.600], ["M9", 103.880, 148.600], ["M9", 111.080, 3.000], ["M9", 111.080, 11.000], ["M9", 111.080, 19.000], ["M9", 111.080, 46.200], ["M9", 111.080, 54.200], ["M9", 111.080, 62.200], ["M9", 111.080, 89.400], ["M9", 111.080, 97.400], ["M9", 111.080, 105.400], ["M9", 111.080, 132.600], ["M9", 111.080, 140.600], ["M9", 111.080, 148.600], ["M9", 118.280, 3.000], ["M9", 118.280, 11.000], ["M9", 118.280, 19.000], ["M9", 118.280, 46.200], ["M9", 118.280, 54.200], ["M9", 118.280, 62.200], ["M9", 118.280, 89.400], ["M9", 118.280, 97.400], ["M9", 118.280, 105.400], ["M9", 118.280, 132.600], ["M9", 118.280, 140.600], ["M9", 118.280, 148.600], ["M9", 147.080, 3.000], ["M9", 147.080, 11.000], ["M9", 147.080, 19.000], ["M9", 147.080, 46.200], ["M9", 147.080, 54.200], ["M9", 147.080, 62.200], ["M9", 147.080, 89.400], ["M9", 147.080, 97.400], ["M9", 147.080, 105.400], ["M9", 147.080, 132.600], ["M9", 147.080, 140.600], ["M9", 147.080, 148.600], ["M9", 154.280, 3.000], ["M9", 154.280, 11.000], ["M9", 154.280, 19.000], ["M9", 154.280, 46.200], ["M9", 154.280, 54.200], ["M9", 154.280, 62.200], ["M9", 154.280, 89.400], ["M9", 154.280, 97.400], ["M9", 154.280, 105.400], ["M9", 154.280, 132.600], ["M9", 154.280, 140.600], ["M9", 154.280, 148.600], ["M9", 161.480, 3.000], ["M9", 161.480, 11.000], ["M9", 161.480, 19.000], ["M9", 161.480, 46.200], ["M9", 161.480, 54.200], ["M9", 161.480, 62.200], ["M9", 161.480, 89.400], ["M9", 161.480, 97.400], ["M9", 161.480, 105.400], ["M9", 161.480, 132.600], ["M9", 161.480, 140.600], ["M9", 161.480, 148.600], ["M9", 190.280, 3.000], ["M9", 190.280, 11.000], ["M9", 190.280, 19.000], ["M9", 190.280, 46.200], ["M9", 190.280, 54.200], ["M9", 190.280, 62.200], ["M9", 190.280, 89.400], ["M9", 190.280, 97.400], ["M9", 190.280, 105.400], ["M9", 190.280, 132.600], ["M9", 190.280, 140.600], ["M9", 190.280, 148.600], ["M9", 197.480, 3.000], ["M9", 197.480, 11.000], ["M9", 197.480, 19.000], ["M9", 197.480, 46.200], ["M9", 197.480, 54.200], ["M9", 197.480, 62.200], ["M9", 197.480, 89.400], ["M9", 197.480, 97.400], ["M9", 197.480, 105.400], ["M9", 197.480, 132.600], ["M9", 197.480, 140.600], ["M9", 197.480, 148.600], ["M9", 204.680, 3.000], ["M9", 204.680, 11.000], ["M9", 204.680, 19.000], ["M9", 204.680, 46.200], ["M9", 204.680, 54.200], ["M9", 204.680, 62.200], ["M9", 204.680, 89.400], ["M9", 204.680, 97.400], ["M9", 204.680, 105.400], ["M9", 204.680, 132.600], ["M9", 204.680, 140.600], ["M9", 204.680, 148.600], ["M9", 233.480, 3.000], ["M9", 233.480, 11.000], ["M9", 233.480, 19.000], ["M9", 233.480, 46.200], ["M9", 233.480, 54.200], ["M9", 233.480, 62.200], ["M9", 233.480, 89.400], ["M9", 233.480, 97.400], ["M9", 233.480, 105.400], ["M9", 233.480, 132.600], ["M9", 233.480, 140.600], ["M9", 233.480, 148.600], ["M9", 240.680, 3.000], ["M9", 240.680, 11.000], ["M9", 240.680, 19.000], ["M9", 240.680, 46.200], ["M9", 240.680, 54.200], ["M9", 240.680, 62.200], ["M9", 240.680, 89.400], ["M9", 240.680, 97.400], ["M9", 240.680, 105.400], ["M9", 240.680, 132.600], ["M9", 240.680, 140.600], ["M9", 240.680, 148.600]]
# end of feed points
