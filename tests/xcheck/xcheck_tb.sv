`timescale 1ps/1ps

module xcheck_tb;

  localparam int RESET_HCLK_CYCLES = 16;
  localparam int ACTED_HCLK_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 128;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;

  wire tb_ready;
  wire cmp_ready;
  wire axi_awvalid;
  wire [5:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awlock;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire [3:0] axi_awqos;
  wire axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [551:0] l2rtn_out;
  wire [11:0] scan_out;

  fce dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (12'b0),
      .scan_out      (scan_out),
      .tb_valid      (1'b0),
      .tb_ready      (tb_ready),
      .tb_desc       (64'b0),
      .tb_clear      (64'b0),
      .cmp_valid     (1'b0),
      .cmp_ready     (cmp_ready),
      .cmp_data      (256'b0),
      .cmp_bytes     (6'b0),
      .cmp_sub       (6'b0),
      .cmp_plane     (2'b0),
      .cmp_eop       (1'b0),
      .axi_awvalid   (axi_awvalid),
      .axi_awready   (1'b0),
      .axi_awid      (axi_awid),
      .axi_awaddr    (axi_awaddr),
      .axi_awlen     (axi_awlen),
      .axi_awsize    (axi_awsize),
      .axi_awburst   (axi_awburst),
      .axi_awlock    (axi_awlock),
      .axi_awcache   (axi_awcache),
      .axi_awprot    (axi_awprot),
      .axi_awqos     (axi_awqos),
      .axi_wvalid    (axi_wvalid),
      .axi_wready    (1'b0),
      .axi_wdata     (axi_wdata),
      .axi_wstrb     (axi_wstrb),
      .axi_wlast     (axi_wlast),
      .axi_bvalid    (1'b0),
      .axi_bready    (axi_bready),
      .axi_bid       (6'b0),
      .axi_bresp     (2'b0),
      .ahb_hsel      (1'b0),
      .ahb_haddr     (32'b0),
      .ahb_htrans    (2'b0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'b0),
      .ahb_hburst    (3'b0),
      .ahb_hprot     (4'b0),
      .ahb_hmastlock (1'b0),
      .ahb_hwdata    (32'b0),
      .ahb_hready    (1'b0),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_irq       (ahb_irq),
      .l2rtn_in      (552'b0),
      .l2rtn_out     (l2rtn_out)
  );

  // clocks, 937 ps and 2.5 ns
  always begin
    #468 clk = 1'b1;
    #469 clk = 1'b0;
  end

  always begin
    #1250 hclk = 1'b1;
    #1250 hclk = 1'b0;
  end

  // Outputs that must be known once reset has acted: every handshake, the
  // AHB response and interrupt, and l2rtn_out, which the pass-through defines
  // in every reset state. axi_wlast is read only with axi_wvalid, so it is
  // checked while axi_wvalid is not 0, as the AXI protocol checkers do. The
  // rest carry data that is only read with a valid or in a read data phase,
  // so X there is counted and not failed.
  localparam int SIGNALS = 24;
  localparam int CHECKED = 10;
  string name [SIGNALS];
  int unknown_samples [SIGNALS];
  time first_unknown [SIGNALS];
  int samples = 0;

  task automatic note(input int index, input string label, input logic [551:0] value, input int width);
    bit unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) unknown = 1;
    name[index] = label;
    if (unknown) begin
      if (unknown_samples[index] == 0) first_unknown[index] = $time;
      unknown_samples[index]++;
    end
  endtask

  task automatic sample();
    samples++;
    note(0, "tb_ready", tb_ready, 1);
    note(1, "cmp_ready", cmp_ready, 1);
    note(2, "axi_awvalid", axi_awvalid, 1);
    note(3, "axi_wvalid", axi_wvalid, 1);
    note(4, "axi_wlast", axi_wvalid === 1'b0 ? 1'b0 : axi_wlast, 1);
    note(5, "axi_bready", axi_bready, 1);
    note(6, "ahb_hreadyout", ahb_hreadyout, 1);
    note(7, "ahb_hresp", ahb_hresp, 1);
    note(8, "ahb_irq", ahb_irq, 1);
    note(9, "l2rtn_out", l2rtn_out, 552);
    note(10, "axi_awid", axi_awid, 6);
    note(11, "axi_awaddr", axi_awaddr, 40);
    note(12, "axi_awlen", axi_awlen, 8);
    note(13, "axi_awsize", axi_awsize, 3);
    note(14, "axi_awburst", axi_awburst, 2);
    note(15, "axi_awlock", axi_awlock, 1);
    note(16, "axi_awcache", axi_awcache, 4);
    note(17, "axi_awprot", axi_awprot, 3);
    note(18, "axi_awqos", axi_awqos, 4);
    note(19, "axi_wdata", axi_wdata, 256);
    note(20, "axi_wstrb", axi_wstrb, 32);
    note(21, "ahb_hrdata", ahb_hrdata, 32);
    note(22, "scan_out", scan_out, 12);
    note(23, "axi_wlast raw", axi_wlast, 1);
  endtask

  always @(negedge clk or negedge hclk)
    if (checking) sample();

  // both resets from time zero, rst_n released between edges and hresetn on a rising hclk edge
  initial begin
    repeat (ACTED_HCLK_CYCLES) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_HCLK_CYCLES - ACTED_HCLK_CYCLES) @(posedge hclk);
    #100 hresetn = 1'b1;
    @(negedge clk);
    #200 rst_n = 1'b1;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    report();
  end

  task automatic report();
    int failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_samples[i] == 0)
        $display("%-14s %-7s known in all %0d samples", name[i], i < CHECKED ? "checked" : "data", samples);
      else
        $display("%-14s %-7s X or Z in %0d of %0d samples, first at %0t ps  %s", name[i],
                 i < CHECKED ? "checked" : "data", unknown_samples[i], samples, first_unknown[i],
                 i < CHECKED ? "FAIL" : "");
      if (i < CHECKED && unknown_samples[i] != 0) failed++;
    end
    if (failed) $fatal(1, "xcheck: %0d outputs X or Z after reset", failed);
    $display("xcheck: every checked output known after reset");
    $finish;
  endtask

endmodule
