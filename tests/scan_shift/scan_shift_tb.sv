`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_SHIFTS = 8192;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both resets are held released, because the reset synchronizer flops are
  // asynchronous and stay out of the chains, and test_mode hands rst_n to the
  // clk domain directly.
  fce dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .hclk          (hclk),
      .hresetn       (1'b1),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .tb_valid      (1'b0),
      .tb_ready      (),
      .tb_desc       (64'b0),
      .tb_clear      (64'b0),
      .cmp_valid     (1'b0),
      .cmp_ready     (),
      .cmp_data      (256'b0),
      .cmp_bytes     (6'b0),
      .cmp_sub       (6'b0),
      .cmp_plane     (2'b0),
      .cmp_eop       (1'b0),
      .axi_awvalid   (),
      .axi_awready   (1'b0),
      .axi_awid      (),
      .axi_awaddr    (),
      .axi_awlen     (),
      .axi_awsize    (),
      .axi_awburst   (),
      .axi_awlock    (),
      .axi_awcache   (),
      .axi_awprot    (),
      .axi_awqos     (),
      .axi_wvalid    (),
      .axi_wready    (1'b0),
      .axi_wdata     (),
      .axi_wstrb     (),
      .axi_wlast     (),
      .axi_bvalid    (1'b0),
      .axi_bready    (),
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
      .ahb_hreadyout (),
      .ahb_hresp     (),
      .ahb_hrdata    (),
      .ahb_irq       (),
      .l2rtn_in      (552'b0),
      .l2rtn_out     ()
  );

  // chain table from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_hclk [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  int errors [CHAINS];
  int shifts = 0;
  bit loaded = 0;

  initial begin
    string path;
    string clock;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int found;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains= table given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    found = 0;
    while ($fscanf(file, "%d %s %d %d", chain, clock, chain_length, chain_inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) $fatal(1, "chain %0d listed twice or out of range", chain);
      if (clock != "clk" && clock != "hclk") $fatal(1, "chain %0d on unknown clock %s", chain, clock);
      if (chain_length < 1 || chain_length + MARGIN >= MAX_SHIFTS) $fatal(1, "chain %0d has %0d flops", chain, chain_length);
      seen[chain] = 1;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      on_hclk[chain] = clock == "hclk";
      if (chain_length + MARGIN > shifts) shifts = chain_length + MARGIN;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%0d of %0d chains in %s", found, CHAINS, path);
    loaded = 1;
  end

  // tester clocks, hclk a quarter period behind clk
  initial begin
    wait (loaded);
    fork
      repeat (shifts) begin
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
      end
      begin
        #(PERIOD / 4);
        repeat (shifts) begin
          #(PERIOD / 2) hclk = 1'b1;
          #(PERIOD / 2) hclk = 1'b0;
        end
      end
    join
    #(PERIOD);
    report();
  end

  // One bit goes in before every rising edge. After shift n the last flop
  // holds the bit of shift n - length + 1, inverted once per inversion.
  for (genvar i = 0; i < CHAINS; i++) begin : chain
    wire shift_clock = on_hclk[i] ? hclk : clk;

    initial begin
      bit expected;
      wait (loaded);
      for (int n = 1; n <= shifts; n++) begin
        pattern[i][n] = $urandom;
        scan_in[i] = pattern[i][n];
        @(posedge shift_clock);
        @(negedge shift_clock);
        if (n >= length[i]) begin
          expected = pattern[i][n-length[i]+1] ^ inverted[i];
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0)
              $display("chain %0d: scan_out is %b after shift %0d, %b expected", i, scan_out[i], n, expected);
            errors[i]++;
          end
        end
      end
    end
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d  %-4s  %5d flops  %-13s  %4d bits checked  %4d wrong  %s", i, on_hclk[i] ? "hclk" : "clk",
               length[i], inverted[i] ? "inverting" : "non-inverting", shifts - length[i] + 1, errors[i],
               errors[i] ? "FAIL" : "PASS");
      if (errors[i]) failed++;
    end
    if (failed) $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  endtask

endmodule
