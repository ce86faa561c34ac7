package fce_bench_pkg;

  import fce_model_pkg::*;

  // register map
  localparam logic [7:0] SURFACE_STRIDE = 8'h20;
  localparam logic [7:0] POOL_BASE_LO = 8'h80;
  localparam logic [7:0] POOL_SIZE_LO = 8'h88;
  localparam logic [7:0] POOL_HEAD_LO = 8'h90;
  localparam logic [7:0] POOL_RELEASE_LO = 8'h98;
  localparam logic [7:0] COMMIT = 8'hA0;
  localparam logic [7:0] STATUS = 8'hA4;
  localparam logic [7:0] EVENTS = 8'hA8;
  localparam logic [7:0] IRQ_ENABLE = 8'hAC;
  localparam logic [7:0] HEAD_LO = 8'hB0;
  localparam logic [7:0] HEAD_HI = 8'hB4;

  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_UNCONFIGURED = 1;
  localparam int STATUS_HALTED = 2;
  localparam int STATUS_POOL_STALL = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_CLK_IN_RESET = 5;

  localparam int EVENT_PROTOCOL = 0;
  localparam int EVENT_AXI_ERROR = 1;
  localparam int EVENT_UNKNOWN_ID = 2;
  localparam int EVENT_POOL_EMPTY = 3;
  localparam int EVENT_CLK_RESET = 4;
  localparam int EVENT_COUNT = 5;

  // the fabric latency that the pending-write entries must hide at one beat a cycle
  localparam int FABRIC_LATENCY = 2 * PENDING_ENTRIES - TURNAROUND;
  localparam int REQUIRED_LATENCY = 48;

  // status crosses within 16 hclk cycles, plus one read
  localparam realtime SETTLE_NS = 45.0;
  localparam realtime HCLK_NS = 2.5;

  fce_model model;

  class ahb_transfer;
    logic [31:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit write;
    bit select;
    bit done;
    bit aborted;
    logic [31:0] read_data;
    int wait_states;
    realtime sampled;
    realtime finished;

    function new(logic [31:0] address_value, logic [31:0] data_value, logic [2:0] size_value,
                 bit write_value, bit select_value);
      address = address_value;
      data = data_value;
      size = size_value;
      write = write_value;
      select = select_value;
      done = 0;
      aborted = 0;
      read_data = '0;
      wait_states = 0;
      sampled = 0.0;
      finished = 0.0;
    endfunction
  endclass

  int errors = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  bit checks_on = 0;

  // clk domain as the bench knows it
  bit clk_in_reset = 1;
  realtime clk_reset_changed = 0.0;
  bit unconfigured = 1;
  bit unconfigured_known = 1;
  realtime unconfigured_changed = 0.0;
  bit halted = 0;
  realtime halted_changed = 0.0;
  longint detect_cycle = -1;
  realtime clk_period_ns = 0.937;
  bit idle = 1;
  realtime idle_changed = 0.0;
  realtime idle_settle_ns = SETTLE_NS;
  bit stall_possible = 0;
  bit lenient = 0;
  line_t lenient_header = '0;

  realtime ahb_reset_released = 0.0;

  // commit handshake
  realtime commit_written = -1000.0;
  bit commit_maybe_busy = 0;
  bit commit_in_reset = 0;
  bit load_head_pending = 0;
  int commits = 0;

  // events the bench caused and cleared
  realtime event_caused[EVENT_COUNT] = '{default: -1000.0};
  realtime event_cleared[EVENT_COUNT] = '{default: 0.0};
  bit event_uncertain[EVENT_COUNT] = '{default: 1'b1};

  // A ready (or a source's permission to raise valid) falls for 1, 2, 3 or a random number of cycles, starting 0 to
  // 3 cycles after a transfer, and the 16 combinations follow in turn. A pattern made with a fixed length falls for
  // exactly that many cycles right after every transfer instead.
  class stall_pattern;
    int step;
    int lead;
    int low;
    bit armed;
    int fixed_low;
    int stalls[4][4];

    function new(int fixed_cycles = -1);
      step = 0;
      lead = 0;
      low = 0;
      armed = 1;
      fixed_low = fixed_cycles;
      foreach (stalls[i, j]) stalls[i][j] = 0;
    endfunction

    // the value for the next cycle, given whether a transfer took place at this edge
    function bit next(bit transfer);
      if (fixed_low >= 0) begin
        if (transfer) low = fixed_low;
        if (low == 0) return 1;
        low--;
        return 0;
      end
      if (armed) begin
        if (!transfer) return 1;
        lead = step % 4;
        case ((step / 4) % 4)
          0: low = 1;
          1: low = 2;
          2: low = 3;
          default: low = 4 + $urandom_range(12);
        endcase
        stalls[(step / 4) % 4][step % 4]++;
        step++;
        armed = 0;
      end
      if (lead > 0) begin
        lead--;
        return 1;
      end
      low--;
      if (low == 0) armed = 1;
      return 0;
    endfunction

    function bit complete();
      foreach (stalls[i, j]) if (stalls[i][j] == 0) return 0;
      return 1;
    endfunction

    function string text();
      return $sformatf("%0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d", stalls[0][0],
                       stalls[0][1], stalls[0][2], stalls[0][3], stalls[1][0], stalls[1][1], stalls[1][2],
                       stalls[1][3], stalls[2][0], stalls[2][1], stalls[2][2], stalls[2][3], stalls[3][0],
                       stalls[3][1], stalls[3][2], stalls[3][3]);
    endfunction
  endclass

  // stalls that a waiting valid sees, by length (1, 2, 3, more) and by the cycles from the last transfer to the
  // stall (0, 1, 2, more)
  class stall_count;
    int seen[4][4];
    int run;
    int since;
    int phase;

    function new();
      foreach (seen[i, j]) seen[i][j] = 0;
      run = 0;
      since = 0;
      phase = 0;
    endfunction

    function void sample(bit valid, bit ready);
      if (valid && !ready) begin
        if (run == 0) phase = (since > 3) ? 3 : since;
        run++;
      end else if (run > 0) begin
        seen[(run > 4) ? 3 : run - 1][phase]++;
        run = 0;
      end
      since = (valid && ready) ? 0 : since + 1;
    endfunction

    function bit lengths_seen();
      for (int i = 0; i < 4; i++) if (seen[i][0] + seen[i][1] + seen[i][2] + seen[i][3] == 0) return 0;
      return 1;
    endfunction

    function bit phase_seen(int phase);
      for (int i = 0; i < 4; i++) if (seen[i][phase] == 0) return 0;
      return 1;
    endfunction

    function bit all_seen();
      for (int phase = 0; phase < 4; phase++) if (!phase_seen(phase)) return 0;
      return 1;
    endfunction

    function string text();
      return $sformatf("%0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d", seen[0][0], seen[0][1],
                       seen[0][2], seen[0][3], seen[1][0], seen[1][1], seen[1][2], seen[1][3], seen[2][0], seen[2][1],
                       seen[2][2], seen[2][3], seen[3][0], seen[3][1], seen[3][2], seen[3][3]);
    endfunction
  endclass

  // $finish ends the run only after the current time step, so later reports are dropped
  function automatic void fail(string reason);
    errors++;
    if (errors > 12) return;
    $display("BENCH FAIL: %s (clk cycle %0d, %0.3f ns)", reason, clk_cycle, $realtime);
    if (errors == 12) begin
      $display("BENCH FAIL: stopping after 12 errors");
      $finish;
    end
  endfunction

  function automatic void cause_event(int index);
    event_caused[index] = $realtime;
  endfunction

  function automatic void set_idle(bit value);
    if (idle != value) begin
      idle = value;
      idle_changed = $realtime;
    end
  endfunction

  function automatic void update_idle();
    set_idle(model.tiles_accepted == model.tiles_done);
  endfunction

  function automatic void set_unconfigured(bit value, bit known);
    if (unconfigured != value || unconfigured_known != known) begin
      unconfigured = value;
      unconfigured_known = known;
      unconfigured_changed = $realtime;
    end
  endfunction

  // a stream error counts as detected only once the tile sequencer must have reached its beat
  function automatic void set_halted(bit value, int detect_cycles = 0);
    if (halted != value) begin
      halted = value;
      halted_changed = $realtime + detect_cycles * clk_period_ns;
    end
    if (value) detect_cycle = clk_cycle + detect_cycles;
  endfunction

  function automatic logic [31:0] line_low(line_t line);
    logic [39:0] address;
    address = {line, 6'd0};
    return address[31:0];
  endfunction

  function automatic logic [31:0] line_high(line_t line);
    logic [39:0] address;
    address = {line, 6'd0};
    return {24'd0, address[39:32]};
  endfunction

  function automatic line_t line_of(logic [31:0] low, logic [31:0] high);
    logic [39:0] address;
    address = {high[7:0], low};
    return address[39:6];
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    if (address < 8'h80) begin
      case (address[4:0])
        5'h00: return 32'hFFFF_FFC0;
        5'h04: return 32'h0000_00FF;
        5'h08: return 32'h0000_0003;
        5'h0C: return 32'hFFFF_FFFF;
        5'h10: return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    if (address < 8'hA0) return address[2] ? 32'h0000_00FF : 32'hFFFF_FFC0;
    if (address == IRQ_ENABLE) return 32'h0000_001F;
    return 32'h0;
  endfunction

  function automatic bit is_configuration(logic [7:0] address);
    return address < 8'hA0;
  endfunction

  function automatic void check_status(logic [31:0] value);
    realtime now;
    now = $realtime;
    if (value[31:6] != 0) fail($sformatf("STATUS reserved bits read %h", value));
    if (now - commit_written < 3.0 * HCLK_NS && !value[STATUS_COMMIT_BUSY])
      fail("STATUS.COMMIT_BUSY is 0 right after a commit write");
    if (commit_in_reset && clk_in_reset && now - clk_reset_changed > SETTLE_NS && !value[STATUS_COMMIT_BUSY])
      fail("STATUS.COMMIT_BUSY is 0 while the commit waits for the clk domain's reset to end");
    if (now - ahb_reset_released < SETTLE_NS) return;
    if (now - clk_reset_changed > SETTLE_NS && value[STATUS_CLK_IN_RESET] != clk_in_reset)
      fail($sformatf("STATUS.CLK_IN_RESET reads %b, the clk domain's reset is %b", value[STATUS_CLK_IN_RESET], clk_in_reset));
    if (unconfigured_known && now - unconfigured_changed > SETTLE_NS && !clk_in_reset
        && now - clk_reset_changed > SETTLE_NS && value[STATUS_UNCONFIGURED] != unconfigured)
      fail($sformatf("STATUS.UNCONFIGURED reads %b, expected %b", value[STATUS_UNCONFIGURED], unconfigured));
    if (now - halted_changed > SETTLE_NS && !clk_in_reset && now - clk_reset_changed > SETTLE_NS
        && value[STATUS_HALTED] != halted)
      fail($sformatf("STATUS.HALTED reads %b, expected %b", value[STATUS_HALTED], halted));
    if (!stall_possible && value[STATUS_POOL_STALL])
      fail("STATUS.POOL_STALL is 1 although no run lacks lines");
    if (now - idle_changed > idle_settle_ns && !clk_in_reset && !halted && !lenient && now - clk_reset_changed > SETTLE_NS
        && value[STATUS_IDLE] != idle)
      fail($sformatf("STATUS.IDLE reads %b, expected %b (%0d tiles accepted, %0d done)",
                     value[STATUS_IDLE], idle, model.tiles_accepted, model.tiles_done));
  endfunction

  // 0 or 1 where every enabled event is known, 2 otherwise
  function automatic int irq_expected(logic [4:0] enable);
    realtime now;
    bit unknown;
    now = $realtime;
    unknown = 0;
    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (!enable[index]) continue;
      if (event_caused[index] > event_cleared[index] && now - event_caused[index] > SETTLE_NS + 3.0 * HCLK_NS)
        return 1;
      if (event_uncertain[index] || (index == EVENT_POOL_EMPTY && stall_possible)
          || event_caused[index] + SETTLE_NS >= event_cleared[index] || now - event_cleared[index] < 3.0 * HCLK_NS)
        unknown = 1;
    end
    return unknown ? 2 : 0;
  endfunction

  function automatic void check_events(logic [31:0] value);
    realtime now;
    now = $realtime;
    if (value[31:5] != 0) fail($sformatf("EVENTS reserved bits read %h", value));
    for (int index = 0; index < EVENT_COUNT; index++) begin
      bit possible;
      possible = event_uncertain[index] || (index == EVENT_POOL_EMPTY && stall_possible);
      if (event_caused[index] > event_cleared[index] && now - event_caused[index] > SETTLE_NS && !value[index])
        fail($sformatf("EVENTS bit %0d reads 0 although its event took place at %0.3f ns", index, event_caused[index]));
      if (!possible && event_caused[index] + SETTLE_NS < event_cleared[index]
          && now - event_cleared[index] > 2.0 * HCLK_NS && value[index])
        fail($sformatf("EVENTS bit %0d reads 1 with no event since it was cleared", index));
    end
  endfunction

endpackage
