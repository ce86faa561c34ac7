  // resets

  function automatic void main_reset_assert();
    rst_n = 1'b0;
    clk_in_reset = 1;
    clk_reset_changed = $realtime;
    cause_event(EVENT_CLK_RESET);
    set_unconfigured(1, !(load_head_pending && commit_maybe_busy));
    if ($realtime - commit_written < 3.0 * HCLK_NS) commit_in_reset = 1;
    set_halted(0);
    lenient = 0;
  endfunction

  function automatic void main_reset_release();
    rst_n = 1'b1;
  endfunction

  task automatic power_on();
    #1.0;
    main_reset_assert();
    u_ahb.reset_assert();
    repeat (4) @(posedge clk);
    checks_on = 1;
    repeat (6) @(posedge clk);
    #0.3;
    main_reset_release();
    repeat (4) @(posedge clk);
    u_ahb.reset_release();
    event_uncertain[EVENT_CLK_RESET] = 1;
  endtask

  // rst_n is asserted in the middle of a cycle, so the gating must act without an edge
  task automatic pulse_main_reset(int cycles);
    #0.3;
    main_reset_assert();
    #0.05;
    if (tb_ready || cmp_ready || axi_awvalid || axi_wvalid || axi_bready)
      fail($sformatf("rst_n fell but tb_ready %b cmp_ready %b awvalid %b wvalid %b bready %b",
                     tb_ready, cmp_ready, axi_awvalid, axi_wvalid, axi_bready));
    repeat (cycles) @(posedge clk);
    #0.4;
    main_reset_release();
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // registers

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    u_ahb.write({24'($urandom), address}, data, size);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    u_ahb.read({24'($urandom), address}, data);
  endtask

  task automatic write_surface(int index);
    logic [7:0] base;
    base = 8'(index) * SURFACE_STRIDE;
    reg_write(base + 8'h00, line_low(config_surface[index].header_base));
    reg_write(base + 8'h04, line_high(config_surface[index].header_base));
    reg_write(base + 8'h08, {30'd0, config_surface[index].format});
    reg_write(base + 8'h0C, config_surface[index].color[31:0]);
    reg_write(base + 8'h10, config_surface[index].color[63:32]);
  endtask

  task automatic write_pool();
    reg_write(POOL_BASE_LO, line_low(config_pool_base));
    reg_write(POOL_BASE_LO + 8'h4, line_high(config_pool_base));
    reg_write(POOL_SIZE_LO, line_low(config_pool_size));
    reg_write(POOL_SIZE_LO + 8'h4, line_high(config_pool_size));
    reg_write(POOL_HEAD_LO, line_low(config_pool_head));
    reg_write(POOL_HEAD_LO + 8'h4, line_high(config_pool_head));
    reg_write(POOL_RELEASE_LO, line_low(config_release));
    reg_write(POOL_RELEASE_LO + 8'h4, line_high(config_release));
  endtask

  task automatic write_configuration();
    for (int index = 0; index < 4; index++) write_surface(index);
    write_pool();
  endtask

  task automatic wait_commit();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, value);
      if (!value[STATUS_COMMIT_BUSY]) return;
      wait_hclk(2);
    end
    // every later configuration write would be held for good
    fail("STATUS.COMMIT_BUSY stays 1, the commit is never acknowledged");
    report_state();
    finish_run();
  endtask

  task automatic commit(bit load_head, bit wait_done = 1);
    reg_write(COMMIT, {30'd0, load_head, 1'b1});
    model.configure(config_surface, config_pool_base, config_pool_size);
    if (load_head) model.load_head(config_pool_head);
    model.commit_release(config_release);
    if (wait_done) wait_commit();
  endtask

  task automatic release_to(line_t value, bit wait_done = 1);
    config_release = value;
    reg_write(POOL_RELEASE_LO, line_low(value));
    reg_write(POOL_RELEASE_LO + 8'h4, line_high(value));
    commit(0, wait_done);
  endtask

  function automatic void standard_surfaces();
    for (int index = 0; index < 4; index++) begin
      config_surface[index].format = 2'(index);
      config_surface[index].color = {$urandom, $urandom};
      config_surface[index].header_base = HEADER_LINE + line_t'(index) * 34'h0_1000_0000
                                          + line_t'($urandom_range(4095));
    end
    // surface 1's header lines cross address bit 32
    config_surface[1].header_base = 34'h0_0FFF_FF80;
  endfunction

  // pools lie above every header line, at bases that exercise every address bit
  function automatic line_t random_pool_base();
    return POOL_LINE + {line_t'($urandom), 1'b0};
  endfunction

  task automatic configure(line_t pool_lines);
    standard_surfaces();
    config_pool_base = random_pool_base();
    config_pool_size = pool_lines;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
  endtask

  task automatic check_head();
    logic [31:0] low;
    logic [31:0] high;
    line_t value;
    reg_read(HEAD_LO, low);
    reg_read(HEAD_HI, high);
    value = line_of(low, high);
    if (model.head_known && value !== model.allocator_head())
      fail($sformatf("HEAD reads line %h, the allocator must be at %h", value, model.allocator_head()));
  endtask

  // HEAD may lag the allocator, but it only shows run boundaries
  task automatic read_head(output line_t value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(HEAD_LO, low);
    reg_read(HEAD_HI, high);
    value = line_of(low, high);
    if (model.head_known && !clk_in_reset && !model.head_seen.exists(value))
      fail($sformatf("HEAD reads line %h, which is no run boundary of the allocator", value));
  endtask

  bit polling = 0;

  task automatic poll_status();
    logic [31:0] value;
    line_t head;
    polling = 1;
    while (polling) begin
      wait_hclk(20 + $urandom_range(20));
      if (!polling) break;
      reg_read(STATUS, value);
      reg_read(EVENTS, value);
      read_head(head);
    end
  endtask

  task automatic start_polling();
    fork
      poll_status();
    join_none
  endtask

  // tiles

  function automatic logic [63:0] clear_flags(int kind);
    logic [63:0] flags;
    case (kind)
      CLEAR_NONE: flags = '0;
      CLEAR_ALL: flags = '1;
      CLEAR_ALTERNATE: flags = $urandom_range(1) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
      CLEAR_CLUSTERED: begin
        int n;
        bit value;
        n = 0;
        value = 1'($urandom);
        while (n < 64) begin
          int run;
          run = 1 + $urandom_range(11);
          for (int i = 0; i < run && n < 64; i++) begin
            flags[n] = value;
            n++;
          end
          value = !value;
        end
      end
      CLEAR_RANDOM: flags = {$urandom, $urandom};
      CLEAR_SPARSE: begin
        flags = '1;
        for (int i = 0; i < 4; i++) flags[$urandom_range(63)] = 1'b0;
      end
      default: begin
        // superblock 0 uncleared, one uncleared subblock in each other superblock
        flags = '1;
        flags[15:0] = '0;
        for (int index = 1; index < 4; index++) flags[16 * index + $urandom_range(15)] = 1'b0;
      end
    endcase
    return flags;
  endfunction

  function automatic int unsigned payload_size(int kind);
    case (kind)
      PAYLOAD_WHOLE: return 32 * (1 + $urandom_range(3));
      PAYLOAD_SMALL: return 1 + $urandom_range(39);
      default: return 1 + $urandom_range(127);
    endcase
  endfunction

  function automatic logic [63:0] descriptor(int surface, int number);
    return {32'd0, 24'(number), 4'd0, 2'd0, 2'(surface)};
  endfunction

  function automatic fce_tile make_tile(int surface, int number, logic [63:0] clear, int payload);
    fce_tile tile;
    logic [63:0] desc;
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int n = 0; n < 64; n++) begin
      if (!clear[n]) tile.add_payload(n, payload_size(payload));
    end
    return tile;
  endfunction

  // every superblock with lines > 0 is uncleared and packs into exactly that many lines
  function automatic fce_tile make_tile_lines(int surface, int number, int lines[4]);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    int unsigned sizes[64];
    clear = '1;
    for (int index = 0; index < 4; index++) begin
      if (lines[index] > 0) begin
        int total;
        int left;
        clear[16*index +: 16] = '0;
        total = 64 * lines[index] - $urandom_range(63);
        if (total < 16) total = 16;
        for (int i = 0; i < 16; i++) sizes[16*index + i] = 1;
        left = total - 16;
        while (left > 0) begin
          int i;
          int add;
          i = 16 * index + $urandom_range(15);
          if (sizes[i] == 128) continue;
          add = 1 + $urandom_range(127 - sizes[i]);
          if (add > left) add = left;
          sizes[i] += add;
          left -= add;
        end
      end
    end
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int n = 0; n < 64; n++) begin
      if (!clear[n]) tile.add_payload(n, sizes[n]);
    end
    return tile;
  endfunction

  // every superblock with lines > 0 is uncleared, with its beats spread evenly over whole-beat payloads
  function automatic fce_tile make_tile_whole_beats(int surface, int number, int lines[4]);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    clear = '1;
    for (int index = 0; index < 4; index++) if (lines[index] > 0) clear[16*index +: 16] = '0;
    // new receives 0 for a function call argument in Verilator 5.046, so the descriptor goes through a variable
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int index = 0; index < 4; index++) begin
      int beats;
      if (lines[index] == 0) continue;
      beats = 2 * lines[index];
      for (int i = 0; i < 16; i++) tile.add_payload(16 * index + i, 32 * (beats / 16 + (i < beats % 16)));
    end
    return tile;
  endfunction

  // a superblock of one line has a single uncleared subblock of 1 to 4 bytes, and longer ones have whole beats
  function automatic fce_tile make_tile_one_line(int surface, int number, int lines[4]);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    int uncleared[4];
    if (config_surface[surface].format == 2'd3) fail("one-line superblocks need a format with 4-byte constant payloads");
    clear = '1;
    for (int index = 0; index < 4; index++) begin
      if (lines[index] == 1) begin
        // subblock 0 or 8, so the cleared runs split at 32 bytes and the superblock fills two beats
        uncleared[index] = 16 * index + 8 * $urandom_range(1);
        clear[uncleared[index]] = 1'b0;
      end else if (lines[index] >= 8) begin
        clear[16*index +: 16] = '0;
      end else if (lines[index] != 0) begin
        fail($sformatf("no superblock of %0d lines is built", lines[index]));
      end
    end
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int index = 0; index < 4; index++) begin
      int beats;
      if (lines[index] == 1) begin
        tile.add_payload(uncleared[index], 1 + $urandom_range(3));
      end else if (lines[index] >= 8) begin
        beats = 2 * lines[index];
        for (int i = 0; i < 16; i++) tile.add_payload(16 * index + i, 32 * (beats / 16 + (i < beats % 16)));
      end
    end
    return tile;
  endfunction

  function automatic void send(fce_tile tile);
    model.add_tile(tile);
    u_west.push_tile(tile);
  endfunction

  function automatic fce_tile random_tile(int surface, int number, int payload);
    int kind;
    kind = $urandom_range(CLEAR_KINDS - 1);
    if (kind == CLEAR_SPLIT) surface = 3;
    return make_tile(surface, number, clear_flags(kind), payload);
  endfunction

  // waiting and final checks

  function automatic void report_state();
    $display("bench: %0d tiles added, %0d accepted, %0d done; %0d payload and %0d header writes expected next",
             model.tiles_added, model.tiles_accepted, model.tiles_done,
             model.payload_queue.size(), model.header_queue.size());
    if (model.payload_queue.size() > 0)
      $display("bench: next payload line %h (blocked %b)", model.payload_queue[0].line, model.payload_queue[0].blocked);
    if (model.header_queue.size() > 0)
      $display("bench: next header line %h", model.header_queue[0].line);
    $display("bench: AW %0d, W %0d, B %0d, pending %0d, tiles queued %0d, beats queued %0d",
             u_checker.aw_count, u_checker.w_count, u_checker.b_count, u_checker.pending_count(),
             u_west.desc_queue.size(), u_west.beat_queue.size());
    $display("bench: tb_valid %b tb_ready %b cmp_valid %b cmp_ready %b awvalid %b wvalid %b bvalid %b bready %b",
             tb_valid, tb_ready, cmp_valid, cmp_ready, axi_awvalid, axi_wvalid, axi_bvalid, axi_bready);
  endfunction

  function automatic bit written();
    return model.all_written() && u_west.empty() && u_checker.pending_count() == 0
           && u_checker.data_wait.size() == 0;
  endfunction

  task automatic wait_written(int limit);
    int waited;
    waited = 0;
    while (!written()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("output still incomplete after %0d cycles", limit));
        report_state();
        return;
      end
    end
  endtask

  task automatic check_memory();
    int checked;
    checked = 0;
    foreach (model.image[line]) begin
      if (!u_slave.memory.exists(line)) begin
        fail($sformatf("line %h never reached memory", line));
      end else if (u_slave.memory[line] !== model.image[line]) begin
        fail($sformatf("line %h holds %h, expected %h", line, u_slave.memory[line], model.image[line]));
      end
      checked++;
    end
    foreach (u_slave.memory[line]) begin
      if (!model.image.exists(line) && !model.dont_care.exists(line))
        fail($sformatf("line %h was written, outside the pool runs and header lines", line));
    end
    if (errors < 12) $display("bench: %0d lines checked against the model, %0d writes stored, %0d lines written", checked,
             u_slave.writes_stored, u_slave.memory.size());
  endtask

  task automatic final_checks();
    logic [31:0] value;
    wait_written(20000);
    polling = 0;
    wait_hclk(24);
    reg_read(STATUS, value);
    if (value[5:0] !== 6'b010000)
      fail($sformatf("STATUS reads %h at the end, expected only IDLE", value));
    reg_read(EVENTS, value);
    check_head();
    check_memory();
    if (u_checker.beat_wait.size() != 0) fail($sformatf("%0d W beats without an AW", u_checker.beat_wait.size()));
    if (u_checker.beat_index != 0) fail("the last line write has only one W beat");
    if (u_checker.b_count != u_checker.aw_count + u_checker.unknown_count - u_checker.flushed_writes)
      fail($sformatf("%0d responses for %0d AW transfers", u_checker.b_count, u_checker.aw_count));
  endtask

  task automatic finish_run();
    wait_clk(10);
    $display("bench: %0d AW, %0d W beats, %0d responses (%0d errors, %0d unknown IDs), %0d commits, %0d clk cycles",
             u_checker.aw_count, u_checker.w_count, u_checker.b_count, u_checker.error_count,
             u_checker.unknown_count, commits, clk_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // A run of several cases starts a watchdog for each, and each new one retires the one before, so that every case
  // is held to its own limit.
  int watchdog_round = 0;

  task automatic start_watchdog(realtime limit);
    int round;
    watchdog_round++;
    round = watchdog_round;
    fork
      begin
        #(limit);
        if (round == watchdog_round) begin
          fail($sformatf("watchdog: the run is still going after %0.0f ns", limit));
          report_state();
          $display("BENCH FAIL: watchdog");
          $finish;
        end
      end
    join_none
  endtask

  // payload lines go first, so the next expected write is held back until the pool has room
  task automatic wait_stalled(int limit);
    int waited;
    waited = 0;
    while (!(model.payload_queue.size() > 0 && model.payload_queue[0].blocked
             && u_checker.pending_count() == 0 && u_checker.data_wait.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("the writes before the pool stall never finished");
        report_state();
        return;
      end
    end
    wait_clk(100);
  endtask
