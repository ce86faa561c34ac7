module fce_tb;

  import fce_model_pkg::*;
  import fce_bench_pkg::*;

  // clocks and resets
  real period_ns = 0.937;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    clk_period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk is offset so that its edges never meet clk's
  initial begin
    #(0.311);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  always @(negedge clk) clk_cycle++;

  // design ports
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;
  logic          tb_valid;
  logic          tb_ready;
  logic [63:0]   tb_desc;
  logic [63:0]   tb_clear;
  logic          cmp_valid;
  logic          cmp_ready;
  logic [255:0]  cmp_data;
  logic [5:0]    cmp_bytes;
  logic [5:0]    cmp_sub;
  logic [1:0]    cmp_plane;
  logic          cmp_eop;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [5:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awlock;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic [3:0]    axi_awqos;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [5:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic          ahb_hmastlock;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ahb_irq;
  logic [551:0]  l2rtn_in = '0;
  logic [551:0]  l2rtn_out;

`ifdef FCE_PENDING_ENTRIES
  fce #(.PENDING_ENTRIES(PENDING_ENTRIES)) dut (.*);
`else
  fce dut (.*);
`endif

  fce_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (ahb_irq)
  );

  fce_west_driver u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .tb_valid  (tb_valid),
    .tb_ready  (tb_ready),
    .tb_desc   (tb_desc),
    .tb_clear  (tb_clear),
    .cmp_valid (cmp_valid),
    .cmp_ready (cmp_ready),
    .cmp_data  (cmp_data),
    .cmp_bytes (cmp_bytes),
    .cmp_sub   (cmp_sub),
    .cmp_plane (cmp_plane),
    .cmp_eop   (cmp_eop)
  );

  fce_axi_slave u_slave (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  fce_axi_checker u_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  // pass-through, checked in every cycle of either reset
  logic [551:0] l2rtn_stage1;
  logic [551:0] l2rtn_stage2;
  int l2rtn_edges = 0;

  initial begin
    for (int i = 0; i < 18; i++) l2rtn_in[32*i +: 32] = $urandom;
  end

  always @(posedge clk) begin
    logic [575:0] value;
    if (l2rtn_edges >= 2 && l2rtn_out !== l2rtn_stage2)
      fail($sformatf("l2rtn_out differs from l2rtn_in two cycles earlier in bits %h",
                     l2rtn_out ^ l2rtn_stage2));
    l2rtn_stage2 <= l2rtn_stage1;
    l2rtn_stage1 <= l2rtn_in;
    for (int i = 0; i < 18; i++) value[32*i +: 32] = $urandom;
    l2rtn_in <= value[551:0];
    scan_in <= 12'($urandom);
    if (l2rtn_edges < 2) l2rtn_edges++;
  end

  // west readies against reset, configuration and protocol errors
  int ready_reset_edges = 0;
  bit ready_out_of_reset = 0;
  int halted_ready_cycles = 0;

  always @(posedge clk) begin
    if (checks_on) begin
      // an rst_n that falls at this very edge may still show the readies at it, as the gates switch after the fall
      if ((!rst_n && $realtime > clk_reset_changed) || !ready_out_of_reset) begin
        if (tb_ready) fail("tb_ready is 1 while the clk domain is in reset");
        if (cmp_ready) fail("cmp_ready is 1 while the clk domain is in reset");
      end else if (rst_n && unconfigured && unconfigured_known) begin
        if (tb_ready) fail("tb_ready is 1 before a commit with LOAD_HEAD");
        if (cmp_ready) fail("cmp_ready is 1 before a commit with LOAD_HEAD");
      end
      if (halted && detect_cycle >= 0 && clk_cycle > detect_cycle && (tb_ready || cmp_ready)) begin
        if (halted_ready_cycles == 0)
          fail($sformatf("tb_ready %b cmp_ready %b %0d cycles after a protocol error was due to be detected",
                         tb_ready, cmp_ready, clk_cycle - detect_cycle));
        halted_ready_cycles++;
      end
    end
    if (!rst_n && halted_ready_cycles > 0) begin
      $display("bench: a ready output was 1 in %0d cycles after the protocol error", halted_ready_cycles);
      halted_ready_cycles = 0;
    end
    if (!rst_n) begin
      ready_reset_edges = 0;
      ready_out_of_reset = 0;
    end else begin
      if (ready_reset_edges < 3) ready_reset_edges++;
      ready_out_of_reset = (ready_reset_edges == 3);
    end
  end

  // configuration as software wrote it
  surface_t config_surface[4];
  line_t config_pool_base;
  line_t config_pool_size;
  line_t config_pool_head;
  line_t config_release;

  localparam line_t POOL_LINE = 34'h1_0000_0000;
  localparam line_t HEADER_LINE = 34'h0_4000_0000;

  localparam int CLEAR_NONE = 0;
  localparam int CLEAR_ALL = 1;
  localparam int CLEAR_ALTERNATE = 2;
  localparam int CLEAR_CLUSTERED = 3;
  localparam int CLEAR_RANDOM = 4;
  localparam int CLEAR_SPARSE = 5;
  localparam int CLEAR_SPLIT = 6;
  localparam int CLEAR_KINDS = 7;

  localparam int PAYLOAD_WHOLE = 0;
  localparam int PAYLOAD_ANY = 1;
  localparam int PAYLOAD_SMALL = 2;

  string test_name = "workload";
  int seed = 1;

  `include "fce_tb_offsets.svh"

  `include "fce_tb_tasks.svh"
  `include "fce_tb_tests.svh"

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    $display("bench: %0d pending-write entries, fabric latency %0d cycles", PENDING_ENTRIES, FABRIC_LATENCY);
    if (FABRIC_LATENCY < REQUIRED_LATENCY)
      fail($sformatf("the fabric latency 2N - k is %0d cycles, below the %0d that the block must hide",
                     FABRIC_LATENCY, REQUIRED_LATENCY));
    power_on();
    case (test_name)
      "workload": test_workload();
      "cleared": test_cleared_rates();
      "cleared_tiles": test_cleared();
      "cleared_runs": test_cleared_runs(8);
      "cleared_runs_12": test_cleared_runs(12);
      "waiting_lines": waiting_lines_cases();
      "header_layers": header_layer_cases();
      "superblock_after_runs": superblock_after_runs_cases();
      "backpressure": test_backpressure_stalls();
      "backpressure_random": test_backpressure();
      "slice_stalls": test_slice_stalls();
      "pool": test_pool();
      "rewrite": test_rewrite();
      "header_key": header_key_case();
      "superblock_gap": test_superblock_gap();
      "short_long": test_short_long();
      "hold_latency": test_hold_latency();
      "late_superblock": test_late_superblock();
      "superblock_gaps": test_superblock_gaps();
      "responses": test_responses();
      "reset_main": test_reset_main();
      "reset_ahb": test_reset_ahb();
      "resets": test_resets();
      "protocol": test_protocol();
      "registers": test_registers();
      "overlap": test_overlap();
      "held_lines": test_held_lines();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
