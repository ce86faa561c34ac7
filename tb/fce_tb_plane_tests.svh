  // 4x tiles

  function automatic int first_uncleared(logic [63:0] clear);
    for (int n = 0; n < 64; n++) if (!clear[n]) return n;
    return 64;
  endfunction

  function automatic int last_uncleared(logic [63:0] clear);
    for (int n = 63; n >= 0; n--) if (!clear[n]) return n;
    return -1;
  endfunction

  // the given subblocks uncleared, with payloads of one size, and every other subblock cleared
  function automatic fce_tile make_tile_single(int surface, int number, int subblocks[$], int unsigned bytes,
                                               int samples);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    clear = '1;
    foreach (subblocks[i]) clear[subblocks[i]] = 1'b0;
    desc = descriptor(surface, number, samples);
    tile = new(desc, clear);
    foreach (subblocks[i]) tile.add_payload(subblocks[i], bytes);
    return tile;
  endfunction

  function automatic void mark_lenient(int surface, int number, int samples);
    for (int p = 0; p < samples; p++)
      lenient_lines[config_surface[surface].header_base + line_t'(samples == 4 ? 4 * number + p : number)] = 1;
  endfunction

  function automatic int plane_beat_count(fce_tile tile, int p);
    beat_queue_t beats;
    beats = tile.plane_beats(p);
    return beats.size();
  endfunction

  task automatic measure_rate(int first, int last, string what, bit hold_to_one);
    int beats;
    longint window;
    real rate;
    rate = beat_rate(first, last, window, beats);
    $display("bench: %s, %0d W beats in %0d cycles from cycle %0d (%0.3f a cycle)", what, beats, window,
             u_checker.w_cycles[first], rate);
    if (hold_to_one) begin
      $display("FIGURE beats_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
      if (window < 2000) fail($sformatf("steady-state window of %0d cycles is under 2000", window));
      if (beats < window) fail($sformatf("W carried %0d beats in %0d cycles, below one a cycle", beats, window));
    end
  endtask

  task automatic test_workload_4x();
    int number;
    int index;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    index = 0;
    while (model.beats_expected < 12000) begin
      fce_tile tile;
      int surface;
      surface = (index + index / 8) % 4;
      case (index % 8)
        0: tile = make_tile(surface, number, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE, 4);
        1, 5: tile = make_tile(surface, number, clear_flags(CLEAR_ALL), PAYLOAD_WHOLE, 4);
        2: tile = make_tile(surface, number, clear_flags(CLEAR_ALTERNATE), PAYLOAD_WHOLE, 4);
        3, 6: tile = make_tile(surface, number, clear_flags(CLEAR_CLUSTERED), PAYLOAD_WHOLE, 4);
        4: tile = make_tile(3, number, clear_flags(CLEAR_SPLIT), PAYLOAD_WHOLE, 4);
        default: tile = make_tile(surface, number, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE, 4);
      endcase
      send(tile);
      number++;
      index++;
    end

    // superblock 0 or 3 alone partly cleared, with a 32-byte payload in its last subblock
    for (int shape = 0; shape < 4; shape++) begin
      int subblocks[$];
      subblocks = '{(shape % 2 == 0) ? 15 : 63};
      for (int count = 0; count < 24; count++) begin
        send(make_tile_single(shape < 2 ? 2 : 3, number, subblocks, 32, 4));
        number++;
      end
    end
    $display("bench: %0d 4x tiles, %0d W beats expected", index + 96, model.beats_expected);
    wait_written(30000);
    if (u_checker.w_cycles.size() < 3000) fail($sformatf("only %0d W beats, too few for the window", u_checker.w_cycles.size()));
    else measure_rate(1024, u_checker.w_cycles.size() - 400, "4x tiles", 1);
    final_checks();
  endtask

  // Each tile has one 4-byte payload and three fully cleared superblocks. The rate is measured, not held to one beat
  // a cycle, since a one-line superblock 0 costs five cycles of hand-off for four W beats.
  task automatic test_one_line();
    int number;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    for (int shape = 0; shape < 4; shape++) begin
      int subblocks[$];
      int first;
      int samples;
      int tiles;
      string kind;
      samples = (shape % 2 == 0) ? 1 : 4;
      kind = (samples == 4) ? "4x" : "one-sample";
      subblocks = '{(shape < 2) ? 15 : 63};
      tiles = (samples == 1) ? 260 : 65;
      wait_written(20000);
      first = u_checker.w_cycles.size();
      for (int index = 0; index < tiles; index++) begin
        send(make_tile_single(2, number, subblocks, 4, samples));
        number++;
      end
      wait_written(20000);
      measure_rate(first + 100, u_checker.w_cycles.size() - 100,
                   $sformatf("%s tiles with one 4-byte payload in subblock %0d", kind, subblocks[0]), 0);
    end
    final_checks();
  endtask

  // fully cleared 4x tiles behind the plane lines of a 4x tile with a payload, whose slots can fill the ring
  task automatic test_cleared_4x();
    int number;
    int first;
    int last;
    int start;
    longint cycles;
    real rate;
    start_watchdog(30000.0);
    configure(LARGE_POOL);
    stall_possible = 1;
    start_polling();
    number = $urandom_range(1 << 20);
    start = u_checker.header_cycles.size();
    send(make_tile(0, number, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE, 4));
    for (int index = 0; index < 352; index++) send(make_tile(index % 4, number + 1 + index, '1, PAYLOAD_WHOLE, 4));
    wait_written(15000);
    first = start + 4 + 96;
    last = start + 4 + 351;
    if (u_checker.header_cycles.size() != start + 356) begin
      fail($sformatf("%0d header lines for one 4x tile and 352 fully cleared ones", u_checker.header_cycles.size() - start));
    end else begin
      int gaps;
      gaps = 0;
      for (int i = first; i < last && gaps < 4; i++) begin
        if (u_checker.header_cycles[i + 1] - u_checker.header_cycles[i] > 2) begin
          $display("bench: header lines of fully cleared 4x tiles in clk cycles %0d and %0d", u_checker.header_cycles[i],
                   u_checker.header_cycles[i + 1]);
          gaps++;
        end
      end
      cycles = u_checker.header_cycles[last] - u_checker.header_cycles[first];
      rate = real'(cycles) / real'(last - first);
      $display("FIGURE cleared_tile_cycles %0.3f", $ceil(rate * 1000.0) / 1000.0);
      if (cycles > 2 * (last - first))
        fail($sformatf("%0d cycles for %0d fully cleared 4x tiles, above two a tile", cycles, last - first));
    end
    final_checks();
  endtask

  // plane payloads of 1 to 128 bytes, with responses late and out of order
  task automatic test_planes();
    int number;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    u_slave.latency_min = 4;
    u_slave.latency_max = 150;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 36; index++) begin
      logic [63:0] clear;
      clear = clear_flags(index % 3 == 0 ? CLEAR_SPARSE : CLEAR_RANDOM);
      case (index % 4)
        1: clear[63:48] = '1;
        2: clear[63:16] = '1;
        default: ;
      endcase
      if (&clear) clear[$urandom_range(15)] = 1'b0;
      send(make_tile($urandom_range(3), number + index, clear, PAYLOAD_ANY, 4));
    end
    wait_written(40000);
    final_checks();
  endtask

  // One 4x tile whose only partly cleared superblock takes 8 lines a plane, behind a tile that leaves the plane p
  // run 7 lines of a pool of 40. The earlier planes go on to their header lines while plane p waits.
  localparam int PLANE_RUN_LINES = 8;
  localparam int PLANE_POOL_LINES = 40;

  task automatic plane_shortage(int plane, int number);
    line_t base;
    int filler;
    int lines[4];
    int waited;
    fce_tile tile;
    wait_written(10000);
    wait_hclk(24);
    base = random_pool_base();
    config_pool_base = base;
    config_pool_size = PLANE_POOL_LINES;
    config_pool_head = base;
    config_release = base;
    write_pool();
    commit(1);
    filler = PLANE_POOL_LINES - (plane + 1) * PLANE_RUN_LINES;
    lines = '{filler, 0, 0, 0};
    send(make_tile_lines(0, number, lines));
    lines = '{PLANE_RUN_LINES, 0, 0, 0};
    tile = make_tile_lines(1, number + 1, lines, 4);
    send(tile);

    // every line before the waiting run, the earlier planes' header lines included
    waited = 0;
    while (!(model.header_queue.size() > 0 && model.header_queue[0].tile == tile.planes[plane]
             && u_checker.pending_count() == 0 && u_checker.data_wait.size() == 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail($sformatf("the lines before the plane %0d run were not all written during its wait", plane));
      report_state();
    end
    wait_clk(100);
    if (!model.payload_queue[0].blocked) fail($sformatf("the plane %0d run is not the one that waits", plane));
    expect_stall(base + line_t'(filler + plane * PLANE_RUN_LINES));
    resume(base + line_t'(filler));
    wait_written(5000);
  endtask

  task automatic test_plane_pool();
    int number;
    line_t ends[$];
    fce_tile tiles[$];
    int lines[4];
    start_watchdog(60000.0);
    standard_surfaces();
    config_pool_base = random_pool_base();
    config_pool_size = 64;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
    stall_possible = 1;
    reg_write(IRQ_ENABLE, 32'h1 << EVENT_POOL_EMPTY);
    number = $urandom_range(1 << 20);
    for (int plane = 0; plane < 4; plane++) plane_shortage(plane, number + 2 * plane);

    // software that releases only whole tiles, on the smallest pool that lets a 4x tile of 512 lines complete
    wait_hclk(24);
    config_pool_base = random_pool_base();
    config_pool_size = 544;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_pool();
    commit(1);
    lines = '{32, 32, 32, 32};
    for (int index = 0; index < 3; index++) begin
      fce_tile tile;
      tile = make_tile_lines(index, number + 10 + index, lines, 4);
      send(tile);
      tiles.push_back(tile);
      ends.push_back(model.head);
    end
    foreach (tiles[index]) begin
      int waited;
      waited = 0;
      while (!(tiles[index].planes[0].done && tiles[index].planes[1].done && tiles[index].planes[2].done
               && tiles[index].planes[3].done) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        fail($sformatf("4x tile %0d of 512 lines did not complete on a pool of 544 lines", index));
        report_state();
        break;
      end
      release_to(ends[index]);
    end
    wait_written(20000);
    final_checks();
  endtask

  // One tile's header response is held, so no slot retires past it. The one-sample tiles sent after it set the
  // plane of the 4x tile that finds the ring full.
  task automatic held_slot_case(int plane, int number);
    fce_tile held;
    int accepted;
    int quiet;
    fce_write next;
    logic [31:0] value;
    wait_written(20000);
    held = make_tile(0, number, ~64'h1, PAYLOAD_SMALL);
    send(held);
    u_slave.hold_line = held.header_line;
    u_slave.hold_line_on = 1;
    for (int index = 0; index < (3 - plane) % 4; index++) send(make_tile(1, number + 1 + index, ~64'h2, PAYLOAD_SMALL));
    for (int index = 0; index < 66; index++) send(make_tile(2, number + 8 + index, ~64'h4, PAYLOAD_SMALL, 4));
    quiet = 0;
    accepted = -1;
    while (quiet < 300) begin
      @(posedge clk);
      if (model.header_queue.size() > 0 && u_checker.pending_count() == 1 && u_checker.data_wait.size() == 0) quiet++;
      else quiet = 0;
    end
    next = model.header_queue[0];
    $display("bench: the slot ring is full with the header line of plane %0d of a 4x tile next", next.tile.plane);
    if (next.tile.parent == null || next.tile.plane != plane)
      fail($sformatf("the slot stall falls before %s, the test places it before plane %0d",
                     next.tile.parent == null ? "a one-sample tile" : $sformatf("plane %0d", next.tile.plane), plane));
    cause_event(EVENT_POOL_EMPTY);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 while the next plane waits for a slot");
    reg_read(EVENTS, value);
    u_slave.hold_line_on = 0;
    wait_written(20000);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL stays 1 after the held response");
    reg_write(EVENTS, 32'h1 << EVENT_POOL_EMPTY);
  endtask

  task automatic test_plane_slots();
    int number;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    stall_possible = 1;
    start_polling();
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    number = $urandom_range(1 << 20);
    for (int plane = 0; plane < 4; plane++) held_slot_case(plane, number + 100 * plane);
    final_checks();
  endtask

  // tiles that share header lines at one position, written in tile order with one pending write a line
  task automatic test_rewrite_4x();
    int number;
    line_t line;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    u_slave.latency_min = 4;
    u_slave.latency_max = 120;
    for (int round = 0; round < 6; round++) begin
      int surface;
      fce_tile first;
      surface = round % 4;
      number = $urandom_range(1 << 20);

      // the fully cleared 4x tile rewrites line 4t and keeps the three above it
      first = make_tile(surface, number, clear_flags(CLEAR_RANDOM), PAYLOAD_ANY, 4);
      send(first);
      send(make_tile(surface, number, '1, PAYLOAD_ANY, 4));
      wait_written(20000);
      for (int p = 1; p < 4; p++) begin
        line = first.planes[p].header_line;
        if (!u_slave.memory.exists(line) || u_slave.memory[line] !== model.image[line])
          fail($sformatf("line %h lost the plane %0d header behind a fully cleared 4x tile", line, p));
      end

      // two 4x tiles with payloads, a one-sample tile on one of their lines, and a fully cleared 4x tile
      send(make_tile(surface, number, clear_flags(CLEAR_CLUSTERED), PAYLOAD_ANY, 4));
      send(make_tile(surface, number, clear_flags(CLEAR_SPARSE), PAYLOAD_ANY, 4));
      send(make_tile(surface, 4 * number + 1 + round % 3, clear_flags(CLEAR_RANDOM), PAYLOAD_ANY));
      if (round % 2 == 0) send(make_tile(surface, number, '1, PAYLOAD_ANY, 4));
      send(make_tile(surface, number, clear_flags(CLEAR_RANDOM), PAYLOAD_ANY, 4));
    end
    wait_written(40000);
    $display("bench: %0d line writes went to lines written earlier, %0d header writes right after a response to their line",
             u_slave.rewrites, u_checker.header_waits);
    if (u_checker.header_waits == 0) fail("no header line met a pending write to it");
    final_checks();
  endtask

  // a commit that changes the 4x tile's surface arrives while the compressor sends the middle of plane p
  task automatic test_config_planes();
    int number;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    for (int plane = 0; plane < 4; plane++) begin
      fce_tile tile;
      int surface;
      int target;
      int waited;
      surface = plane;
      wait_written(20000);
      tile = make_tile(surface, number, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE, 4);
      target = u_west.beats_taken + plane_beat_count(tile, plane) / 2;
      for (int p = 0; p < plane; p++) target += plane_beat_count(tile, p);
      send(tile);
      config_surface[surface].color = {$urandom, $urandom};
      config_surface[surface].format = config_surface[surface].format ^ 2'(1 + $urandom_range(2));
      config_surface[surface].header_base = config_surface[surface].header_base + 34'h8000;
      write_surface(surface);
      waited = 0;
      while (u_west.beats_taken < target && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (u_west.last_plane != plane) fail($sformatf("the commit meant for plane %0d follows a beat of plane %0d", plane,
                                                     u_west.last_plane));
      commit(0);
      send(make_tile(surface, number + 1, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE, 4));
      send(make_tile(surface, number + 2, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE));
      number += 3;
    end
    final_checks();
  endtask

  // extensions of the base runs

  // a beat of plane p transferred at this edge, with tb_valid, cmp_valid and axi_bvalid high after it
  task automatic wait_plane_loaded(int plane, int surface, int number, int limit);
    int waited;
    bit transfer;
    waited = 0;
    forever begin
      @(posedge clk);
      transfer = cmp_valid && cmp_ready && cmp_plane == 2'(plane);
      #0.1;
      if (transfer && tb_valid && cmp_valid && axi_bvalid) break;
      if (u_west.desc_queue.size() < 2) begin
        send(make_tile(surface, number + waited, clear_flags(CLEAR_CLUSTERED), PAYLOAD_WHOLE, 4));
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("no cycle after a plane %0d beat with tb_valid, cmp_valid and axi_bvalid high", plane));
        break;
      end
    end
    $display("bench: rst_n falls at clk cycle %0d, after a plane %0d beat", clk_cycle, plane);
  endtask

  task automatic reset_main_planes(int number);
    int surface;
    surface = 1;
    u_slave.latency_min = 20;
    u_slave.latency_max = 90;
    for (int plane = 0; plane < 4; plane++) begin
      fce_tile tile;
      int tiles_before;
      int beats_before;
      int waited;
      wait_written(20000);
      for (int index = 0; index < 3; index++)
        send(make_tile(surface, number + 1000 * plane + index, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE, 4));

      // the pool registers take effect only with the commit, which is written during the reset
      config_pool_head = config_pool_base + 34'h4000 + line_t'(plane) * 34'h1000;
      config_release = config_pool_head;
      write_pool();
      wait_plane_loaded(plane, surface, number + 1000 * plane + 100, 4000);
      fork
        pulse_main_reset(30);
        begin
          wait_hclk(4);
          commit(1, 0);
        end
      join

      // the next tile is offered from the first cycle after rst_n rises
      tiles_before = u_west.tile_cycles.size();
      beats_before = u_west.beat_cycles.size();
      u_west.beat_with_tile = 1;
      tile = make_tile(surface, number + 1000 * plane + 500, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE, 4);
      send(tile);
      expect_reset_release(0);
      wait_commit();
      waited = 0;
      while (u_west.beat_cycles.size() == beats_before && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      u_west.beat_with_tile = 0;
      if (u_west.beat_cycles.size() == beats_before || u_west.tile_cycles.size() == tiles_before)
        fail("the 4x tile offered after rst_n was not taken");
      else if (u_west.tile_cycles[tiles_before] != u_west.beat_cycles[beats_before])
        fail($sformatf("the 4x descriptor was taken at clk cycle %0d and its first beat at %0d, not at one edge",
                       u_west.tile_cycles[tiles_before], u_west.beat_cycles[beats_before]));
      wait_written(20000);
      wait_hclk(24);
      reg_write(EVENTS, 32'h1 << EVENT_CLK_RESET);
    end
  endtask

  // hresetn with a write and a read-back in its first hclk cycle after it
  task automatic pulse_ahb_reset_checked();
    ahb_transfer write;
    ahb_transfer read;
    logic [31:0] enable;
    enable = 32'($urandom_range(31));
    u_ahb.reset_assert();
    wait_hclk(4);
    write = u_ahb.post({24'($urandom), IRQ_ENABLE}, enable, 1);
    read = u_ahb.post({24'($urandom), IRQ_ENABLE}, '0, 0);
    u_ahb.reset_release();
    u_ahb.wait_done(read);
    if (!write.done || read.read_data !== enable)
      fail($sformatf("IRQ_ENABLE written as %h in the first cycle after hresetn reads %h", enable, read.read_data));
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // hresetn while a 4x tile walks its plane 1, with the commit of a new color outstanding and after it
  task automatic reset_ahb_planes(int number);
    int surface;
    surface = 2;
    u_slave.latency_min = 20;
    u_slave.latency_max = 90;
    for (int round = 0; round < 2; round++) begin
      fce_tile tile;
      int target;
      int waited;
      wait_written(20000);
      tile = make_tile(surface, number + 10 * round, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE, 4);
      target = u_west.beats_taken + plane_beat_count(tile, 0) + plane_beat_count(tile, 1) / 2;
      send(tile);
      waited = 0;
      while (u_west.beats_taken < target && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      config_surface[surface].color = {$urandom, $urandom};
      write_surface(surface);
      if (round == 0) begin
        fce_tile cleared;
        reg_write(COMMIT, 32'h1);
        pulse_ahb_reset_checked();

        // the clk side may or may not have taken the request before hresetn
        cleared = make_tile(surface, number + 10 * round + 1, '1, PAYLOAD_WHOLE, 4);
        model.add_tile_alternate(cleared, 1, config_surface[surface]);
        u_west.push_tile(cleared);
      end else begin
        commit(0);
        pulse_ahb_reset_checked();
        send(make_tile(surface, number + 10 * round + 1, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE, 4));
      end
      wait_written(20000);
      write_configuration();
      commit(0);
    end
  endtask

  // protocol errors of the final revision, from case 10, where the offending tile has no defined result
  task automatic plane_protocol_case(int kind, int surface, int number);
    fce_tile tile;
    beat_queue_t beats;
    beat_t beat;
    int n;
    case (kind)
      10: u_west.push_raw_tile(descriptor(surface, number) | 64'hC, clear_flags(CLEAR_SPARSE), null, 1);
      11, 12: begin
        tile = make_tile(surface, number, clear_flags(CLEAR_SPARSE), PAYLOAD_ANY, 4);
        mark_lenient(surface, number, 4);
        u_west.push_raw_tile(tile.desc, tile.clear, null, 0);
        beats = tile.plane_beats(0);
        if (kind == 11) begin
          // plane 1 skipped
          foreach (beats[i]) u_west.push_raw_beat(beats[i], 0);
          beats = tile.plane_beats(2);
          n = first_uncleared(tile.clear);
          u_west.push_raw_beat(beats[0], 1, model.detect_bound(tile, 1, n, 0));
        end else begin
          // a plane 1 beat where the last plane 0 payload is due
          n = last_uncleared(tile.clear);
          foreach (beats[i]) if (beats[i].sub != 6'(n)) u_west.push_raw_beat(beats[i], 0);
          beats = tile.plane_beats(1);
          u_west.push_raw_beat(beats[0], 1, model.detect_bound(tile, 0, n, 0));
        end
        for (int i = 1; i < beats.size(); i++) u_west.push_raw_beat(beats[i], 0);
      end
      13: begin
        fce_tile older;
        int walk;
        older = make_tile(surface, number + 1000, clear_flags(CLEAR_SPARSE), PAYLOAD_ANY, 4);
        mark_lenient(surface, number + 1000, 4);
        u_west.push_raw_tile(older.desc, older.clear, null, 0);
        beats = older.beats();
        foreach (beats[i]) u_west.push_raw_beat(beats[i], 0);

        // the older tile's walk adds to the bound, and its tile records can hold back the entry for up to a hold
        walk = model.detect_bound(older, 3, 64, 0) - 5;
        tile = make_tile(surface, number, clear_flags(CLEAR_SPARSE), PAYLOAD_WHOLE);
        u_west.push_raw_tile(tile.desc, tile.clear, null, 0);
        beats = tile.beats();
        n = first_uncleared(tile.clear);
        beats[0].plane = 2'(1 + $urandom_range(2));
        u_west.push_raw_beat(beats[0], 1, -(walk + model.detect_bound(tile, 0, n, 0) + 66));
      end
      14: begin
        fce_tile later;
        int waited;
        tile = make_tile(surface, number, clear_flags(CLEAR_SPARSE), PAYLOAD_WHOLE);
        u_west.push_raw_tile(tile.desc, tile.clear, null, 0);
        waited = 0;
        while (u_west.desc_queue.size() > 0 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        u_west.tb_hold = 1;
        u_west.cmp_hold = 1;
        beats = tile.beats();
        n = first_uncleared(tile.clear);
        beats[0].plane = 2'(1 + $urandom_range(2));
        u_west.push_raw_beat(beats[0], 1, -model.detect_bound(tile, 0, n, 0));
        later = make_tile(surface, number + 1, clear_flags(CLEAR_SPARSE), PAYLOAD_WHOLE, 4);
        mark_lenient(surface, number + 1, 4);
        u_west.push_raw_tile(later.desc, later.clear, null, 0);
        @(negedge clk);
        u_west.tb_hold = 0;
        u_west.cmp_hold = 0;
        wait_clk(4);
        if (u_west.tile_cycles.size() == 0 || u_west.beat_cycles.size() == 0
            || u_west.tile_cycles[$] != u_west.beat_cycles[$])
          fail("the offending beat and the 4x descriptor were not taken at one edge");
      end
      default: begin
        // at 64 bpp, subblock 0 one beat and subblocks 1 to 15 cleared, the error on subblock 16
        int samples;
        int plane;
        logic [63:0] clear;
        int subblocks[$];
        samples = (kind == 15) ? 1 : 4;
        plane = (kind == 17) ? 2 : 0;
        subblocks = '{0, 16};
        tile = make_tile_single(3, number, subblocks, 32, samples);
        mark_lenient(3, number, samples);
        u_west.push_raw_tile(tile.desc, tile.clear, null, 0);
        for (int p = 0; p < plane; p++) begin
          beats = tile.plane_beats(p);
          foreach (beats[i]) u_west.push_raw_beat(beats[i], 0);
        end
        beats = tile.plane_beats(plane);
        u_west.push_raw_beat(beats[0], 0);
        beat = beats[1];
        if (samples == 1) beat.sub = 6'd17;
        else beat.plane = 2'(plane + 1);
        u_west.push_raw_beat(beat, 1, model.detect_bound(tile, plane, 16, 0));
      end
    endcase
  endtask
