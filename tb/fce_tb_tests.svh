  // pool sizes of 4 GB and more also exercise POOL_SIZE_HI
  localparam line_t LARGE_POOL = (34'd1 << 26) + 34'd4096;

  // steady-state W rate between two beats of the run
  function automatic real beat_rate(int first, int last, output longint window, output int beats);
    int gaps;
    window = u_checker.w_cycles[last] - u_checker.w_cycles[first];
    beats = last - first;
    gaps = 0;
    for (int i = first; i < last && gaps < 4; i++) begin
      if (u_checker.w_cycles[i + 1] - u_checker.w_cycles[i] > 1) begin
        $display("bench: no W beat in clk cycles %0d to %0d", u_checker.w_cycles[i] + 1, u_checker.w_cycles[i + 1] - 1);
        gaps++;
      end
    end
    return real'(beats) / real'(window);
  endfunction

  task automatic test_workload();
    int number;
    int index;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    index = 0;
    while (model.beats_expected < 16500) begin
      fce_tile tile;
      int surface;
      surface = (index + index / 8) % 4;
      case (index % 8)
        0: tile = make_tile(surface, number, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE);
        1, 5: tile = make_tile(surface, number, clear_flags(CLEAR_ALL), PAYLOAD_WHOLE);
        2: tile = make_tile(surface, number, clear_flags(CLEAR_ALTERNATE), PAYLOAD_WHOLE);
        3, 6: tile = make_tile(surface, number, clear_flags(CLEAR_CLUSTERED), PAYLOAD_WHOLE);
        4: tile = make_tile(3, number, clear_flags(CLEAR_SPLIT), PAYLOAD_WHOLE);
        default: tile = make_tile(surface, number, clear_flags(CLEAR_RANDOM), PAYLOAD_WHOLE);
      endcase
      send(tile);
      number++;
      index++;
    end
    $display("bench: %0d tiles, %0d W beats expected", index, model.beats_expected);
    wait_written(30000);
    if (u_checker.w_cycles.size() < 3000) begin
      fail($sformatf("only %0d W beats, too few for the window", u_checker.w_cycles.size()));
    end else begin
      first = 1024;
      last = u_checker.w_cycles.size() - 400;
      rate = beat_rate(first, last, window, beats);
      $display("bench: %0d W beats in %0d cycles from cycle %0d", beats, window, u_checker.w_cycles[first]);
      $display("FIGURE beats_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
      if (window < 2000) fail($sformatf("steady-state window of %0d cycles is under 2000", window));
      if (beats < window) fail($sformatf("W carried %0d beats in %0d cycles, below one a cycle", beats, window));
    end
    final_checks();
  endtask

  task automatic test_cleared();
    int number;
    int first;
    int last;
    longint cycles;
    real rate;
    start_watchdog(20000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 300; index++) begin
      send(make_tile(index % 4, number + index, '1, PAYLOAD_WHOLE));
    end
    wait_written(10000);
    first = 96;
    last = 299;
    if (u_checker.header_cycles.size() != 300) begin
      fail($sformatf("%0d header lines for 300 tiles", u_checker.header_cycles.size()));
    end else begin
      cycles = u_checker.header_cycles[last] - u_checker.header_cycles[first];
      rate = real'(cycles) / real'(last - first);
      $display("FIGURE cleared_tile_cycles %0.3f", $ceil(rate * 1000.0) / 1000.0);
      if (cycles > 2 * (last - first))
        fail($sformatf("%0d cycles for %0d fully cleared tiles, above two a tile", cycles, last - first));
    end
    final_checks();
  endtask

  // A tile of four one-line superblocks, then n fully cleared tiles, repeated at full input rate. W must carry a
  // beat every cycle, for n = 8 and for n = 12 (design review, rows R3-2 and R4-14). The stream with n = 12 prints
  // its rate under a name of its own, which a goal of the sign-off configuration also reads.
  localparam int RUN_GROUPS = 40;
  localparam int RUN_PAYLOAD_LINES = 4;

  task automatic test_cleared_runs(int cleared_tiles);
    int number;
    int lines[4];
    int group_beats;
    int start;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(20000.0);
    configure(LARGE_POOL);
    start_polling();
    group_beats = 2 * RUN_PAYLOAD_LINES + 2 + 2 * cleared_tiles;
    start = u_checker.w_cycles.size();
    number = $urandom_range(1 << 20);
    lines = '{1, 1, 1, 1};
    for (int group = 0; group < RUN_GROUPS; group++) begin
      send(make_tile_one_line(group % 3, number, lines));
      number++;
      for (int index = 0; index < cleared_tiles; index++) begin
        send(make_tile(index % 4, number, '1, PAYLOAD_WHOLE));
        number++;
      end
    end
    wait_written(10000);

    // whole groups from the twelfth, past the first 96 tiles, to the fifth from the end
    if (u_checker.w_cycles.size() - start != RUN_GROUPS * group_beats) begin
      fail($sformatf("%0d W beats for %0d groups of %0d", u_checker.w_cycles.size() - start, RUN_GROUPS,
                     group_beats));
    end else begin
      first = start + 11 * group_beats;
      last = u_checker.w_cycles.size() - 4 * group_beats;
      rate = beat_rate(first, last, window, beats);
      $display("bench: runs of %0d fully cleared tiles after one-line superblocks, %0d W beats in %0d cycles from cycle %0d",
               cleared_tiles, beats, window, u_checker.w_cycles[first]);
      if (cleared_tiles <= 2 * RUN_PAYLOAD_LINES)
        $display("FIGURE beats_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
      else
        $display("FIGURE cleared_runs_%0d_beats_per_cycle %0.3f", cleared_tiles, $floor(rate * 1000.0) / 1000.0);
      if (beats < window)
        fail($sformatf("W idles behind runs of %0d fully cleared tiles: %0d beats in %0d cycles", cleared_tiles, beats,
                       window));
    end
    final_checks();
  endtask

  // Fully cleared tiles behind a header line that waits for its payload responses, on the 32 bpp surface. The
  // tile ahead has one payload beat in subblock 0, so superblock 0 packs 92 bytes into 2 lines, and a group of it
  // and n fully cleared tiles gives 6 + 2n W beats. Each stream has whole groups for about 2,600 beats, so that the
  // longest runs still repeat. W is measured from the 100th beat to the last beat before the last tile-buffer
  // transfer, while the input still keeps it busy.
  localparam int WAITING_BEATS = 2600;
  localparam int WAITING_CLEARED_TILES[7] = '{4, 6, 8, 12, 20, 32, 64};

  longint tile_transfer_cycle = 0;

  always @(posedge clk) if (tb_valid && tb_ready) tile_transfer_cycle = clk_cycle;

  task automatic test_waiting_header_runs(int cleared_tiles);
    int number;
    int start;
    int expected;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(30000.0);
    configure(LARGE_POOL);
    start_polling();
    start = u_checker.w_cycles.size();
    expected = model.beats_expected;
    number = $urandom_range(1 << 20);
    while (model.beats_expected - expected < WAITING_BEATS) begin
      fce_tile tile;
      logic [63:0] desc;
      desc = descriptor(2, number);
      tile = new(desc, ~64'h1);
      tile.add_payload(0, 32);
      send(tile);
      number++;
      for (int index = 0; index < cleared_tiles; index++) begin
        send(make_tile(2, number, '1, PAYLOAD_WHOLE));
        number++;
      end
    end
    wait_written(10000);

    first = start + 99;
    last = u_checker.w_cycles.size() - 1;
    while (last > first && u_checker.w_cycles[last] >= tile_transfer_cycle) last--;
    if (last - first < 400) begin
      fail($sformatf("%0d W beats before the last tile-buffer transfer, too few for the window", last - first));
    end else begin
      rate = beat_rate(first, last, window, beats);
      $display("bench: %0d fully cleared tiles behind a one-beat tile, %0d W beats in %0d cycles from cycle %0d",
               cleared_tiles, beats, window, u_checker.w_cycles[first]);
      $display("FIGURE waiting_header_%0d_beats_per_cycle %0.3f", cleared_tiles, $floor(rate * 1000.0) / 1000.0);
      if (beats < window)
        fail($sformatf("W idles behind %0d fully cleared tiles a group: %0d beats in %0d cycles", cleared_tiles, beats,
                       window));
    end
    final_checks();
  endtask

  // One tile with a 32-byte payload in each of subblocks 0 to 7, then 400 fully cleared tiles. The header-line AW
  // transfers of the 256 fully cleared tiles after the first 96 must average two cycles a tile or less. The tiles
  // behind the waiting header line may fill the slot ring, which raises POOL_STALL and POOL_EMPTY.
  task automatic test_waiting_header_stream();
    fce_tile tile;
    fce_tile cleared[$];
    logic [63:0] desc;
    int number;
    int first;
    int last;
    int gaps;
    longint cycles;
    real rate;
    start_watchdog(30000.0);
    configure(LARGE_POOL);
    stall_possible = 1;
    start_polling();
    number = $urandom_range(1 << 20);
    desc = descriptor(2, number);
    tile = new(desc, ~64'hFF);
    for (int n = 0; n < 8; n++) tile.add_payload(n, 32);
    send(tile);
    for (int index = 0; index < 400; index++) begin
      tile = make_tile(2, number + 1 + index, '1, PAYLOAD_WHOLE);
      cleared.push_back(tile);
      send(tile);
    end
    wait_written(10000);

    first = 96;
    last = first + 256;
    gaps = 0;
    for (int index = first; index <= last; index++) begin
      if (!u_checker.last_address.exists(cleared[index].header_line)) begin
        fail($sformatf("no AW to the header line %h of fully cleared tile %0d", cleared[index].header_line, index));
        gaps = -1;
        break;
      end
    end
    if (gaps == 0) begin
      for (int index = first; index < last && gaps < 4; index++) begin
        if (u_checker.last_address[cleared[index + 1].header_line] - u_checker.last_address[cleared[index].header_line] > 2) begin
          $display("bench: header-line AW of fully cleared tiles %0d and %0d in clk cycles %0d and %0d", index, index + 1,
                   u_checker.last_address[cleared[index].header_line], u_checker.last_address[cleared[index + 1].header_line]);
          gaps++;
        end
      end
      cycles = u_checker.last_address[cleared[last].header_line] - u_checker.last_address[cleared[first].header_line];
      rate = real'(cycles) / real'(last - first);
      $display("bench: header-line AW of %0d fully cleared tiles behind a waiting header line in %0d cycles",
               last - first, cycles);
      $display("FIGURE waiting_header_tile_cycles %0.3f", $ceil(rate * 1000.0) / 1000.0);
      if (cycles > 2 * (last - first))
        fail($sformatf("%0d cycles for %0d fully cleared tiles behind a waiting header line, above two a tile", cycles,
                       last - first));
    end
    final_checks();
  endtask

  // the waiting-header streams, each behind a power-on reset of both domains
  task automatic waiting_header_cases();
    foreach (WAITING_CLEARED_TILES[i]) begin
      @(negedge clk);
      power_on();
      test_waiting_header_runs(WAITING_CLEARED_TILES[i]);
    end
    @(negedge clk);
    power_on();
    test_waiting_header_stream();
  endtask

  // Tiles whose header lines wait for many payload lines, each followed by a run of fully cleared tiles on another
  // 32 bpp surface, with responses at 2N - 3 cycles. A tile of 8, 16 or 32 lines is at 32 bpp with every subblock
  // of its first one, two or four superblocks carrying 32 bytes, and one of 128 lines is at 64 bpp with 128 bytes
  // in every subblock. Each stream has at least 12 groups and about 6,000 W beats, and W is measured from the end of
  // the third group to the last beat before the last tile-buffer transfer.
  localparam int LINES_BEATS = 6000;
  localparam int LINES_GROUPS = 12;
  localparam int LINES_PAYLOAD[4] = '{8, 16, 32, 128};
  localparam int LINES_CLEARED[4] = '{32, 48, 64, 128};

  // two lines is the one-beat tile of the waiting-header streams, a 32-byte payload in subblock 0
  function automatic fce_tile waiting_lines_tile(int surface, int number, int lines);
    fce_tile tile;
    logic [63:0] desc;
    int superblocks[4];
    if (lines == 2) begin
      desc = descriptor(surface, number);
      tile = new(desc, ~64'h1);
      tile.add_payload(0, 32);
      return tile;
    end
    for (int index = 0; index < 4; index++) superblocks[index] = (lines == 128) ? 32 : ((8 * index < lines) ? 8 : 0);
    return make_tile_whole_beats(surface, number, superblocks);
  endfunction

  task automatic test_waiting_lines(string name, int payload_tiles, int lines, int cleared_tiles, bit same_surface);
    int payload_surface;
    int cleared_surface;
    int group_beats;
    int groups;
    int number;
    int start;
    int ahead;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(60000.0);
    payload_surface = (lines == 128) ? 3 : 2;
    cleared_surface = same_surface ? payload_surface : 0;
    standard_surfaces();
    config_surface[0].format = 2'd2;
    config_pool_base = random_pool_base();
    config_pool_size = LARGE_POOL;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
    start_polling();
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
    group_beats = payload_tiles * (2 * lines + 2) + 2 * cleared_tiles;
    groups = (LINES_BEATS + group_beats - 1) / group_beats;
    if (groups < LINES_GROUPS) groups = LINES_GROUPS;
    start = u_checker.w_cycles.size();
    ahead = u_checker.headers_ahead;
    number = $urandom_range(1 << 20);
    for (int group = 0; group < groups; group++) begin
      for (int index = 0; index < payload_tiles; index++) begin
        send(waiting_lines_tile(payload_surface, number, lines));
        number++;
      end
      for (int index = 0; index < cleared_tiles; index++) begin
        send(make_tile(cleared_surface, number, '1, PAYLOAD_WHOLE));
        number++;
      end
    end
    wait_written(40000);

    first = start + 3 * group_beats;
    last = u_checker.w_cycles.size() - 1;
    while (last > first && u_checker.w_cycles[last] >= tile_transfer_cycle) last--;
    if (u_checker.w_cycles.size() - start != groups * group_beats) begin
      fail($sformatf("%0d W beats for %0d groups of %0d", u_checker.w_cycles.size() - start, groups, group_beats));
    end else if (last - first < 1000) begin
      fail($sformatf("%0d W beats before the last tile-buffer transfer, too few for the window", last - first));
    end else begin
      rate = beat_rate(first, last, window, beats);
      $display("bench: %s, %0d groups, %0d W beats in %0d cycles from cycle %0d, %0d header lines ahead of waiting ones",
               name, groups, beats, window, u_checker.w_cycles[first], u_checker.headers_ahead - ahead);
      $display("FIGURE %s_beats_per_cycle %0.3f", name, $floor(rate * 1000.0) / 1000.0);
      if (beats < window)
        fail($sformatf("W idles behind %0d tiles of %0d payload lines and %0d fully cleared tiles: %0d beats in %0d cycles",
                       payload_tiles, lines, cleared_tiles, beats, window));
    end
    final_checks();
  endtask

  typedef struct {
    string name;
    int payload_tiles;
    int lines;
    int cleared_tiles;
    bit same_surface;
  } lines_stream_t;

  // Each stream runs behind a power-on reset of both domains, and +stream picks one by name. After the streams of
  // every pair come ones with the fully cleared tiles on the payload tile's own surface and bursts of 24 one-beat
  // tiles.
  task automatic waiting_lines_cases();
    lines_stream_t streams[$];
    lines_stream_t stream;
    string pick;
    pick = "";
    void'($value$plusargs("stream=%s", pick));
    foreach (LINES_PAYLOAD[i]) begin
      foreach (LINES_CLEARED[j]) begin
        stream.name = $sformatf("waiting_lines_%0d_cleared_%0d", LINES_PAYLOAD[i], LINES_CLEARED[j]);
        stream.payload_tiles = 1;
        stream.lines = LINES_PAYLOAD[i];
        stream.cleared_tiles = LINES_CLEARED[j];
        stream.same_surface = 0;
        streams.push_back(stream);
      end
    end
    streams.push_back('{"waiting_lines_8_same_surface_64", 1, 8, 64, 1});
    streams.push_back('{"waiting_lines_32_same_surface_64", 1, 32, 64, 1});
    streams.push_back('{"waiting_burst_24_cleared_64", 24, 2, 64, 0});
    foreach (streams[i]) begin
      if (pick != "" && pick != streams[i].name) continue;
      @(negedge clk);
      power_on();
      test_waiting_lines(streams[i].name, streams[i].payload_tiles, streams[i].lines, streams[i].cleared_tiles,
                         streams[i].same_surface);
    end
  endtask

  // the cleared-tile rate tests in one run, with a power-on reset of both domains between them
  task automatic test_cleared_rates();
    test_cleared();
    @(negedge clk);
    power_on();
    test_cleared_runs(8);
    @(negedge clk);
    power_on();
    test_cleared_runs(12);
    waiting_header_cases();
    waiting_lines_cases();
    header_layer_cases();
    superblock_after_runs_cases();
  endtask

  // the surfaces as set, a large pool, and every write answered 2N - 3 cycles after its AW
  task automatic configure_fixed_latency();
    config_pool_base = random_pool_base();
    config_pool_size = LARGE_POOL;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
    start_polling();
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
  endtask

  // W from beat first to the last beat before the last tile-buffer transfer, while the input still keeps it busy
  task automatic hold_stream_rate(string name, string what, int start, int expected, int ahead, int first, int least);
    int last;
    int beats;
    longint window;
    real rate;
    last = u_checker.w_cycles.size() - 1;
    while (last > first && u_checker.w_cycles[last] >= tile_transfer_cycle) last--;
    if (u_checker.w_cycles.size() - start != expected) begin
      fail($sformatf("%s: %0d W beats, expected %0d", name, u_checker.w_cycles.size() - start, expected));
    end else if (last - first < least) begin
      fail($sformatf("%s: %0d W beats before the last tile-buffer transfer, too few for the window", name,
                     last - first));
    end else begin
      rate = beat_rate(first, last, window, beats);
      $display("bench: %s, %0d W beats in %0d cycles from cycle %0d, %0d header lines ahead of waiting ones", name,
               beats, window, u_checker.w_cycles[first], u_checker.headers_ahead - ahead);
      $display("FIGURE %s_beats_per_cycle %0.3f", name, $floor(rate * 1000.0) / 1000.0);
      if (beats < window) fail($sformatf("W idles %s: %0d beats in %0d cycles", what, beats, window));
    end
  endtask

  // Two layers of 64 x 64 tiles on the 64 bpp surface, tiles 0 to 4095 and 4096 to 8191, so that the header line
  // of tile p + 4096 agrees with tile p's in bits 11:0 and differs from it. A group at p is tile p with P payload
  // lines and tile p + 4096 fully cleared, then tiles q and q + 4096 fully cleared for q = p + 1 to p + m, and the
  // next group is at p + m + 1. The tiles with payload are those of the waiting-line streams. Every stream has 12
  // groups, and W is measured from the end of the third.
  localparam int LAYER_TILES = 4096;
  localparam int LAYER_GROUPS = 12;
  localparam int LAYER_PAYLOAD[4] = '{8, 16, 32, 128};
  localparam int LAYER_RUNS[3] = '{16, 32, 64};

  task automatic test_header_layers(string name, int lines, int runs);
    int group_beats;
    int position;
    int start;
    int expected;
    int ahead;
    start_watchdog(60000.0);
    standard_surfaces();
    configure_fixed_latency();
    group_beats = 2 * lines + 4 + 4 * runs;
    start = u_checker.w_cycles.size();
    expected = model.beats_expected;
    ahead = u_checker.headers_ahead;
    position = $urandom_range(LAYER_TILES - LAYER_GROUPS * (runs + 1));
    for (int group = 0; group < LAYER_GROUPS; group++) begin
      send(waiting_lines_tile(3, position, lines));
      send(make_tile(3, position + LAYER_TILES, '1, PAYLOAD_WHOLE));
      for (int q = position + 1; q <= position + runs; q++) begin
        send(make_tile(3, q, '1, PAYLOAD_WHOLE));
        send(make_tile(3, q + LAYER_TILES, '1, PAYLOAD_WHOLE));
      end
      position += runs + 1;
    end
    wait_written(40000);
    hold_stream_rate(name, $sformatf("behind tiles of %0d payload lines and the other layer's fully cleared tiles", lines),
                     start, model.beats_expected - expected, ahead, start + 3 * group_beats, 4 * group_beats);
    final_checks();
  endtask

  task automatic header_layer_cases();
    string pick;
    pick = "";
    void'($value$plusargs("stream=%s", pick));
    foreach (LAYER_PAYLOAD[i]) begin
      foreach (LAYER_RUNS[j]) begin
        string name;
        name = $sformatf("layers_%0d_cleared_%0d", LAYER_PAYLOAD[i], LAYER_RUNS[j]);
        if (pick != "" && pick != name) continue;
        @(negedge clk);
        power_on();
        test_header_layers(name, LAYER_PAYLOAD[i], LAYER_RUNS[j]);
      end
    end
  endtask

  // Runs of fully cleared tiles behind tiles with little payload, then a large first superblock (design review,
  // row R7-1). Surfaces 0 and 1 are at 32 bpp and surface 2 at 64 bpp. A repeat is nine groups of a one-beat tile
  // on surface 0 and 32 fully cleared tiles on surface 1, then a tile on surface 2 whose superblock 0 has 128 bytes
  // in every subblock (32 lines) and 32 fully cleared tiles on surface 1. In the second stream every run is on the
  // surface of the tile ahead of it. W is measured from the end of the second of ten repeats.
  localparam int AFTER_RUNS_REPEATS = 10;
  localparam int AFTER_RUNS_SMALL_TILES = 9;
  localparam int AFTER_RUNS_CLEARED_TILES = 32;

  task automatic test_superblock_after_runs(string name, bit same_surface);
    int superblocks[4];
    int round_beats;
    int number;
    int start;
    int expected;
    int ahead;
    start_watchdog(60000.0);
    standard_surfaces();
    config_surface[0].format = 2'd2;
    config_surface[1].format = 2'd2;
    config_surface[2].format = 2'd3;
    configure_fixed_latency();
    superblocks = '{32, 0, 0, 0};
    round_beats = (AFTER_RUNS_SMALL_TILES + 1) * 2 * (AFTER_RUNS_CLEARED_TILES + 1) + AFTER_RUNS_SMALL_TILES * 4 + 64;
    start = u_checker.w_cycles.size();
    expected = model.beats_expected;
    ahead = u_checker.headers_ahead;
    number = $urandom_range(1 << 20);
    for (int round = 0; round < AFTER_RUNS_REPEATS; round++) begin
      for (int group = 0; group <= AFTER_RUNS_SMALL_TILES; group++) begin
        int surface;
        surface = (group < AFTER_RUNS_SMALL_TILES) ? 0 : 2;
        if (surface == 0) send(waiting_lines_tile(0, number, 2));
        else send(make_tile_whole_beats(2, number, superblocks));
        number++;
        for (int index = 0; index < AFTER_RUNS_CLEARED_TILES; index++) begin
          send(make_tile(same_surface ? surface : 1, number, '1, PAYLOAD_WHOLE));
          number++;
        end
      end
    end
    wait_written(40000);
    hold_stream_rate(name, "as a 32-line first superblock follows runs of fully cleared tiles", start,
                     model.beats_expected - expected, ahead, start + 2 * round_beats, 4 * round_beats);
    final_checks();
  endtask

  task automatic superblock_after_runs_cases();
    string pick;
    pick = "";
    void'($value$plusargs("stream=%s", pick));
    for (int same_surface = 0; same_surface < 2; same_surface++) begin
      string name;
      name = same_surface ? "superblock_after_runs_same_surface" : "superblock_after_runs";
      if (pick != "" && pick != name) continue;
      @(negedge clk);
      power_on();
      test_superblock_after_runs(name, same_surface);
    end
  endtask

  task automatic test_backpressure();
    int number;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    u_slave.awready_percent = 60;
    u_slave.wready_percent = 70;
    u_slave.latency_min = 4;
    u_slave.latency_max = 150;
    u_slave.bvalid_idle_percent = 30;
    u_west.tb_idle_percent = 40;
    u_west.cmp_idle_percent = 30;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 60; index++) begin
      send(random_tile($urandom_range(3), number + index, index % 3 == 0 ? PAYLOAD_WHOLE : PAYLOAD_ANY));
    end
    // short payloads between cleared runs land at every byte offset of a beat
    for (int index = 0; index < 60; index++) begin
      send(make_tile($urandom_range(3), number + 100 + index,
                     clear_flags($urandom_range(1) ? CLEAR_RANDOM : CLEAR_CLUSTERED), PAYLOAD_SMALL));
    end
    wait_written(40000);
    final_checks();
  endtask

  // one uncleared subblock with a payload of one beat
  function automatic fce_tile one_beat_tile(int surface, int number);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    int n;
    clear = '1;
    n = $urandom_range(63);
    clear[n] = 1'b0;
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    tile.add_payload(n, 1 + $urandom_range(31));
    return tile;
  endfunction

  bit watching = 0;

  task automatic watch_stalls(stall_count tb_stalls, stall_count cmp_stalls, stall_count aw_stalls,
                              stall_count w_first_stalls, stall_count w_last_stalls);
    watching = 1;
    while (watching) begin
      @(posedge clk);
      tb_stalls.sample(tb_valid, tb_ready);
      cmp_stalls.sample(cmp_valid, cmp_ready);
      aw_stalls.sample(axi_awvalid, axi_awready);
      w_first_stalls.sample(axi_wvalid && !axi_wlast, axi_wready);
      w_last_stalls.sample(axi_wvalid && axi_wlast, axi_wready);
    end
  endtask

  task automatic wait_port_held(bit compressor, int limit);
    int waited;
    int held;
    waited = 0;
    held = 0;
    while (held < 40 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (compressor) held = (cmp_valid && !cmp_ready) ? held + 1 : 0;
      else held = (tb_valid && !tb_ready) ? held + 1 : 0;
    end
    if (held < 40) begin
      fail($sformatf("the %s queue never filled", compressor ? "payload" : "tile"));
      report_state();
    end
  endtask

  // waits for a count of transfers at one west port, or for a bound
  task automatic wait_taken(bit compressor, int count, int limit);
    int start;
    int waited;
    start = compressor ? u_west.beats_taken : u_west.tiles_taken;
    waited = 0;
    while ((compressor ? u_west.beats_taken : u_west.tiles_taken) - start < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_output_idle(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      @(posedge clk);
      waited++;
      quiet = (axi_awvalid || axi_wvalid || u_checker.pending_count() != 0) ? 0 : quiet + 1;
    end
    if (quiet < 16) fail("the output did not go idle while the compressor was held");
  endtask

  function automatic int first_phase_missing(stall_count stalls);
    for (int phase = 0; phase < 4; phase++) if (!stalls.phase_seen(phase)) return phase;
    return 0;
  endfunction

  // Each step holds the compressor until the output is idle, with the tile queue full of one-beat tiles, and then
  // sends a few beats one every interval cycles. The sequencer reads a tile for each beat, and tb_valid pauses a set
  // number of cycles after each transfer, which gives tb_ready stalls of interval - 1 - pause cycles once the
  // interval exceeds the sequencer's own cycles for such a tile. The interval grows until every length is seen
  // after that pause. Starting each step from an idle output keeps the write channel, which needs four beats for
  // each of these tiles, from setting the pace. Stalls shorter than a one-beat tile's walk come from steps that mix
  // fully cleared tiles in, which are repeated until they are seen.
  localparam int PACED_INTERVALS = 16;
  localparam int PACED_TRANSFERS = 6;
  localparam int MIXED_ROUNDS = 12;

  task automatic paced_tile_stalls(stall_count stalls, int number, ref int tiles);
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    for (int pause = 0; pause < 4; pause++) begin
      u_west.tb_gaps = new(pause);
      for (int interval = 2; interval <= PACED_INTERVALS && !stalls.phase_seen(pause); interval++) begin
        u_west.cmp_hold = 1;
        while (u_west.desc_queue.size() < 80) begin
          send(one_beat_tile(0, number + tiles));
          tiles++;
        end
        wait_port_held(0, 4000);
        wait_output_idle(4000);
        u_west.cmp_gaps = new(interval - 1);
        u_west.cmp_hold = 0;
        wait_taken(1, PACED_TRANSFERS, 40 * interval);
        u_west.cmp_hold = 1;
      end
    end
    u_west.cmp_gaps = null;
    for (int round = 0; round < MIXED_ROUNDS && !stalls.all_seen(); round++) begin
      u_west.tb_gaps = new(first_phase_missing(stalls));
      u_west.cmp_hold = 1;
      for (int index = 0; index < 80; index++) begin
        if (index % 3 == 2) send(make_tile($urandom_range(3), number + tiles, '1, PAYLOAD_WHOLE));
        else send(one_beat_tile($urandom_range(3), number + tiles));
        tiles++;
      end
      wait_port_held(0, 4000);
      u_west.cmp_hold = 0;
      wait_taken(0, 60, 4000);
    end
    u_west.tb_gaps = null;
    u_west.cmp_hold = 0;
    wait_written(20000);
  endtask

  // Each step stops the output until the payload queue is full and the compressor waits, and then lets W take a
  // beat every interval cycles. Each beat frees a ring beat, so that the packer advances and the sequencer reads one
  // compressor beat. cmp_valid pauses a set number of cycles after each transfer, and the interval grows until every
  // length is seen after that pause.
  task automatic paced_payload_stalls(stall_count stalls, int number, ref int tiles);
    for (int pause = 0; pause < 4; pause++) begin
      u_west.cmp_gaps = new(pause);
      for (int interval = 1; interval <= PACED_INTERVALS && !stalls.phase_seen(pause); interval++) begin
        u_slave.w_stalls = null;
        u_slave.wready_percent = 0;
        while (u_west.beat_queue.size() < 700) begin
          send(make_tile(tiles % 4, number + tiles, '0, PAYLOAD_WHOLE));
          tiles++;
        end
        wait_port_held(1, 4000);
        u_slave.w_stalls = new(interval - 1);
        u_slave.wready_percent = 100;
        wait_taken(1, PACED_TRANSFERS, 40 * interval);
      end
    end
    u_slave.w_stalls = null;
    u_slave.wready_percent = 100;
    u_west.cmp_gaps = null;
    wait_written(30000);
  endtask

  // Every slice's downstream stalls for 1, 2, 3 and a random number of cycles, starting 0 to 3 cycles after a
  // transfer. AW and W take their readies from patterns, and B raises its valid in bursts. The west queues are filled
  // first, so that their readies fall whenever the sequencer has not read an entry, while both sources pause after
  // their transfers in the same patterns. Paced steps then give every stall length of tb_ready and cmp_ready after
  // every pause that the random start left out.
  task automatic test_slice_stalls();
    int number;
    int tiles;
    int tiles_start;
    int beats_start;
    int pushed_start;
    int aw_start;
    int w_start;
    int b_start;
    int responses_start;
    int expected_start;
    int writes;
    stall_count tb_stalls;
    stall_count cmp_stalls;
    stall_count aw_stalls;
    stall_count w_first_stalls;
    stall_count w_last_stalls;
    stall_pattern aw_given;
    stall_pattern w_given;
    stall_pattern b_given;
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    start_polling();
    u_slave.latency_min = 4;
    u_slave.latency_max = 40;
    u_slave.bvalid_idle_percent = 0;
    u_slave.awready_percent = 100;
    u_slave.wready_percent = 100;
    u_slave.aw_stalls = new();
    u_slave.w_stalls = new();
    u_slave.b_stalls = new();
    u_west.tb_idle_percent = 0;
    u_west.cmp_idle_percent = 0;
    u_west.tb_gaps = new();
    u_west.cmp_gaps = new();
    tb_stalls = new();
    cmp_stalls = new();
    aw_stalls = new();
    w_first_stalls = new();
    w_last_stalls = new();
    fork
      watch_stalls(tb_stalls, cmp_stalls, aw_stalls, w_first_stalls, w_last_stalls);
    join_none
    tiles_start = u_west.tiles_taken;
    beats_start = u_west.beats_taken;
    pushed_start = u_west.beats_pushed;
    aw_start = u_checker.aw_count;
    w_start = u_checker.w_count;
    b_start = u_checker.b_count;
    responses_start = u_slave.responses_sent;
    expected_start = model.beats_expected;
    number = $urandom_range(1 << 20);
    tiles = 0;

    // tile queue: the compressor waits until the queue is full, then each beat lets one tile on
    u_west.cmp_hold = 1;
    for (int index = 0; index < 160; index++) begin
      if (index % 3 == 2) send(make_tile($urandom_range(3), number + tiles, '1, PAYLOAD_WHOLE));
      else send(one_beat_tile($urandom_range(3), number + tiles));
      tiles++;
    end
    wait_port_held(0, 4000);
    u_west.cmp_hold = 0;
    wait_written(20000);

    // payload queue: the output stops until the compressor is held off, then drains in the AW and W patterns
    u_slave.awready_percent = 0;
    u_slave.wready_percent = 0;
    for (int index = 0; index < 4; index++) begin
      send(make_tile(index, number + tiles, '0, PAYLOAD_WHOLE));
      tiles++;
    end
    wait_port_held(1, 4000);
    u_slave.awready_percent = 100;
    u_slave.wready_percent = 100;
    for (int index = 0; index < 40; index++) begin
      send(random_tile($urandom_range(3), number + tiles, index % 2 == 0 ? PAYLOAD_WHOLE : PAYLOAD_ANY));
      tiles++;
    end
    wait_written(30000);
    aw_given = u_slave.aw_stalls;
    w_given = u_slave.w_stalls;
    b_given = u_slave.b_stalls;
    u_slave.aw_stalls = null;
    u_slave.w_stalls = null;
    u_slave.b_stalls = null;
    u_slave.b_allowed = 1;
    u_west.tb_gaps = null;
    u_west.cmp_gaps = null;
    paced_tile_stalls(tb_stalls, number, tiles);
    paced_payload_stalls(cmp_stalls, number, tiles);
    wait_written(30000);
    watching = 0;

    $display("bench: stalls seen by a waiting valid, by length 1, 2, 3, more and by cycles after a transfer 0, 1, 2, more");
    $display("bench:   tb_ready     %s", tb_stalls.text());
    $display("bench:   cmp_ready    %s", cmp_stalls.text());
    $display("bench:   axi_awready  %s", aw_stalls.text());
    $display("bench:   axi_wready   %s (first beat of a line)", w_first_stalls.text());
    $display("bench:   axi_wready   %s (second beat)", w_last_stalls.text());
    $display("bench: patterns given on axi_awready %s, axi_wready %s, axi_bvalid %s", aw_given.text(), w_given.text(),
             b_given.text());
    if (!tb_stalls.all_seen())
      fail("tb_ready did not stall a waiting tb_valid for 1, 2, 3 and more cycles at 0, 1, 2 and more cycles after a transfer");
    if (!cmp_stalls.all_seen())
      fail("cmp_ready did not stall a waiting cmp_valid for 1, 2, 3 and more cycles at 0, 1, 2 and more cycles after a transfer");
    if (!aw_stalls.lengths_seen()) fail("axi_awready did not stall a waiting axi_awvalid for 1, 2, 3 and more cycles");
    if (!w_first_stalls.lengths_seen() || !w_last_stalls.lengths_seen())
      fail("axi_wready did not stall each beat of a line for 1, 2, 3 and more cycles");
    if (!aw_given.complete() || !w_given.complete() || !b_given.complete())
      fail("a stall pattern did not reach every length and start");

    // every transfer once at each port
    writes = (model.beats_expected - expected_start) / 2;
    $display("bench: %0d tiles, %0d compressor beats, %0d AW, %0d W beats, %0d B", u_west.tiles_taken - tiles_start,
             u_west.beats_taken - beats_start, u_checker.aw_count - aw_start, u_checker.w_count - w_start,
             u_checker.b_count - b_start);
    if (u_west.tiles_taken - tiles_start != tiles)
      fail($sformatf("%0d tile transfers for %0d tiles", u_west.tiles_taken - tiles_start, tiles));
    if (u_west.beats_taken - beats_start != u_west.beats_pushed - pushed_start)
      fail($sformatf("%0d compressor transfers for %0d beats", u_west.beats_taken - beats_start,
                     u_west.beats_pushed - pushed_start));
    if (u_checker.aw_count - aw_start != writes)
      fail($sformatf("%0d AW transfers for %0d line writes", u_checker.aw_count - aw_start, writes));
    if (u_checker.w_count - w_start != 2 * writes)
      fail($sformatf("%0d W transfers for %0d line writes", u_checker.w_count - w_start, writes));
    if (u_checker.b_count - b_start != writes || u_slave.responses_sent - responses_start != writes)
      fail($sformatf("%0d B transfers (%0d responses given) for %0d line writes", u_checker.b_count - b_start,
                     u_slave.responses_sent - responses_start, writes));
    final_checks();
  endtask

  // both backpressure tests in one run, with a power-on reset of both domains between them
  task automatic test_backpressure_stalls();
    test_backpressure();
    @(negedge clk);
    power_on();
    test_slice_stalls();
  endtask

  // the stall must end within this many cycles of the release commit
  localparam int RESUME_CYCLES = 150;

  task automatic resume(line_t value);
    int start_count;
    int waited;
    start_count = u_checker.aw_count;
    release_to(value, 0);
    waited = 0;
    while (u_checker.aw_count == start_count && waited < RESUME_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (u_checker.aw_count == start_count)
      fail($sformatf("the pool stall did not end within %0d cycles of the release commit", RESUME_CYCLES));
    wait_commit();
  endtask

  task automatic expect_stall(line_t head);
    logic [31:0] value;
    cause_event(EVENT_POOL_EMPTY);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 while the next run lacks lines");
    if (value[STATUS_IDLE]) fail("STATUS.IDLE is 1 during a pool stall");
    reg_read(EVENTS, value);
    if (!ahb_irq) fail("ahb_irq is 0 during a pool stall with POOL_EMPTY enabled");
    check_head();
    if (model.allocator_head() !== head)
      fail($sformatf("the model stalls at line %h, the test plans %h", model.allocator_head(), head));
    reg_write(EVENTS, 32'h1 << EVENT_POOL_EMPTY);
  endtask

  // Every superblock record in use. The pool stalls the first superblock of a tile, and the allocation queue holds
  // that tile, a fully cleared tile and three superblocks of the next, so the packer holds the fourth and has
  // handed on that tile. The four tiles behind it, of four one-line superblocks each, then close all 16 records.
  task automatic all_records_pool(int number);
    line_t base;
    int lines[4];
    base = random_pool_base();
    config_pool_base = base;
    config_pool_size = 64;
    config_pool_head = base;
    config_release = base;
    write_pool();
    commit(1);
    lines = '{20, 20, 20, 3};
    send(make_tile_lines(0, number, lines));
    lines = '{1, 1, 1, 1};
    send(make_tile_lines(1, number + 1, lines));
    send(make_tile(2, number + 2, '1, PAYLOAD_WHOLE));
    for (int index = 3; index < 9; index++) send(make_tile_lines(index % 4, number + index, lines));
    wait_stalled(5000);
    expect_stall(base + 63);
    wait_clk(200);
    resume(base + 40);
    wait_written(5000);
  endtask

  // tiles sent beyond the 255 that fill the slot ring behind the held slot
  localparam int SLOT_WAITERS = 6;

  // STATUS.IDLE follows the last B transfer through the B path's three registered edges and the 16 hclk cycles of the
  // status report, also when retire still has to pass the 255 slots behind the held one
  localparam int IDLE_RESPONSE_CYCLES = 3;

  // longest wait for a late IDLE, so that its delay is reported
  localparam realtime IDLE_SEEN_NS = 2000.0;

  // one tile's header response is held while one-sample tiles take every other slot and more wait behind them
  task automatic held_header_case(int number, int held_slot);
    fce_tile held;
    fce_tile later[$];
    int granted;
    int quiet;
    int accepted;
    realtime last_response;
    realtime bound_ns;
    logic [31:0] value;

    held = make_tile(0, number, ~64'h1, PAYLOAD_SMALL);
    send(held);
    u_slave.hold_line = held.header_line;
    u_slave.hold_line_on = 1;
    for (int index = 1; index < 256 + SLOT_WAITERS; index++) begin
      fce_tile tile;
      tile = make_tile(index % 3, number + index, ~64'h1, PAYLOAD_SMALL);
      later.push_back(tile);
      send(tile);
    end

    // ring full
    quiet = 0;
    accepted = -1;
    while (quiet < 300) begin
      @(posedge clk);
      if (model.tiles_accepted == accepted && u_checker.pending_count() == 1 && u_checker.data_wait.size() == 0) quiet++;
      else quiet = 0;
      accepted = model.tiles_accepted;
    end
    granted = 0;
    foreach (later[i]) if (later[i].payload_sent > 0) granted++;
    $display("bench: header response of slot %0d held, %0d later tiles granted, %0d accepted", held_slot, granted,
             accepted);
    if (granted != 255) fail($sformatf("%0d tiles were granted behind the held slot, not 255", granted));
    if (held.done) fail("the held header line has its response");
    cause_event(EVENT_POOL_EMPTY);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 while the next tile waits for the held slot");
    if (value[STATUS_IDLE]) fail("STATUS.IDLE is 1 while a header line waits for its response");
    reg_read(EVENTS, value);

    // release and wait for IDLE
    bound_ns = IDLE_RESPONSE_CYCLES * clk_period_ns + 16.0 * HCLK_NS + 2.0 * HCLK_NS;
    idle_settle_ns = IDLE_SEEN_NS;
    u_slave.hold_line_on = 0;
    wait_written(20000);
    last_response = $realtime;
    do begin
      reg_read(STATUS, value);
    end while (!value[STATUS_IDLE] && $realtime - last_response <= IDLE_SEEN_NS);
    if (!value[STATUS_IDLE])
      fail($sformatf("STATUS.IDLE still reads 0 %0.1f ns after the last response", $realtime - last_response));
    else if ($realtime - last_response > bound_ns)
      fail($sformatf("STATUS.IDLE reads 1 only %0.1f ns after the last response, later than %0.1f ns",
                     $realtime - last_response, bound_ns));
    else
      $display("bench: STATUS.IDLE reads 1 %0.1f ns after the last response", $realtime - last_response);
    idle_settle_ns = SETTLE_NS;
    if (value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL stays 1 after the held response");
    check_memory();
    reg_write(EVENTS, 32'h1 << EVENT_POOL_EMPTY);
  endtask

  // the last line of this pool is the last line of the 40-bit address space
  localparam line_t TOP_POOL_BASE = 34'h3_FFFF_FED4;
  localparam line_t TOP_POOL_LINES = 300;

  // subblocks 0 to 3 of every superblock carry 64 bytes each, so a superblock packs into 5 lines, or 6 at 64 bpp
  function automatic fce_tile top_pool_tile(int surface, int number);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    clear = ~64'h000F_000F_000F_000F;
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int n = 0; n < 64; n++) if (!clear[n]) tile.add_payload(n, 64);
    return tile;
  endfunction

  // Runs start at the pool base and, in the second pass, 20 lines before the pool's end, where three runs of 6
  // lines leave 2 lines and the fourth wraps to the base.
  task automatic top_pool_case(int number);
    line_t heads[2];
    heads = '{TOP_POOL_BASE, TOP_POOL_BASE + TOP_POOL_LINES - 20};
    foreach (heads[pass]) begin
      int writes;
      int waited;
      logic [31:0] value;
      config_pool_base = TOP_POOL_BASE;
      config_pool_size = TOP_POOL_LINES;
      config_pool_head = heads[pass];
      config_release = heads[pass];
      write_pool();
      commit(1);
      writes = u_checker.aw_count;
      send(top_pool_tile(3, number + 2 * pass));
      send(top_pool_tile(2, number + 2 * pass + 1));
      waited = 0;
      while (!written() && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!written()) begin
        reg_read(STATUS, value);
        fail($sformatf("pool of %0d lines from line %h with the pool pointer at %h: %0d AW transfers in %0d cycles, STATUS %h",
                       TOP_POOL_LINES, TOP_POOL_BASE, heads[pass], u_checker.aw_count - writes, waited, value));
        report_state();
        pulse_main_reset(5);
        wait_clk(5);
      end else begin
        $display("bench: pool ending at the top of the address space, pool pointer at %h: %0d writes", heads[pass],
                 u_checker.aw_count - writes);
        wait_hclk(24);
        check_head();
      end
    end
  endtask

  task automatic test_pool();
    line_t base;
    int lines[4];
    int number;
    logic [31:0] value;
    start_watchdog(40000.0);
    standard_surfaces();
    config_pool_base = random_pool_base();
    config_pool_size = 64;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
    base = config_pool_base;
    stall_possible = 1;
    reg_write(IRQ_ENABLE, 32'h1 << EVENT_POOL_EMPTY);
    number = $urandom_range(1 << 20);

    // exhausted at a tile boundary
    lines = '{20, 10, 0, 6};
    send(make_tile_lines(0, number, lines));
    lines = '{12, 0, 0, 0};
    send(make_tile_lines(1, number + 1, lines));
    lines = '{16, 0, 0, 0};
    send(make_tile_lines(2, number + 2, lines));
    wait_stalled(5000);
    expect_stall(base + 48);
    resume(base + 20);

    // superblock 0 takes the last lines, superblock 1 waits, and the tiles behind it fill the packer
    lines = '{19, 5, 6, 0};
    send(make_tile_lines(3, number + 3, lines));
    lines = '{10, 10, 10, 0};
    send(make_tile_lines(0, number + 4, lines));
    lines = '{20, 0, 0, 0};
    send(make_tile_lines(1, number + 5, lines));
    wait_stalled(5000);
    expect_stall(base + 19);

    // a release too small for the waiting run is still acknowledged, and the stall goes on
    release_to(base + 23);
    wait_clk(100);
    if (!model.payload_queue[0].blocked) fail("the test expects the run to wait for more lines");
    reg_read(STATUS, value);
    if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 although the run still lacks lines");
    resume(base + 19);

    // a run that only fits once the skipped tail is counted
    wait_stalled(5000);
    expect_stall(base + 60);
    resume(base + 21);
    wait_written(5000);

    // a commit without LOAD_HEAD leaves the pool pointer alone
    config_pool_head = base + 7;
    reg_write(POOL_HEAD_LO, line_low(config_pool_head));
    reg_write(POOL_HEAD_LO + 8'h4, line_high(config_pool_head));
    release_to(base + 20);
    check_head();
    lines = '{3, 0, 2, 0};
    send(make_tile_lines(2, number + 6, lines));
    wait_written(5000);

    // a run as long as the pool never fits, so only rst_n ends its wait
    begin
      int writes;
      config_pool_size = 8;
      config_pool_head = base + 3;
      config_release = base + 3;
      write_pool();
      commit(1);
      writes = u_checker.aw_count;
      lines = '{8, 0, 0, 0};
      send(make_tile_lines(1, number + 7, lines));
      wait_clk(300);
      cause_event(EVENT_POOL_EMPTY);
      wait_hclk(24);
      reg_read(STATUS, value);
      if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 while a run as long as the pool waits");
      reg_read(EVENTS, value);
      if (u_checker.aw_count != writes) fail("a run as long as the pool was written");
      pulse_main_reset(5);
      wait_clk(5);
      reg_write(EVENTS, 32'h1F);
    end

    // slot ring full behind a held header response, from slot 0 and again from slot 250 so that it wraps
    config_pool_base = random_pool_base();
    config_pool_size = 4096;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_pool();
    commit(1);
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    held_header_case(number + 1000, 0);
    for (int index = 0; index < 250 - SLOT_WAITERS; index++)
      send(make_tile(index % 3, number + 2000 + index, ~64'h1, PAYLOAD_SMALL));
    held_header_case(number + 3000, 250);
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;

    // slots run out while one payload response of the oldest tile is held
    config_pool_base = random_pool_base();
    config_pool_size = 1024;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_pool();
    commit(1);
    send(make_tile(0, number + 10, ~64'h1, PAYLOAD_SMALL));
    u_slave.hold_line = model.payload_queue[0].line;
    u_slave.hold_line_on = 1;
    for (int index = 0; index < 300; index++) send(make_tile(0, number + 11 + index, ~64'h1, PAYLOAD_SMALL));
    begin
      int accepted;
      int quiet;
      int holding;
      quiet = 0;
      accepted = -1;
      while (quiet < 300) begin
        @(posedge clk);
        if (model.tiles_accepted == accepted && u_checker.pending_count() == 1) quiet++;
        else quiet = 0;
        accepted = model.tiles_accepted;
      end
      holding = 0;
      foreach (model.tiles[i]) if (model.tiles[i].payload_sent > 0 && !model.tiles[i].done) holding++;
      $display("bench: allocation stops with %0d tiles holding slots, %0d accepted", holding, accepted);
      if (holding != 256) fail($sformatf("allocation stopped with %0d tiles holding slots, not 256", holding));
    end
    cause_event(EVENT_POOL_EMPTY);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_POOL_STALL]) fail("STATUS.POOL_STALL is 0 while the next tile waits for a slot");
    reg_read(EVENTS, value);
    u_slave.hold_line_on = 0;
    wait_written(10000);
    all_records_pool(number + 400);
    top_pool_case(number + 500);
    final_checks();

    // header lines of fully cleared tiles across bit 24 and the top of the line space
    @(negedge clk);
    power_on();
    header_offset_case();
  endtask

  task automatic test_rewrite();
    int position;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(30000.0);
    configure(LARGE_POOL);
    start_polling();
    position = $urandom_range(1 << 20);
    send(make_tile(3, position, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE));
    send(make_tile(3, position, clear_flags(CLEAR_ALL), PAYLOAD_WHOLE));
    for (int index = 0; index < 10; index++) begin
      send(make_tile(index % 4, position + 1 + index, clear_flags(CLEAR_NONE), PAYLOAD_WHOLE));
      send(make_tile(index % 4, position + 1 + index, clear_flags(CLEAR_ALL), PAYLOAD_WHOLE));
    end
    wait_written(20000);
    first = 300;
    last = u_checker.w_cycles.size() - 300;
    rate = beat_rate(first, last, window, beats);
    $display("bench: alternating large and fully cleared tiles, %0d W beats in %0d cycles (%0.3f)",
             beats, window, rate);
    if (beats < window) fail($sformatf("W idles while headers of one position wait: %0d beats in %0d cycles", beats, window));
    if (u_checker.header_waits == 0) fail("no header line met a pending write to its position");
    final_checks();
    @(negedge clk);
    power_on();
    header_key_case();
  endtask

  // A tile of 32 payload lines on surface 2, then fully cleared tiles: four more of surface 2, one of surface 0
  // whose header line is equal to the waiting one in bits 11:0, one of surface 2 that is equal to it in bits 11:0
  // (4096 tiles on in even groups, the same tile in odd ones), and four more of surface 2. In odd groups the keyed
  // tile writes the waiting line again, so it and the four after it must be written after the waiting header line.
  localparam int KEY_GROUPS = 6;

  task automatic header_key_case();
    fce_tile waiting[$];
    fce_tile keyed[$];
    int lines[4];
    int number;
    int ahead;
    int keyed_ahead;
    start_watchdog(30000.0);
    standard_surfaces();
    config_surface[0].header_base[11:0] = config_surface[2].header_base[11:0];
    config_pool_base = random_pool_base();
    config_pool_size = LARGE_POOL;
    config_pool_head = config_pool_base;
    config_release = config_pool_base;
    write_configuration();
    commit(1);
    start_polling();
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
    ahead = u_checker.headers_ahead;
    keyed_ahead = 0;
    lines = '{8, 8, 8, 8};
    number = $urandom_range(1 << 20);
    for (int group = 0; group < KEY_GROUPS; group++) begin
      fce_tile tile;
      tile = make_tile_whole_beats(2, number, lines);
      waiting.push_back(tile);
      send(tile);
      for (int index = 1; index <= 4; index++) send(make_tile(2, number + index, '1, PAYLOAD_WHOLE));
      send(make_tile(0, number, '1, PAYLOAD_WHOLE));
      tile = make_tile(2, (group % 2 == 0) ? number + 4096 : number, '1, PAYLOAD_WHOLE);
      keyed.push_back(tile);
      send(tile);
      for (int index = 5; index <= 8; index++) send(make_tile(2, number + index, '1, PAYLOAD_WHOLE));
      number += 16;
    end
    wait_written(20000);

    foreach (keyed[group]) begin
      if (keyed[group].accepted_cycle < 0 || waiting[group].header_cycle < 0 || keyed[group].header_cycle < 0) begin
        fail($sformatf("group %0d: a header line of the keyed case was never written", group));
      end else if (keyed[group].accepted_cycle >= waiting[group].header_cycle) begin
        fail($sformatf("group %0d: the keyed tile was transferred in cycle %0d, after the AW of the waiting header line in cycle %0d, so the case missed",
                       group, keyed[group].accepted_cycle, waiting[group].header_cycle));
      end else if (keyed[group].header_cycle <= waiting[group].header_cycle) begin
        if (keyed[group].header_line == waiting[group].header_line)
          fail($sformatf("group %0d: header line %h went in cycle %0d, ahead of the waiting write to it in cycle %0d",
                         group, keyed[group].header_line, keyed[group].header_cycle, waiting[group].header_cycle));
        else
          keyed_ahead++;
      end
    end
    $display("bench: %0d groups of a waiting header line and a fully cleared tile equal to it in bits 11:0, %0d of those at another line ahead of it, %0d header lines ahead of waiting ones",
             KEY_GROUPS, keyed_ahead, u_checker.headers_ahead - ahead);
    final_checks();
  endtask

  // W runs at one beat a cycle for two tiles, then a superblock of 21 lines is followed by one of 23
  task automatic test_superblock_gap();
    int number;
    int lines[4];
    int full_cycles;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(20000.0);
    configure(LARGE_POOL);
    start_polling();
    // responses at the longest latency that the block must hide, so that every entry stays busy
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 4; index++) begin
      if (index < 2) lines = '{21, 21, 21, 21};
      else lines = '{21, 23, 21, 23};
      send(make_tile_whole_beats(index, number + index, lines));
    end
    full_cycles = 0;
    fork
      wait_written(10000);
      while (!written()) begin
        @(posedge clk);
        if (u_checker.pending_count() == PENDING_ENTRIES) full_cycles++;
      end
    join
    first = 100;
    last = u_checker.w_cycles.size() - 100;
    rate = beat_rate(first, last, window, beats);
    $display("bench: superblocks of 21 and 23 lines, %0d W beats in %0d cycles (%0.3f), all %0d pending-write entries busy in %0d cycles",
             beats, window, rate, PENDING_ENTRIES, full_cycles);
    if (beats < window)
      fail($sformatf("W idles while a longer superblock follows a shorter one: %0d beats in %0d cycles", beats, window));
    if (full_cycles == 0) fail("the pending-write table never filled, so the test missed its case");
    final_checks();
  endtask

  // runs of one-line superblocks, each run followed by a superblock of 32 lines, with every pending-write entry busy
  task automatic test_short_long();
    int number;
    int lines[4];
    int patterns[5][4];
    int full_cycles;
    int start;
    int first;
    int last;
    int beats;
    longint window;
    real rate;
    start_watchdog(20000.0);
    configure(LARGE_POOL);
    start_polling();
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
    start = u_checker.w_cycles.size();
    number = $urandom_range(1 << 20);

    // runs of 10, 1, 4 and 1 one-line superblocks between the long ones
    patterns = '{'{32, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 32}, '{1, 32, 1, 1}, '{1, 1, 32, 1}};
    for (int index = 0; index < 25; index++) begin
      lines = patterns[index % 5];
      send(make_tile_one_line(index % 3, number + index, lines));
    end
    full_cycles = 0;
    fork
      wait_written(10000);
      while (!written()) begin
        @(posedge clk);
        if (u_checker.pending_count() == PENDING_ENTRIES) full_cycles++;
      end
    join

    first = start + 100;
    last = u_checker.w_cycles.size() - 100;
    rate = beat_rate(first, last, window, beats);
    $display("bench: runs of one-line superblocks before 32-line ones, %0d W beats in %0d cycles (%0.3f), all %0d pending-write entries busy in %0d cycles",
             beats, window, rate, PENDING_ENTRIES, full_cycles);
    if (beats < window)
      fail($sformatf("W idles while a 32-line superblock follows one-line ones: %0d beats in %0d cycles", beats, window));
    final_checks();
  endtask

  // superblock 0 takes the given payload bytes for each subblock, where 0 clears the subblock, and the other
  // superblocks are fully cleared
  function automatic fce_tile make_tile_sizes(int surface, int number, int unsigned sizes[16]);
    fce_tile tile;
    logic [63:0] desc;
    logic [63:0] clear;
    clear = '1;
    for (int i = 0; i < 16; i++) if (sizes[i] > 0) clear[i] = 1'b0;
    desc = descriptor(surface, number);
    tile = new(desc, clear);
    for (int i = 0; i < 16; i++) if (sizes[i] > 0) tile.add_payload(i, sizes[i]);
    return tile;
  endfunction

  // Every tile meets an idle block, so its payload superblock starts a burst and is held until its count, loaded
  // with 66 minus its length in beats in the cycle after the close, runs out. The first AW therefore moves with the
  // packer cycle of the close and against the length, and only these two differ within a group, whose tiles share
  // the path from the first compressor beat to the packer and from the hand-on to AW.
  // A count loaded in the close cycle instead comes out the same only when the close moves the fill by one beat.
  // Each of the 32 superblock records keeps a count of its own, and each tile takes one record for its single
  // payload superblock, so the last shape is repeated until its closes of two beats have reached every record.
  localparam int PACKER_RECORDS = 32;
  localparam int HOLD_CASES = 6 + PACKER_RECORDS;

  task automatic test_hold_latency();
    int number;
    int reference_offset;
    int reference_cycles;
    int reference_beats;
    start_watchdog(20000.0);
    configure(LARGE_POOL);
    // short responses, so that each tile leaves the block soon after its AW
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < HOLD_CASES; index++) begin
      fce_tile tile;
      int unsigned sizes[16];
      string name;
      bit reference;
      int packer_cycles;
      int beats;
      int length;
      int first_beat;
      int first_address;
      int waited;
      int offset;
      int expected;

      // packer cycles up to the close: one a compressor beat, a padding cycle after a last beat that crosses into
      // the next line, and two for a one-line superblock
      sizes = '{default: 32};
      case (index)
        0: begin
          name = "16 whole beats";
          reference = 1;
          packer_cycles = 16;
        end
        1: begin
          name = "20 whole beats";
          reference = 0;
          for (int i = 0; i < 4; i++) sizes[4 * i + $urandom_range(3)] = 64;
          packer_cycles = 20;
        end
        2: begin
          name = "16 whole beats and a short one at a line start";
          reference = 0;
          sizes[0] = 64;
          sizes[15] = 1 + $urandom_range(30);
          packer_cycles = 17;
        end
        3: begin
          name = "17 beats, the last across a line end";
          reference = 0;
          sizes[0] = 40;
          packer_cycles = 18;
        end
        4: begin
          name = "one line, subblock 8 uncleared";
          reference = 1;
          sizes = '{default: 0};
          sizes[8] = 1 + $urandom_range(3);
          packer_cycles = 2;
        end
        default: begin
          // the run of subblocks 8 to 15 starts in the lower half, so the close moves the fill by two beats
          name = $sformatf("one line, subblock 7 uncleared, record %0d", index % PACKER_RECORDS);
          reference = 0;
          sizes = '{default: 0};
          sizes[7] = 1 + $urandom_range(2);
          packer_cycles = 2;
        end
      endcase
      tile = make_tile_sizes(index % 3, number + index, sizes);
      beats = 0;
      foreach (sizes[i]) beats += (sizes[i] + 31) / 32;

      // drain, records and pending writes empty
      wait_written(5000);
      wait_clk(10);
      first_beat = u_west.beat_cycles.size();
      first_address = u_checker.aw_cycles.size();
      send(tile);
      waited = 0;
      while (u_checker.aw_cycles.size() == first_address && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (u_checker.aw_cycles.size() == first_address || u_west.beat_cycles.size() < first_beat + beats) begin
        fail($sformatf("hold case %0d (%s): no AW within 1000 cycles", index, name));
        continue;
      end
      if (u_west.beat_cycles[first_beat + beats - 1] - u_west.beat_cycles[first_beat] != beats - 1)
        fail($sformatf("hold case %0d (%s): the compressor beats did not enter at one a cycle", index, name));

      length = 2 * model.superblock_lines(tile, 0);
      offset = int'(u_checker.aw_cycles[first_address] - u_west.beat_cycles[first_beat]);
      if (reference) begin
        reference_offset = offset;
        reference_cycles = packer_cycles;
        reference_beats = length;
      end
      expected = reference_offset + (packer_cycles - reference_cycles) - (length - reference_beats);
      $display("bench: hold case %0d, %s: %0d beats in %0d packer cycles, first AW %0d cycles after the first compressor beat, expected %0d",
               index, name, length, packer_cycles, offset, expected);
      if (offset != expected)
        fail($sformatf("hold case %0d (%s): first AW %0d cycles after the first compressor beat, expected %0d",
                       index, name, offset, expected));
      if (offset <= 66 - length)
        fail($sformatf("hold case %0d (%s): first AW %0d cycles after the first compressor beat, within the hold of %0d",
                       index, name, offset, 66 - length));
    end
    final_checks();
  endtask

  // Superblock 2 of each tile is long, so the allocator runs dry after superblock 1 and its grant stage holds an
  // idle entry. The tiles are sent while W reads a long run of header lines from the header cache, which one held
  // response has kept back, so the owner record of superblock 1 often waits for a header read. One or two fully
  // cleared tiles between the tiles move the idle entry through the queue positions.
  task automatic test_late_superblock();
    int number;
    int lines[4];
    int waited;
    int idle;
    int taken;
    start_watchdog(30000.0);
    configure(LARGE_POOL);
    start_polling();
    number = $urandom_range(1 << 20);
    for (int round = 0; round < 6; round++) begin
      lines = '{1, 0, 0, 0};
      send(make_tile_lines(0, number, lines));
      number++;
      u_slave.hold_line = model.payload_queue[model.payload_queue.size() - 1].line;
      u_slave.hold_line_on = 1;
      for (int index = 0; index < 180; index++) begin
        send(make_tile(index % 4, number, '1, PAYLOAD_WHOLE));
        number++;
      end
      // the block may stop taking tiles at any depth behind the held response, so the wait ends once it has taken
      // none for 200 cycles
      waited = 0;
      idle = 0;
      taken = u_west.tiles_taken;
      while (!u_west.empty() && idle < 200 && waited < 2000) begin
        @(posedge clk);
        waited++;
        idle++;
        if (u_west.tiles_taken != taken) idle = 0;
        taken = u_west.tiles_taken;
      end
      wait_clk(100);
      u_slave.hold_line_on = 0;
      for (int group = 0; group < 16; group++) begin
        lines = '{8, 1, 16, 1};
        send(make_tile_lines(group % 4, number, lines));
        number++;
        for (int index = 0; index <= (group + round) % 2; index++) begin
          send(make_tile((group + index) % 4, number, '1, PAYLOAD_WHOLE));
          number++;
        end
      end
      wait_written(20000);
    end
    final_checks();
  endtask

  // the superblock rate tests, the hold latency and the late superblocks in one run, with a power-on reset of both
  // domains between them
  task automatic test_superblock_gaps();
    test_superblock_gap();
    @(negedge clk);
    power_on();
    test_short_long();
    @(negedge clk);
    power_on();
    test_hold_latency();
    @(negedge clk);
    power_on();
    test_late_superblock();
  endtask

  task automatic test_responses();
    int number;
    logic [31:0] value;
    start_watchdog(40000.0);
    configure(LARGE_POOL);
    reg_write(IRQ_ENABLE, (32'h1 << EVENT_AXI_ERROR) | (32'h1 << EVENT_UNKNOWN_ID));
    start_polling();
    u_slave.latency_min = 8;
    u_slave.latency_max = 140;
    u_slave.error_percent = 20;
    u_slave.unknown_percent = 20;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 24; index++) begin
      send(random_tile($urandom_range(3), number + index, PAYLOAD_ANY));
    end
    wait_written(30000);
    u_slave.error_percent = 0;
    u_slave.unknown_percent = 0;
    wait_hclk(24);
    reg_read(EVENTS, value);
    if (u_checker.error_count == 0) fail("no SLVERR or DECERR response was given");
    if (u_checker.unknown_count == 0) fail("no response with an unknown ID was given");
    wait_hclk(2);
    if (!ahb_irq) fail("ahb_irq is 0 with AXI_ERROR and UNKNOWN_ID enabled and set");
    reg_write(EVENTS, (32'h1 << EVENT_AXI_ERROR) | (32'h1 << EVENT_UNKNOWN_ID));
    reg_read(EVENTS, value);

    // unknown IDs while the block is idle, one of them an entry number
    u_slave.inject_unknown(6'd5, 2'b10);
    u_slave.inject_unknown(6'(PENDING_ENTRIES + 7), 2'b11);
    wait_hclk(24);
    reg_read(EVENTS, value);
    if (value[EVENT_AXI_ERROR]) fail("a response with an unknown ID set EVENTS.AXI_ERROR");
    reg_read(STATUS, value);
    check_head();
    reg_write(EVENTS, 32'h1F);

    // tiles go on after errors
    u_slave.error_percent = 50;
    for (int index = 0; index < 4; index++) begin
      send(random_tile($urandom_range(3), number + 100 + index, PAYLOAD_ANY));
    end
    wait_written(10000);
    final_checks();
  endtask

  // A cycle that follows a transfer on both west ports, so that both port registers hold one, with tb_valid,
  // cmp_valid, axi_bvalid, axi_awvalid and axi_wvalid all high. The AW and W readies fall at random meanwhile, so
  // the output slices fill.
  task automatic wait_slices_loaded(int limit, int number);
    int waited;
    bit transfers;
    u_slave.awready_percent = 50;
    u_slave.wready_percent = 50;
    waited = 0;
    forever begin
      @(posedge clk);
      transfers = tb_valid && tb_ready && cmp_valid && cmp_ready;
      #0.1;
      if (transfers && tb_valid && cmp_valid && axi_bvalid && axi_awvalid && axi_wvalid) break;
      if (u_west.desc_queue.size() < 2) send(random_tile($urandom_range(3), number + waited, PAYLOAD_WHOLE));
      waited++;
      if (waited > limit) begin
        fail("no cycle after transfers on both west ports with every valid high to assert rst_n in");
        break;
      end
    end
    $display("bench: rst_n falls at clk cycle %0d, after %0d cycles of search, with both port registers loaded",
             clk_cycle, waited);
    u_slave.awready_percent = 100;
    u_slave.wready_percent = 100;
  endtask

  // The clk domain leaves reset on the third edge after rst_n rises, with every port at once. A response raised at
  // the first edge is taken at the fourth, and no other port moves before that edge.
  task automatic expect_reset_release(bit unconfigured_after);
    int transfer_edge;
    u_slave.inject_unknown(6'(PENDING_ENTRIES + $urandom_range(63 - PENDING_ENTRIES)), 2'($urandom));
    transfer_edge = 0;
    for (int edge_index = 1; edge_index <= 6 && transfer_edge == 0; edge_index++) begin
      @(posedge clk);
      if (edge_index <= 3 && (axi_bready || tb_ready || cmp_ready || axi_awvalid || axi_wvalid))
        fail($sformatf("before edge %0d after rst_n rose: bready %b tb_ready %b cmp_ready %b awvalid %b wvalid %b",
                       edge_index, axi_bready, tb_ready, cmp_ready, axi_awvalid, axi_wvalid));
      if (edge_index == 4) begin
        if (!axi_bready) fail("axi_bready is 0 in the first cycle after the clk domain left reset");
        if (axi_awvalid || axi_wvalid)
          fail($sformatf("awvalid %b wvalid %b in the first cycle after rst_n, with every write dropped", axi_awvalid,
                         axi_wvalid));
        if (unconfigured_after && (tb_ready || cmp_ready))
          fail($sformatf("tb_ready %b cmp_ready %b in the first cycle after rst_n, before any commit with LOAD_HEAD",
                         tb_ready, cmp_ready));
      end
      if (axi_bvalid && axi_bready) transfer_edge = edge_index;
    end
    if (transfer_edge != 4)
      fail($sformatf("the response raised as rst_n rose was taken at edge %0d after it, expected the fourth",
                     transfer_edge));
  endtask

  task automatic test_reset_main();
    int number;
    logic [31:0] value;
    start_watchdog(40000.0);
    configure(LARGE_POOL);
    release_to(config_release);
    u_slave.latency_min = 20;
    u_slave.latency_max = 90;
    number = $urandom_range(1 << 20);

    // after an even number of commits, with transfers in both port registers and every valid high
    for (int index = 0; index < 30; index++) send(random_tile($urandom_range(3), number + index, PAYLOAD_WHOLE));
    while (u_checker.aw_count < 40) @(posedge clk);
    wait_slices_loaded(2000, number + 1000);
    fork
      begin
        pulse_main_reset(40);
        expect_reset_release(1);
      end
      begin
        // written during the reset, so it is taken when the reset ends
        wait_hclk(4);
        commit(0, 0);
        wait_hclk(24);
        reg_read(COMMIT, value);
        reg_read(STATUS, value);
      end
    join
    wait_commit();
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_UNCONFIGURED]) fail("STATUS.UNCONFIGURED is 0 after rst_n and a commit without LOAD_HEAD");
    reg_read(EVENTS, value);
    reg_write(EVENTS, 32'h1 << EVENT_CLK_RESET);
    config_pool_head = config_pool_base + 34'h1000;
    config_release = config_pool_head;
    write_pool();
    commit(1, 0);
    for (int index = 0; index < 12; index++) send(random_tile($urandom_range(3), number + 100 + index, PAYLOAD_WHOLE));
    wait_commit();
    wait_written(20000);
    release_to(config_release);

    // after an odd number of commits, with a LOAD_HEAD commit outstanding as rst_n falls
    for (int index = 0; index < 30; index++) send(random_tile($urandom_range(3), number + 200 + index, PAYLOAD_ANY));
    value = u_checker.aw_count;
    while (u_checker.aw_count < value + 30) @(posedge clk);
    config_pool_head = config_pool_base + 34'h2000;
    config_release = config_pool_head;
    write_pool();
    commit(1, 0);
    @(posedge clk);
    fork
      begin
        pulse_main_reset(80);
        expect_reset_release(0);
      end
      begin
        wait_hclk(22);
        reg_read(COMMIT, value);
        reg_read(STATUS, value);
      end
    join
    model.load_head(config_pool_head);
    for (int index = 0; index < 4; index++) send(random_tile($urandom_range(3), number + 300 + index, PAYLOAD_WHOLE));
    wait_commit();
    for (int index = 0; index < 8; index++) send(random_tile($urandom_range(3), number + 400 + index, PAYLOAD_WHOLE));
    final_checks();
  endtask

  // hresetn alone, with a write and a read-back in the first cycle after it
  task automatic pulse_ahb_reset();
    ahb_transfer write;
    ahb_transfer read;
    logic [31:0] value;
    int start_count;
    start_count = u_checker.w_count;
    u_ahb.reset_assert();
    wait_hclk(6);
    write = u_ahb.post({24'($urandom), IRQ_ENABLE}, 32'h0000_0015, 1);
    read = u_ahb.post({24'($urandom), IRQ_ENABLE}, '0, 0);
    u_ahb.reset_release();
    u_ahb.wait_done(read);
    if (!write.done || read.read_data !== 32'h15)
      fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %h", read.read_data));
    for (int address = 0; address < 8'hA0; address += 4) reg_read(8'(address), value);
    reg_read(EVENTS, value);
    reg_read(IRQ_ENABLE, value);
    if (u_checker.w_count == start_count && !written()) fail("the clk domain stopped while hresetn was asserted");
    write_configuration();
    commit(0);
  endtask

  task automatic test_reset_ahb();
    int number;
    surface_t previous;
    start_watchdog(40000.0);
    configure(LARGE_POOL);
    release_to(config_release);
    u_slave.latency_min = 20;
    u_slave.latency_max = 90;
    number = $urandom_range(1 << 20);

    // after an even and after an odd number of commits
    for (int index = 0; index < 40; index++) send(random_tile($urandom_range(3), number + index, PAYLOAD_WHOLE));
    while (u_checker.aw_count < 20) @(posedge clk);
    pulse_ahb_reset();
    while (u_checker.aw_count < 120 && !written()) @(posedge clk);
    pulse_ahb_reset();
    wait_written(20000);

    // hresetn while a commit is outstanding
    previous = config_surface[1];
    config_surface[1].color = {$urandom, $urandom};
    config_surface[1].format = previous.format ^ 2'b11;
    write_surface(1);
    reg_write(COMMIT, 32'h1);
    pulse_ahb_reset_plain();
    begin
      fce_tile tile;
      tile = make_tile(1, number + 500, '1, PAYLOAD_WHOLE);
      model.add_tile_alternate(tile, 1, config_surface[1]);
      u_west.push_tile(tile);
    end
    wait_written(5000);
    write_configuration();
    commit(0);
    send(make_tile(1, number + 501, clear_flags(CLEAR_CLUSTERED), PAYLOAD_ANY));
    send(make_tile(1, number + 502, '1, PAYLOAD_ANY));
    final_checks();
  endtask

  // the outstanding commit sees hresetn on the next hclk edge
  task automatic pulse_ahb_reset_plain();
    ahb_transfer write;
    ahb_transfer read;
    u_ahb.reset_assert();
    wait_hclk(4);
    write = u_ahb.post({24'($urandom), IRQ_ENABLE}, 32'h0000_000A, 1);
    read = u_ahb.post({24'($urandom), STATUS}, '0, 0);
    u_ahb.reset_release();
    u_ahb.wait_done(read);
  endtask

  // HEAD keeps the pool pointer through rst_n alone, so that software can place the new pointer beyond it
  task automatic reset_head_case(int number);
    line_t last_head;
    line_t read_back;
    logic [31:0] value;
    configure(34'd65536);
    for (int index = 0; index < 6; index++) send(random_tile(index % 4, number + index, PAYLOAD_WHOLE));
    wait_written(5000);
    wait_hclk(24);
    check_head();
    last_head = model.allocator_head();
    @(posedge clk);
    pulse_main_reset(10);
    wait_hclk(60);
    reg_read(STATUS, value);
    if (value[STATUS_CLK_IN_RESET]) fail("STATUS.CLK_IN_RESET reads 1 60 hclk cycles after rst_n rose");
    read_head(read_back);
    if (read_back !== last_head)
      fail($sformatf("HEAD reads line %h 60 hclk cycles after rst_n alone, and read line %h before it", read_back, last_head));

    // recovery as the integration guide gives it
    config_pool_head = last_head + 34'd128;
    config_release = config_pool_head;
    write_pool();
    commit(1);
    reg_write(EVENTS, 32'h1 << EVENT_CLK_RESET);
    for (int index = 0; index < 4; index++) send(random_tile(index % 4, number + 10 + index, PAYLOAD_WHOLE));
    wait_written(5000);
    wait_hclk(24);
    check_head();
  endtask

  // rst_n falls 0.3 ns after the k-th edge that follows the B transfer, so at k = 0 the response still stands in its
  // port register
  task automatic event_reset_step(int index, int k, int number, ref int lost[$]);
    int waited;
    logic [31:0] value;
    if (index == EVENT_AXI_ERROR) commit(1);
    if (index == EVENT_UNKNOWN_ID) begin
      u_slave.inject_unknown(6'd63, 2'b00);
    end else begin
      u_slave.error_percent = 100;
      send(make_tile(k % 4, number, '1, PAYLOAD_WHOLE));
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (axi_bvalid && axi_bready && (index == EVENT_UNKNOWN_ID ? axi_bid == 6'd63 : axi_bresp[1])) break;
      waited++;
      if (waited > 500) begin
        fail($sformatf("no B transfer for EVENTS bit %0d within 500 cycles", index));
        return;
      end
    end
    u_slave.error_percent = 0;
    // the sweep judges this bit itself
    event_caused[index] = -1000.0;
    event_uncertain[index] = 1;
    repeat (k) @(posedge clk);
    pulse_main_reset(2 + k % 9);

    // EVENTS holds the event within 16 hclk cycles of the domain leaving reset
    wait_clk(3);
    wait_hclk(17);
    reg_read(EVENTS, value);
    if (!value[index]) lost.push_back(k);
    reg_write(EVENTS, 32'h1F);
  endtask

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // k = 0 to 31, with rst_n held for 2 to 10 cycles
  task automatic event_reset_sweep(int number);
    int lost_unknown[$];
    int lost_error[$];
    logic [31:0] value;
    configure(34'd4096);
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    reg_write(IRQ_ENABLE, (32'h1 << EVENT_UNKNOWN_ID) | (32'h1 << EVENT_AXI_ERROR));
    reg_write(EVENTS, 32'h1F);
    for (int k = 0; k < 32; k++) event_reset_step(EVENT_UNKNOWN_ID, k, number + k, lost_unknown);
    for (int k = 0; k < 32; k++) event_reset_step(EVENT_AXI_ERROR, k, number + 32 + k, lost_error);
    $display("bench: events followed by rst_n, k = 0 to 31: UNKNOWN_ID kept for %0d, AXI_ERROR for %0d",
             32 - lost_unknown.size(), 32 - lost_error.size());
    if (lost_unknown.size() > 0)
      fail($sformatf("EVENTS.UNKNOWN_ID reads 0 after rst_n for %0d of 32 k:%s", lost_unknown.size(),
                     list_text(lost_unknown)));
    if (lost_error.size() > 0)
      fail($sformatf("EVENTS.AXI_ERROR reads 0 after rst_n for %0d of 32 k:%s", lost_error.size(),
                     list_text(lost_error)));

    // each event is shown once, so EVENTS stays clear after the last one
    wait_hclk(20);
    reg_read(EVENTS, value);
    reg_write(IRQ_ENABLE, 32'h0);
    commit(1);
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
  endtask

  // COMMIT read back to back from a commit write on
  bit commit_reading = 0;
  ahb_transfer commit_reads[$];

  task automatic read_commit_back_to_back();
    while (commit_reading) begin
      if (u_ahb.queue.size() < 2) commit_reads.push_back(u_ahb.post({24'($urandom), COMMIT}, '0, 0));
      @(posedge hclk);
    end
  endtask

  // A LOAD_HEAD commit with rst_n asserted delay ns after the write. A commit that COMMIT shows as outstanding when
  // rst_n falls must read 1 without a break until it is taken after the reset, and the block must then be configured.
  // One that COMMIT shows as done leaves the block unconfigured.
  task automatic commit_reset_step(int number, realtime delay, output string trouble, output bit outstanding,
                                   output bit fell_at_edge);
    ahb_transfer write;
    realtime written_at;
    realtime fall;
    realtime left_reset;
    realtime zero_at;
    realtime first_after_at;
    int at_fall;
    int first_after;
    int waited;
    bit settled;
    int lines[4];
    logic [31:0] value;
    trouble = "";
    config_pool_head = config_pool_base + line_t'($urandom_range(3000));
    config_release = config_pool_head;
    reg_write(POOL_HEAD_LO, line_low(config_pool_head));
    reg_write(POOL_HEAD_LO + 8'h4, line_high(config_pool_head));
    reg_write(POOL_RELEASE_LO, line_low(config_release));
    reg_write(POOL_RELEASE_LO + 8'h4, line_high(config_release));
    model.configure(config_surface, config_pool_base, config_pool_size);
    model.load_head(config_pool_head);
    model.commit_release(config_release);
    commit_reads.delete();
    write = u_ahb.post({24'($urandom), COMMIT}, 32'h3, 1);
    commit_reading = 1;
    fork
      read_commit_back_to_back();
    join_none
    while (!write.done) #0.01;
    written_at = write.finished;
    if (written_at + delay > $realtime) #(written_at + delay - $realtime);
    main_reset_assert();
    fall = $realtime;
    wait_hclk(20);
    @(posedge clk);
    #0.4;
    main_reset_release();
    while (clk_in_reset) @(posedge clk);
    left_reset = $realtime;

    // reads until COMMIT falls after the reset
    waited = 0;
    settled = 0;
    while (!settled && waited < 200) begin
      @(posedge hclk);
      waited++;
      foreach (commit_reads[i])
        if (commit_reads[i].done && commit_reads[i].finished > left_reset && !commit_reads[i].read_data[0]) settled = 1;
    end
    commit_reading = 0;
    u_ahb.wait_idle();

    // The slave takes COMMIT into its read data at the edge that ends the read's address phase, so the first read
    // sampled after rst_n fell gives COMMIT_BUSY as rst_n fell. A read sampled at the very edge at which rst_n fell
    // counts as before it, which lets COMMIT_BUSY fall at that edge, the interface's exception with a zero rst_n path.
    at_fall = -1;
    first_after = -1;
    first_after_at = 0.0;
    foreach (commit_reads[i]) begin
      if (!commit_reads[i].done) continue;
      if (commit_reads[i].sampled > fall - 0.0005 && commit_reads[i].sampled < fall + 0.0005) begin
        at_fall = commit_reads[i].read_data[0];
      end else if (commit_reads[i].sampled > fall && first_after < 0) begin
        first_after = commit_reads[i].read_data[0];
        first_after_at = commit_reads[i].sampled - fall;
      end
    end
    outstanding = first_after == 1;
    fell_at_edge = at_fall == 1 && first_after == 0;
    if (first_after < 0 || first_after_at > HCLK_NS + 0.0005)
      trouble = "no COMMIT read was sampled in the hclk cycle in which rst_n fell";

    zero_at = 0.0;
    settled = 0;
    foreach (commit_reads[i]) begin
      realtime at;
      if (!commit_reads[i].done || trouble != "") continue;
      at = commit_reads[i].sampled - fall;
      if (!commit_reads[i].read_data[0]) begin
        if (!settled) zero_at = at;
        settled = 1;
        if (outstanding && at > 0.0 && commit_reads[i].sampled < left_reset)
          trouble = $sformatf("COMMIT sampled %0.1f ns after rst_n fell reads 0, before the clk domain left reset", at);
      end else if (settled) begin
        trouble = $sformatf("COMMIT sampled %0.1f ns after rst_n fell reads 1, after reading 0 at %0.1f ns, with no commit written since",
                            at, zero_at);
      end
    end
    if (trouble == "" && !settled)
      trouble = $sformatf("COMMIT still reads 1 %0d hclk cycles after the clk domain left reset", waited);

    // taken after the reset, so the block is configured and takes tiles
    wait_hclk(17);
    reg_read(STATUS, value);
    if (trouble != "") trouble = $sformatf("%s, and STATUS reads %h after it", trouble, value);
    else if (outstanding && value[STATUS_UNCONFIGURED])
      trouble = $sformatf("STATUS reads %h after the reset, the commit outstanding as rst_n fell was not taken", value);
    else if (!outstanding && !value[STATUS_UNCONFIGURED])
      trouble = $sformatf("STATUS reads %h after the reset, although the commit was done as rst_n fell", value);
    if (value[STATUS_UNCONFIGURED]) begin
      commit(1);
    end else begin
      model.load_head(config_pool_head);
    end
    lines = '{2, 0, 1, 0};
    send(make_tile_lines(number % 4, number, lines));
    send(make_tile((number + 1) % 4, number + 1, '1, PAYLOAD_WHOLE));
    waited = 0;
    while (!written() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!written() && trouble == "") trouble = "the tiles sent after the reset were not written in 1000 cycles";
  endtask

  // rst_n from the commit write to 20 ns after it, in steps of 0.5 ns, across the phases of clk and hclk
  task automatic commit_reset_sweep(int number);
    string failed;
    int failures;
    int outstanding_steps;
    int edge_steps;
    configure(34'd4096);
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    failed = "";
    failures = 0;
    outstanding_steps = 0;
    edge_steps = 0;
    for (int step = 0; step <= 40; step++) begin
      string trouble;
      bit outstanding;
      bit fell_at_edge;
      realtime delay;
      delay = 0.5 * step;
      commit_reset_step(number + 2 * step, delay, trouble, outstanding, fell_at_edge);
      outstanding_steps += outstanding;
      edge_steps += fell_at_edge;
      if (trouble != "") begin
        if (failures == 0) fail($sformatf("rst_n %0.1f ns after a LOAD_HEAD commit write: %s", delay, trouble));
        else $display("bench: rst_n %0.1f ns after a LOAD_HEAD commit write: %s", delay, trouble);
        failed = {failed, $sformatf(" %0.1f", delay)};
        failures++;
      end
    end
    $display("bench: commit across rst_n at 41 delays, %0d with the commit outstanding as rst_n fell, %0d with COMMIT_BUSY falling at that edge",
             outstanding_steps, edge_steps);
    if (failures > 1) fail($sformatf("the commit across rst_n failed at %0d of 41 delays (ns):%s", failures, failed));
    u_slave.latency_min = FABRIC_LATENCY;
    u_slave.latency_max = FABRIC_LATENCY;
  endtask

  // both reset tests in one run, with a power-on reset of both domains between them
  task automatic test_resets();
    int number;
    test_reset_main();
    // power_on drops rst_n 1 ns after it starts, which from a falling clk edge is clear of the rising ones
    @(negedge clk);
    power_on();
    test_reset_ahb();

    // rst_n against HEAD, events and a commit
    @(negedge clk);
    power_on();
    number = $urandom_range(1 << 20);
    reset_head_case(number);
    event_reset_sweep(number + 100);
    commit_reset_sweep(number + 200);
    final_checks();
  endtask

  // A stream error is found only when the sequencer reaches the beat. With the queues empty before the tile and
  // nothing stalled, that is taken as five cycles through the port register and the queue (register-file write and
  // read, landing and head registers), one cycle for each beat queued ahead, one for each fully cleared superblock
  // ahead and one for each 32 bytes of constant payload ahead in the beat's superblock.
  localparam int QUEUE_CYCLES = 5;

  function automatic int stream_detect_cycles(logic [63:0] clear, int first, logic [1:0] format, int beats_ahead);
    int constant_bytes;
    constant_bytes = 0;
    for (int n = 16 * (first / 16); n < first; n++) if (clear[n]) constant_bytes += (format == 2'd3) ? 8 : 4;
    return QUEUE_CYCLES + beats_ahead + first / 16 + (constant_bytes + 31) / 32;
  endfunction

  task automatic test_protocol();
    int number;
    logic [31:0] value;
    string names[10];
    names = '{"reserved bits 7:4", "reserved bits 63:32", "samples 1", "cmp_plane not 0", "cmp_bytes 0",
              "cmp_bytes 33", "short beat without cmp_eop", "fifth beat", "wrong cmp_sub",
              "wrong cmp_sub behind queued beats"};
    start_watchdog(60000.0);
    configure(LARGE_POOL);
    number = $urandom_range(1 << 20);
    for (int kind = 0; kind < 10; kind++) begin
      logic [63:0] desc;
      logic [63:0] clear;
      int surface;
      int uncleared[$];
      beat_t beat;
      send(make_tile($urandom_range(3), number, clear_flags(CLEAR_RANDOM), PAYLOAD_ANY));
      number++;
      wait_written(5000);

      // the offending tile has no defined result, also for writes that go out before the error is found
      surface = $urandom_range(3);
      desc = descriptor(surface, number);
      lenient = 1;
      lenient_header = config_surface[surface].header_base + line_t'(number);
      number++;
      clear = (kind == 9) ? '0 : clear_flags(CLEAR_SPARSE);
      for (int n = 0; n < 64; n++) if (!clear[n]) uncleared.push_back(n);
      beat.data = {8{$urandom}};
      beat.bytes = 6'd32;
      beat.sub = 6'(uncleared[0]);
      beat.plane = 2'd0;
      beat.eop = 1'b1;
      case (kind)
        0: u_west.push_raw_tile(desc | (64'h1 << (4 + $urandom_range(3))), clear, null, 1);
        1: u_west.push_raw_tile(desc | (64'h1 << (32 + $urandom_range(31))), clear, null, 1);
        2: u_west.push_raw_tile(desc | 64'h4, clear, null, 1);
        default: u_west.push_raw_tile(desc, clear, null, 0);
      endcase
      case (kind)
        3: begin
          beat.plane = 2'(1 + $urandom_range(2));
          u_west.push_raw_beat(beat, 1);
        end
        4: begin
          beat.bytes = 6'd0;
          u_west.push_raw_beat(beat, 1);
        end
        5: begin
          beat.bytes = 6'd33;
          u_west.push_raw_beat(beat, 1);
        end
        6: begin
          beat.bytes = 6'(1 + $urandom_range(30));
          beat.eop = 1'b0;
          u_west.push_raw_beat(beat, 1);
        end
        7: begin
          beat.eop = 1'b0;
          for (int i = 0; i < 4; i++) u_west.push_raw_beat(beat, 0);
          beat.eop = 1'b1;
          u_west.push_raw_beat(beat, 1, stream_detect_cycles(clear, uncleared[0], config_surface[surface].format, 4));
        end
        8: begin
          beat.sub = 6'(uncleared[1]);
          u_west.push_raw_beat(beat, 1, stream_detect_cycles(clear, uncleared[0], config_surface[surface].format, 0));
        end
        9: begin
          int ahead;
          ahead = 1 + $urandom_range(46);
          for (int n = 0; n < ahead; n++) begin
            beat.sub = 6'(n);
            u_west.push_raw_beat(beat, 0);
          end
          beat.sub = 6'(ahead + 1);
          u_west.push_raw_beat(beat, 1, stream_detect_cycles(clear, 0, config_surface[surface].format, ahead));
        end
        default: ;
      endcase
      // more input, so that the readies are tested against valid
      u_west.push_raw_tile(descriptor(surface, number), '0, null, 0);
      beat.sub = 6'd0;
      beat.bytes = 6'd32;
      beat.plane = 2'd0;
      beat.eop = 1'b1;
      u_west.push_raw_beat(beat, 0);
      number++;

      $display("bench: protocol error case %0d, %s", kind, names[kind]);
      while (!halted) @(posedge clk);
      wait_clk(60);
      wait_hclk(24);
      reg_read(STATUS, value);
      if (!value[STATUS_HALTED]) fail($sformatf("STATUS.HALTED is 0 after protocol error %0d", kind));
      reg_read(EVENTS, value);
      if (!value[EVENT_PROTOCOL]) fail($sformatf("EVENTS.PROTOCOL is 0 after protocol error %0d", kind));
      pulse_main_reset(5);
      wait_clk(5);
      reg_write(EVENTS, 32'h1F);
      config_pool_head = config_pool_base + line_t'(kind + 1) * 34'h1000;
      config_release = config_pool_head;
      write_pool();
      commit(1);
    end
    send(make_tile($urandom_range(3), number, clear_flags(CLEAR_CLUSTERED), PAYLOAD_ANY));
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] head_low;
    logic [31:0] head_high;
    ahb_transfer transfers[$];
    ahb_transfer read;
    logic [63:0] color;
    int number;
    start_watchdog(40000.0);

    // reset values, and a read in the first cycle after hresetn
    u_ahb.reset_assert();
    wait_hclk(3);
    read = u_ahb.post({24'($urandom), 8'h4C}, '0, 0);
    u_ahb.reset_release();
    u_ahb.wait_done(read);
    for (int address = 0; address < 256; address += 4) reg_read(8'(address), value);

    // read-back, reserved bits and byte lanes
    for (int address = 0; address < 8'hA0; address += 4) reg_write(8'(address), $urandom);
    reg_write(IRQ_ENABLE, $urandom);
    for (int address = 0; address < 8'hB0; address += 4) reg_read(8'(address), value);
    for (int address = 0; address < 8'hA0; address += 4) reg_write(8'(address), 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    for (int address = 0; address < 8'hB0; address += 4) reg_read(8'(address), value);
    for (int index = 0; index < 48; index++) begin
      logic [7:0] address;
      logic [2:0] size;
      logic [1:0] offset;
      address = 8'(4 * $urandom_range(39));
      size = 3'($urandom_range(1));
      offset = (size == 0) ? 2'($urandom_range(3)) : {1'($urandom), 1'b0};
      reg_write(address + 8'(offset), $urandom, size);
      reg_read(address, value);
    end
    reg_write(IRQ_ENABLE + 8'd1, 32'hFFFF_FFFF, 3'd0);
    reg_read(IRQ_ENABLE, value);
    reg_write(IRQ_ENABLE, 32'h0);

    // read-only, unmapped and unselected writes change nothing
    reg_read(HEAD_LO, head_low);
    reg_read(HEAD_HI, head_high);
    reg_write(HEAD_LO, $urandom);
    reg_write(HEAD_HI, $urandom);
    reg_write(STATUS, $urandom);
    reg_write(8'h14, $urandom);
    reg_write(8'hB8, $urandom);
    reg_write(8'hFC, $urandom);
    reg_read(HEAD_LO, value);
    if (value !== head_low) fail("a write to HEAD_LO changed it");
    reg_read(HEAD_HI, value);
    if (value !== head_high) fail("a write to HEAD_HI changed it");
    for (int address = 8'hB8; address < 256; address += 4) reg_read(8'(address), value);
    reg_read(8'h14, value);
    read = u_ahb.post({24'($urandom), 8'h0C}, $urandom, 1, 3'd2, 0);
    u_ahb.wait_done(read);
    reg_read(8'h0C, value);

    // configure and run
    configure(LARGE_POOL);
    number = $urandom_range(1 << 20);
    send(random_tile(0, number, PAYLOAD_ANY));
    wait_written(5000);

    // events, write-1-to-clear and the interrupt
    reg_write(IRQ_ENABLE, 32'h0);
    u_slave.inject_unknown(6'd40, 2'b10);
    wait_hclk(24);
    reg_read(EVENTS, value);
    if (!value[EVENT_UNKNOWN_ID] || value[EVENT_AXI_ERROR]) fail($sformatf("EVENTS reads %h after an unknown ID", value));
    if (ahb_irq) fail("ahb_irq is 1 with IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE, 32'h1 << EVENT_UNKNOWN_ID);
    wait_hclk(4);
    reg_read(EVENTS, value);
    wait_hclk(2);
    if (!ahb_irq) fail("ahb_irq is 0 with UNKNOWN_ID set and enabled");
    reg_write(EVENTS, ~(32'h1 << EVENT_UNKNOWN_ID));
    wait_hclk(4);
    reg_read(EVENTS, value);
    if (!value[EVENT_UNKNOWN_ID]) fail("writing 0 to EVENTS.UNKNOWN_ID cleared it");
    reg_write(EVENTS, 32'h1 << EVENT_UNKNOWN_ID, 3'd0);
    wait_hclk(4);
    reg_read(EVENTS, value);
    wait_hclk(2);
    if (ahb_irq) fail("ahb_irq stays 1 after EVENTS was cleared");
    u_slave.error_percent = 100;
    send(random_tile(1, number + 1, PAYLOAD_ANY));
    wait_written(5000);
    u_slave.error_percent = 0;
    reg_write(IRQ_ENABLE, 32'h1F);
    wait_hclk(24);
    reg_read(EVENTS, value);
    if (!value[EVENT_AXI_ERROR]) fail("EVENTS.AXI_ERROR is 0 after error responses");
    wait_hclk(2);
    if (!ahb_irq) fail("ahb_irq is 0 with AXI_ERROR set and enabled");
    reg_write(EVENTS, 32'h1F);
    wait_hclk(4);
    reg_read(EVENTS, value);

    // writes held while a commit is outstanding, so the capture is never torn
    color = {$urandom, $urandom};
    transfers.delete();
    transfers.push_back(u_ahb.post({24'($urandom), COMMIT}, 32'h1, 1));
    transfers.push_back(u_ahb.post({24'($urandom), 8'h4C}, color[31:0], 1));
    transfers.push_back(u_ahb.post({24'($urandom), 8'h50}, color[63:32], 1));
    transfers.push_back(u_ahb.post({24'($urandom), STATUS}, '0, 0));
    model.configure(config_surface, config_pool_base, config_pool_size);
    model.commit_release(config_release);
    foreach (transfers[i]) u_ahb.wait_done(transfers[i]);
    if (transfers[1].wait_states == 0) fail("a configuration write right after COMMIT got no wait state");
    $display("bench: configuration write held for %0d wait states", transfers[1].wait_states);
    wait_commit();
    send(make_tile(2, number + 2, '1, PAYLOAD_ANY));
    wait_written(5000);
    config_surface[2].color = color;
    transfers.delete();
    transfers.push_back(u_ahb.post({24'($urandom), COMMIT}, 32'h1, 1));
    transfers.push_back(u_ahb.post({24'($urandom), COMMIT}, 32'h1, 1));
    transfers.push_back(u_ahb.post({24'($urandom), COMMIT}, '0, 0));
    model.configure(config_surface, config_pool_base, config_pool_size);
    model.commit_release(config_release);
    model.commit_release(config_release);
    foreach (transfers[i]) u_ahb.wait_done(transfers[i]);
    if (transfers[1].wait_states == 0) fail("a second COMMIT right after the first got no wait state");
    wait_commit();
    send(make_tile(2, number + 3, '1, PAYLOAD_ANY));
    send(make_tile(2, number + 4, clear_flags(CLEAR_RANDOM), PAYLOAD_ANY));
    wait_written(5000);

    // IDLE stays 0 until every header line write has its response
    u_slave.hold_below = POOL_LINE;
    send(random_tile(0, number + 5, PAYLOAD_ANY));
    send(random_tile(3, number + 6, PAYLOAD_ANY));
    while (model.header_queue.size() > 0) @(posedge clk);
    wait_hclk(24);
    for (int poll = 0; poll < 6; poll++) begin
      reg_read(STATUS, value);
      if (value[STATUS_IDLE]) fail("STATUS.IDLE is 1 while header line writes wait for their responses");
      wait_hclk(8);
    end
    u_slave.hold_below = '0;
    wait_written(5000);
    wait_hclk(24);
    reg_read(STATUS, value);
    if (!value[STATUS_IDLE]) fail("STATUS.IDLE is 0 after every header line write has its response");
    final_checks();
  endtask

  // software gives back lines as soon as the pool pointer has passed them
  bit releasing = 0;

  task automatic release_early();
    line_t head;
    releasing = 1;
    while (releasing) begin
      wait_hclk(4 + $urandom_range(12));
      read_head(head);
      if (releasing && head != config_release && model.in_pool(head)) release_to(head);
    end
  endtask

  task automatic run_with_release(int limit);
    fork
      release_early();
    join_none
    wait_written(limit);
    releasing = 0;
    wait_hclk(400);
  endtask

  task automatic test_overlap();
    int number;
    start_watchdog(60000.0);
    configure(28);
    stall_possible = 1;
    u_slave.latency_min = 40;
    u_slave.latency_max = 160;
    number = $urandom_range(1 << 20);
    for (int phase = 0; phase < 2; phase++) begin
      // the second pool's base has every address bit of the first inverted
      if (phase == 1) begin
        wait_hclk(24);
        config_pool_base = POOL_LINE + (~(config_pool_base - POOL_LINE) & 34'h1_FFFF_FFC0);
        config_pool_head = config_pool_base;
        config_release = config_pool_base;
        write_pool();
        commit(1);
      end
      for (int index = 0; index < 40; index++) begin
        int kind;
        kind = $urandom_range(3);
        send(make_tile($urandom_range(3), number + $urandom_range(3),
                       clear_flags(kind == 0 ? CLEAR_ALL : CLEAR_SPARSE), PAYLOAD_ANY));
      end
      run_with_release(40000);
    end
    $display("bench: %0d line writes went to lines written earlier, %0d payload and %0d header writes right after a response to their line",
             u_slave.rewrites, u_checker.payload_waits, u_checker.header_waits);
    if (u_checker.payload_waits == 0) fail("no run met a pending write to one of its lines");
    if (u_checker.header_waits == 0) fail("no header line met a pending write to it");
    held_line_pools();
    slice_wait_pool();
    final_checks();
  endtask

  // Every pending-write entry holds a write to one line of a pool of N + 1 lines, and one-line runs wrap onto those
  // lines in order. The responses come one at a time, each well after the run before has been written, so each run
  // waits on the entry of its own line alone, and a run that does not wait is written before that response.
  localparam int HELD_GAP = 32;

  task automatic held_line_pool(line_t base);
    int number;
    int lines[4];
    int entry[PENDING_ENTRIES];
    longint first_address[PENDING_ENTRIES];
    int waited;
    line_t head;

    // an empty pool, and short latencies for every write but the held ones
    wait_written(5000);
    wait_hclk(24);
    config_pool_base = base;
    config_pool_size = PENDING_ENTRIES + 1;
    config_pool_head = base;
    config_release = base;
    write_pool();
    commit(1);
    u_slave.latency_min = 4;
    u_slave.latency_max = 4;
    number = $urandom_range(1 << 20);

    // one tile writes lines 0 to N - 1, and their responses wait
    for (int line = 0; line < PENDING_ENTRIES; line++) u_slave.held_lines[base + line_t'(line)] = 1;
    for (int index = 0; index < 4; index++) lines[index] = PENDING_ENTRIES / 4 + (index < PENDING_ENTRIES % 4);
    send(make_tile_lines(0, number, lines));
    waited = 0;
    while (u_checker.pending_count() < PENDING_ENTRIES && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (u_checker.pending_count() < PENDING_ENTRIES) begin
      fail($sformatf("only %0d of %0d entries took a held line", u_checker.pending_count(), PENDING_ENTRIES));
      report_state();
      u_slave.held_lines.delete();
      return;
    end
    entry = '{default: -1};
    for (int id = 0; id < PENDING_ENTRIES; id++) begin
      longint offset;
      offset = longint'(u_checker.pending_write[id].line) - longint'(base);
      if (offset < 0 || offset >= PENDING_ENTRIES) fail($sformatf("entry %0d holds line %h, outside the held lines", id,
                                                             u_checker.pending_write[id].line));
      else entry[offset] = id;
    end
    for (int line = 0; line < PENDING_ENTRIES; line++) first_address[line] = u_checker.last_address[base + line_t'(line)];
    $display("bench: pool at line %h, line address bit 16 is %b, every entry holds one of lines 0 to %0d", base,
             base[16], PENDING_ENTRIES - 1);

    // software releases the lines that are still pending, then runs of one line take line N and wrap onto line 0
    release_to(base + line_t'(PENDING_ENTRIES));
    lines = '{1, 0, 0, 0};
    send(make_tile_one_line(1, number + 1, lines));
    for (int index = 0; index < (PENDING_ENTRIES + 3) / 4; index++) begin
      for (int superblock = 0; superblock < 4; superblock++)
        lines[superblock] = (4 * index + superblock < PENDING_ENTRIES) ? 1 : 0;
      send(make_tile_one_line(index % 3, number + 2 + index, lines));
    end

    // no entry is free, so only HEAD shows a grant onto line 0 before its response
    waited = 0;
    while (!u_west.empty() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(150);
    wait_hclk(24);
    read_head(head);
    if (head != base)
      fail($sformatf("HEAD reads line %h, expected %h while the write in entry %0d to that line is pending", head, base,
                     entry[0]));
    release_to(base);

    // each response in turn, the next one only after the run that waited for it has been written
    for (int line = 0; line < PENDING_ENTRIES; line++) begin
      line_t held;
      held = base + line_t'(line);
      u_slave.held_lines.delete(held);
      waited = 0;
      while (u_checker.last_address[held] == first_address[line] && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1000) begin
        fail($sformatf("the run onto line %h was not written after the response in entry %0d", held, entry[line]));
        report_state();
        u_slave.held_lines.delete();
        return;
      end
      wait_clk(HELD_GAP);
    end
    wait_written(5000);
  endtask

  // Bits 16 to 14 of the first base are 001, so line address bit 16 is 0 in every line of the first pool and 1 in
  // every line of the second, whose base has every address bit inverted.
  task automatic held_line_pools();
    line_t base;
    base = random_pool_base();
    base[16:14] = 3'b001;
    held_line_pool(base);
    held_line_pool(POOL_LINE + (~(base - POOL_LINE) & 34'h1_FFFF_FFC0));
  endtask

  // An older tile's header line lies on the pool line that a newer tile's payload takes. The payload write waits in
  // the AW output register while the older tile's last response frees its header line, and it holds its entry, so
  // the header line goes only after the payload write's response and memory ends with the header line.
  task automatic slice_wait_pool();
    line_t base;
    int number;
    int lines[4];
    int waited;
    longint response;
    fce_tile older;
    fce_tile newer;
    fce_write header;

    wait_written(5000);
    wait_hclk(24);
    number = $urandom_range(1 << 20);
    base = random_pool_base();
    config_pool_base = base;
    config_pool_size = 16;
    config_pool_head = base;
    config_release = base;
    config_surface[0].header_base = base + 1 - line_t'(number);
    write_surface(0);
    write_pool();
    commit(1);
    u_slave.latency_min = 8;
    u_slave.latency_max = 8;
    u_slave.held_lines[base] = 1;
    u_slave.awready_percent = 0;

    // the older tile writes line 0 and its header line is line 1, which the newer tile's payload takes
    lines = '{1, 0, 0, 0};
    older = make_tile_lines(0, number, lines);
    newer = make_tile_lines(1, number + 1, lines);
    send(older);
    send(newer);
    header = null;
    foreach (model.header_queue[i]) if (model.header_queue[i].tile == older) header = model.header_queue[i];
    if (header == null || header.line != base + 1 || model.payload_queue.size() != 2
        || model.payload_queue[1].line != base + 1) begin
      fail("the slice wait case is not set up as planned");
      return;
    end

    // one AW transfer takes line 0 and leaves the write to line 1 waiting
    waited = 0;
    while (!(axi_awvalid && axi_awaddr[39:6] == base) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(100);
    @(negedge clk);
    u_slave.awready_percent = 100;
    @(negedge clk);
    u_slave.awready_percent = 0;
    wait_clk(4);
    if (!(axi_awvalid && axi_awaddr[39:6] == base + 1))
      fail($sformatf("the payload write to line %h does not wait in the AW slice", base + 1));

    // line 0's response frees the header line while that write still waits
    u_slave.held_lines.delete(base);
    wait_clk(100);
    u_slave.awready_percent = 100;
    waited = 0;
    while (!u_checker.last_response.exists(base + 1) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    response = u_checker.last_response.exists(base + 1) ? u_checker.last_response[base + 1] : 0;
    wait_written(5000);
    model.image[base + 1] = header.data;
    $display("bench: header line %h sent %0d cycles after the response to the payload write that waited in the AW slice",
             base + 1, u_checker.last_address[base + 1] - response);
  endtask

  task automatic test_held_lines();
    start_watchdog(20000.0);
    configure(28);
    stall_possible = 1;
    held_line_pools();
    slice_wait_pool();
    final_checks();
  endtask

  task automatic test_random();
    int number;
    start_watchdog(60000.0);
    standard_surfaces();
    for (int index = 0; index < 4; index++) config_surface[index].format = 2'($urandom);
    config_pool_base = random_pool_base();
    config_pool_size = 200 + $urandom_range(100);
    config_pool_head = config_pool_base + line_t'($urandom_range(150));
    config_release = config_pool_head;
    write_configuration();
    commit(1);
    stall_possible = 1;
    reg_write(IRQ_ENABLE, $urandom);
    u_slave.awready_percent = 80;
    u_slave.wready_percent = 85;
    u_slave.latency_min = 3;
    u_slave.latency_max = 130;
    u_slave.bvalid_idle_percent = 10;
    u_slave.error_percent = 5;
    u_slave.unknown_percent = 10;
    u_west.tb_idle_percent = 15;
    u_west.cmp_idle_percent = 15;
    number = $urandom_range(1 << 20);
    for (int index = 0; index < 80; index++) begin
      send(random_tile($urandom_range(3), number + $urandom_range(20), $urandom_range(2)));
    end
    run_with_release(50000);

    // new surfaces and pool once idle
    wait_hclk(24);
    standard_surfaces();
    for (int index = 0; index < 4; index++) config_surface[index].format = 2'($urandom);
    config_pool_base = random_pool_base();
    config_pool_size = 100 + $urandom_range(100);
    config_pool_head = config_pool_base + line_t'($urandom_range(90));
    config_release = config_pool_head;
    write_configuration();
    commit(1);
    start_polling();
    for (int index = 0; index < 60; index++) begin
      send(random_tile($urandom_range(3), number + $urandom_range(20), $urandom_range(2)));
    end
    run_with_release(50000);

    // many small tiles, so that slots wrap around
    start_polling();
    for (int index = 0; index < 300; index++) begin
      logic [63:0] clear;
      clear = '1;
      if ($urandom_range(2) != 0) clear[$urandom_range(63)] = 1'b0;
      send(make_tile($urandom_range(3), number + $urandom_range(40), clear, PAYLOAD_ANY));
    end
    run_with_release(50000);
    final_checks();
  endtask
