module fce_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  import fce_model_pkg::*;
  import fce_bench_pkg::*;

  ahb_transfer queue[$];
  ahb_transfer address_phase = null;
  ahb_transfer data_phase = null;
  logic data_selected = 1'b0;
  bit reset_request = 1'b0;
  bit irq_expected_high = 1'b0;
  logic [31:0] shadow[64];
  realtime enable_changed = -1000.0;
  realtime events_written = -1000.0;
  int transfers = 0;
  int reset_edges = 0;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    foreach (shadow[i]) shadow[i] = '0;
  end

  assign hready = data_selected ? hreadyout : 1'b1;

  function automatic logic [31:0] lane_mask(logic [31:0] address, logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * address[1:0]);
      3'd1: return 32'hFFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit wait_allowed(ahb_transfer transfer);
    logic [7:0] address;
    address = {transfer.address[7:2], 2'b00};
    return transfer.write && (is_configuration(address) || address == COMMIT) && commit_maybe_busy;
  endfunction

  function automatic void check_busy_bit(logic busy);
    if (!busy && commit_maybe_busy && $realtime - commit_written >= 3.0 * HCLK_NS) begin
      commit_maybe_busy = 0;
      commit_in_reset = 0;
      if (load_head_pending && !clk_in_reset) begin
        load_head_pending = 0;
        set_unconfigured(0, 1);
      end
    end
  endfunction

  bit trace = 0;

  initial trace = $test$plusargs("trace_ahb");

  function automatic void finish(ahb_transfer transfer);
    logic [7:0] address;
    logic [31:0] lanes;
    realtime now;
    now = $realtime;
    transfer.done = 1;
    transfer.finished = now;
    transfers++;
    if (trace)
      $display("ahb: %0.3f ns %s %02h %h, %0d wait states", now, transfer.write ? "write" : "read ",
               transfer.address[7:0], transfer.write ? transfer.data : hrdata, transfer.wait_states);
    if (!transfer.select) return;
    address = {transfer.address[7:2], 2'b00};
    lanes = lane_mask(transfer.address, transfer.size);
    if (transfer.write) begin
      if (is_configuration(address) || address == IRQ_ENABLE) begin
        shadow[address[7:2]] = ((shadow[address[7:2]] & ~lanes) | (transfer.data & lanes)) & register_mask(address);
        if (address == IRQ_ENABLE) enable_changed = now;
      end
      if (address == EVENTS) begin
        events_written = now;
        for (int index = 0; index < EVENT_COUNT; index++) begin
          if (lanes[index] && transfer.data[index]) begin
            event_cleared[index] = now;
            event_uncertain[index] = 0;
          end
        end
      end
      if (address == COMMIT && lanes[0] && transfer.data[0]) begin
        commit_written = now;
        commit_maybe_busy = 1;
        commits++;
        if (clk_in_reset) commit_in_reset = 1;
        if (transfer.data[1]) begin
          load_head_pending = 1;
          set_unconfigured(unconfigured, 0);
        end
      end
    end else begin
      logic [31:0] value;
      value = hrdata;
      transfer.read_data = value;
      if (is_configuration(address) || address == IRQ_ENABLE) begin
        if (value !== shadow[address[7:2]])
          fail($sformatf("register %02h reads %h, expected %h", address, value, shadow[address[7:2]]));
      end else if (address == COMMIT) begin
        if (value[31:1] != 0) fail($sformatf("COMMIT reads %h, bits 31:1 must be 0", value));
        if (now - commit_written < 3.0 * HCLK_NS && !value[0]) fail("COMMIT bit 0 is 0 right after a commit write");
        if (commit_in_reset && clk_in_reset && now - clk_reset_changed > SETTLE_NS && !value[0])
          fail("COMMIT bit 0 is 0 while the commit waits for the clk domain's reset to end");
        check_busy_bit(value[0]);
      end else if (address == STATUS) begin
        check_status(value);
        check_busy_bit(value[STATUS_COMMIT_BUSY]);
      end else if (address == EVENTS) begin
        logic [4:0] enabled;
        check_events(value);
        enabled = value[4:0] & shadow[IRQ_ENABLE >> 2][4:0];
        if (now - enable_changed > 3.0 * HCLK_NS && now - events_written > 3.0 * HCLK_NS) begin
          if (enabled != 0) irq_expected_high = 1;
          else if (irq) fail($sformatf("ahb_irq is 1 while EVENTS %h and IRQ_ENABLE %h share no bit",
                                       value, shadow[IRQ_ENABLE >> 2]));
        end
      end else if (address == HEAD_LO) begin
        if (value[5:0] != 0) fail($sformatf("HEAD_LO reads %h, bits 5:0 must be 0", value));
      end else if (address == HEAD_HI) begin
        if (value[31:8] != 0) fail($sformatf("HEAD_HI reads %h, bits 31:8 must be 0", value));
      end else if (address != STATUS && value !== 32'h0) begin
        fail($sformatf("unmapped address %02h reads %h", address, value));
      end
    end
  endfunction

  function automatic void drive_address(ahb_transfer transfer);
    if (transfer == null) begin
      hsel <= 1'b1;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      haddr <= {24'($urandom), 8'($urandom)};
    end else begin
      hsel <= transfer.select;
      htrans <= 2'b10;
      haddr <= transfer.address;
      hwrite <= transfer.write;
      hsize <= transfer.size;
    end
    hburst <= 3'd0;
    hprot <= 4'b0011;
    hmastlock <= 1'b0;
  endfunction

  always @(negedge hclk) hclk_cycle++;

  always @(posedge hclk) begin
    bit advance;
    advance = 1;
    if (hresetn) begin
      if (checks_on && hresp) fail("ahb_hresp is not OKAY");
      if (irq_expected_high) begin
        irq_expected_high = 0;
        if (!irq && $realtime - events_written > 3.0 * HCLK_NS)
          fail("ahb_irq is 0 although an enabled EVENTS bit is set");
      end
      if (data_selected && !hreadyout) begin
        advance = 0;
        if (data_phase == null) begin
          if (checks_on) fail("ahb_hreadyout is 0 in the data phase of an idle transfer");
        end else begin
          data_phase.wait_states++;
          if (!wait_allowed(data_phase))
            fail($sformatf("wait state on a %s of %02h with no commit outstanding",
                           data_phase.write ? "write" : "read", data_phase.address[7:0]));
        end
      end
      if (advance && data_phase != null) begin
        finish(data_phase);
        data_phase = null;
      end
      if (checks_on && $realtime - enable_changed > 3.0 * HCLK_NS) begin
        int expected;
        expected = irq_expected(shadow[IRQ_ENABLE >> 2][4:0]);
        if (expected != 2 && irq !== expected[0])
          fail($sformatf("ahb_irq is %b, IRQ_ENABLE %h and the events the bench caused give %0d",
                         irq, shadow[IRQ_ENABLE >> 2], expected));
      end
      reset_edges = 0;
    end else begin
      if (checks_on && irq && reset_edges >= 2) fail("ahb_irq is 1 while hresetn is asserted");
      reset_edges++;
    end

    if (reset_request) begin
      hresetn <= 1'b0;
      if (address_phase != null) begin
        address_phase.aborted = 1;
        address_phase = null;
      end
      if (data_phase != null) begin
        data_phase.aborted = 1;
        data_phase = null;
      end
      data_selected <= 1'b0;
      drive_address(null);
      foreach (shadow[i]) shadow[i] = '0;
      irq_expected_high = 0;
      enable_changed = $realtime;
    end else begin
      hresetn <= 1'b1;
      if (!hresetn) begin
        ahb_reset_released = $realtime;
        for (int index = 0; index < EVENT_COUNT; index++) begin
          event_cleared[index] = $realtime;
          event_uncertain[index] = 0;
        end
      end
      if (advance || !hresetn) begin
        data_phase = address_phase;
        if (data_phase != null) data_phase.sampled = $realtime;
        data_selected <= hsel;
        if (data_phase != null && data_phase.write) hwdata <= data_phase.data;
        else hwdata <= $urandom;
        address_phase = (queue.size() > 0) ? queue.pop_front() : null;
        drive_address(address_phase);
      end
    end
  end

  task automatic write(logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_transfer transfer;
    transfer = new(address, data, size, 1, 1);
    queue.push_back(transfer);
    while (!transfer.done && !transfer.aborted) @(posedge hclk);
  endtask

  task automatic read(logic [31:0] address, output logic [31:0] data);
    ahb_transfer transfer;
    transfer = new(address, '0, 3'd2, 0, 1);
    queue.push_back(transfer);
    while (!transfer.done && !transfer.aborted) @(posedge hclk);
    data = transfer.read_data;
  endtask

  function automatic ahb_transfer post(logic [31:0] address, logic [31:0] data, bit write_value,
                                       logic [2:0] size = 3'd2, bit select = 1'b1);
    ahb_transfer transfer;
    transfer = new(address, data, size, write_value, select);
    queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic wait_done(ahb_transfer transfer);
    while (!transfer.done && !transfer.aborted) @(posedge hclk);
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || address_phase != null || data_phase != null) @(posedge hclk);
  endtask

  // hresetn is asserted and released on rising hclk edges
  task automatic reset_assert();
    wait_idle();
    @(posedge hclk);
    reset_request = 1;
    @(posedge hclk);
  endtask

  // transfers posted before the release start their address phase on the releasing edge
  task automatic reset_release();
    reset_request = 0;
    @(posedge hclk);
    while (!hresetn) @(posedge hclk);
  endtask

endmodule
