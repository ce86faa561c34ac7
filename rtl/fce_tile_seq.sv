module fce_tile_seq
  import fce_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,

    // configuration
    input  config_t               active_config,
    input  logic                  config_update_request,
    output logic                  config_update_accept,

    // oldest tile
    input  logic                  tile_valid,
    input  logic [1:0]            tile_surface,
    input  logic [23:0]           tile_number,
    input  logic [63:0]           tile_clear,
    input  logic [3:0]            tile_superblock_cleared,
    output logic                  tile_take,
    input  logic                  tile_queue_empty,

    // oldest compressor beat
    input  logic                  beat_valid,
    input  logic [255:0]          beat_data,
    input  logic [5:0]            beat_bytes,
    input  logic [5:0]            beat_sub,
    input  logic                  beat_eop,
    output logic                  beat_take,
    input  logic                  payload_queue_empty,

    // constant payload of the entering tile
    output logic [1:0]            synth_format,
    output logic [63:0]           synth_color,
    input  logic [63:0]           synth_pattern,
    input  logic                  synth_wide,

    // chunk to the packer
    output logic                  chunk_send,
    output logic                  chunk_beat,
    output logic [255:0]          chunk_beat_data,
    output logic [5:0]            chunk_beat_bytes,
    output logic                  chunk_run_first,
    output logic [5:0]            chunk_lead_bytes,
    output logic                  chunk_trail,
    output logic [5:0]            chunk_trail_bytes,
    output logic                  chunk_last,
    output logic [63:0]           chunk_pattern,

    // tile record to the packer
    output logic                  record_push,
    output logic                  record_tile_cleared,
    output logic [1:0]            record_surface,
    output logic [3:0]            record_superblock_cleared,
    output logic [63:0]           record_clear,
    output logic [LINE_WIDTH-1:0] record_header_line,
    output logic [1:0]            record_format,
    output logic [63:0]           record_color,

    // packer state
    input  logic                  packer_freeze,
    input  logic                  packer_pending_low,
    input  logic                  packer_padding,
    input  logic                  packer_tile_room,
    input  logic                  packer_idle,

    // protocol errors and status
    input  logic                  tile_port_error,
    input  logic                  beat_port_error,
    output logic                  halt,
    output logic                  halted,
    output logic                  event_protocol,
    output logic                  front_idle
);

  // cleared runs of a window and where they end, kept in registers so that a chunk is chosen from flops
  typedef struct packed {
    logic [3:0] now;
    logic [3:0] now_plus_one;
    logic [3:0] next_plus_one;
    logic [5:0] now_bytes;
    logic [5:0] next_bytes;
    logic       next_empty;
    logic       attach;
    logic       end_now;
    logic       end_now_beat;
    logic       end_one;
    logic       end_next;
  } run_t;

  // the run ends where the chain of cleared subblocks breaks, found one-hot so that no field needs an adder or an
  // indexed read
  function automatic run_t run_of(input logic [15:0] window, input logic [15:0] live, input logic wide);
    run_t       run;
    logic [8:0] now_chain;
    logic [8:0] next_chain;
    logic [8:0] now_end;
    logic [8:0] next_end;

    now_chain[0] = 1'b1;
    next_chain[0] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      now_chain[i+1] = now_chain[i] && window[i] && live[i] && (i < 4 || !wide);
      next_chain[i+1] = next_chain[i] && window[i+1] && live[i+1] && (i < 4 || !wide);
    end
    for (int i = 0; i < 8; i++) begin
      now_end[i] = now_chain[i] && !now_chain[i+1];
      next_end[i] = next_chain[i] && !next_chain[i+1];
    end
    now_end[8] = now_chain[8];
    next_end[8] = next_chain[8];

    run = '0;
    for (int i = 0; i < 9; i++) begin
      if (now_end[i]) begin
        run.now = 4'(i);
        run.now_plus_one = 4'(i + 1);
        run.now_bytes = wide ? 6'(8 * i) : 6'(4 * i);
        run.attach = live[i] && !window[i];
        run.end_now = !live[i];
        run.end_now_beat = !live[i+1];
      end
      if (next_end[i]) begin
        run.next_plus_one = 4'(i + 1);
        run.next_bytes = wide ? 6'(8 * i) : 6'(4 * i);
        run.next_empty = i == 0;
        run.end_next = !live[i+1];
      end
    end
    run.end_one = !live[1];
    return run;
  endfunction

  // tile in the sequencer
  logic        active;
  logic [63:0] clear;
  logic [3:0]  todo;
  logic [1:0]  superblock;
  logic [15:0] window;
  logic [15:0] live;
  logic [3:0]  position;
  logic [63:0] pattern;
  logic        wide;
  run_t        run;

  // chunk choice
  logic chunk_open;
  logic current_cleared;
  logic take_cleared;
  logic take_beat;
  logic beat_with_run;
  logic attach_beat;
  logic sub_error;
  logic superblock_done;
  logic tile_done;

  assign chunk_open = active && !packer_freeze && !packer_padding && !halted;
  assign current_cleared = window[0];
  assign take_cleared = chunk_open && current_cleared;
  assign take_beat = chunk_open && !current_cleared && beat_valid;

  // past 32 bytes pending, the run after a beat waits for the next cycle so that the merge register never overflows
  assign beat_with_run = beat_eop && (packer_pending_low || run.next_empty);

  // a run that stops at an uncleared subblock takes that subblock's first beat along, so a short run at the
  // start of a superblock never leaves the ring without a beat
  assign attach_beat = take_cleared && packer_pending_low && run.attach && beat_valid;

  // a beat is taken before its subblock number is compared, which keeps the compare off the walk; a wrong number
  // halts everything from the next edge, and the offending tile's result is undefined anyway
  logic [3:0] attach_position;

  assign attach_position = position + run.now;
  assign sub_error = (take_beat && beat_sub != {superblock, position})
                  || (attach_beat && beat_sub != {superblock, attach_position});

  assign superblock_done = (take_cleared && attach_beat && beat_eop && run.end_now_beat)
                        || (take_cleared && !(attach_beat && beat_eop) && run.end_now)
                        || (take_beat && beat_with_run && run.end_next)
                        || (take_beat && beat_eop && !beat_with_run && run.end_one);

  assign tile_done = superblock_done && todo == 4'd0;

  assign chunk_send = take_cleared || take_beat;
  assign chunk_beat = take_beat || attach_beat;
  assign chunk_beat_data = beat_data;
  assign chunk_beat_bytes = beat_bytes;
  assign chunk_run_first = take_cleared;
  assign chunk_lead_bytes = run.now_bytes;
  assign chunk_trail = take_beat && beat_with_run && !run.next_empty;
  assign chunk_trail_bytes = run.next_bytes;
  assign chunk_last = superblock_done;
  assign chunk_pattern = pattern;
  assign beat_take = take_beat || attach_beat;

  // next superblock with payload
  logic [1:0] next_superblock;

  always_comb begin
    next_superblock = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (todo[s])
        next_superblock = 2'(s);
  end

  // tile entry, with the surface in force at this edge
  surface_t   surface;
  logic       entry_ready;
  logic       entry;
  logic       entry_cleared;
  logic [1:0] first_superblock;

  always_comb
    case (tile_surface)
      2'd0:    surface = active_config.surface[0];
      2'd1:    surface = active_config.surface[1];
      2'd2:    surface = active_config.surface[2];
      default: surface = active_config.surface[3];
    endcase

  assign entry_ready = tile_valid
                    && !halted
                    && !packer_freeze
                    && packer_tile_room
                    && !config_update_request
                    && !config_update_accept;
  assign entry = entry_ready && (!active || tile_done);
  assign entry_cleared = &tile_superblock_cleared;

  always_comb begin
    first_superblock = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (!tile_superblock_cleared[s])
        first_superblock = 2'(s);
  end

  assign tile_take = entry;
  assign synth_format = surface.format;
  assign synth_color = surface.color;

  // the pool fields of the configuration belong to the allocator
  logic unused_pool;

  assign unused_pool = ^{active_config.pool_base, active_config.pool_size};

  assign record_surface = tile_surface;
  assign record_push = entry;
  assign record_tile_cleared = entry_cleared;
  assign record_superblock_cleared = tile_superblock_cleared;
  assign record_clear = tile_clear;
  assign record_header_line = surface.header_base + LINE_WIDTH'(tile_number);
  assign record_format = surface.format;
  assign record_color = surface.color;

  // every way the window can move, each with its runs worked out ahead of the choice
  logic [15:0] entry_window;
  logic [15:0] superblock_window;
  logic [15:0] one_window;
  logic [15:0] one_live;
  logic [15:0] next_window;
  logic [15:0] next_live;
  logic [15:0] now_window;
  logic [15:0] now_live;
  logic [15:0] now_beat_window;
  logic [15:0] now_beat_live;
  run_t        entry_run;
  run_t        superblock_run;
  run_t        one_run;
  run_t        next_run;
  run_t        now_run;
  run_t        now_beat_run;

  assign entry_window = tile_clear[16*first_superblock +: 16];
  assign superblock_window = clear[16*next_superblock +: 16];
  assign one_window = window >> 1;
  assign one_live = live >> 1;
  assign next_window = window >> run.next_plus_one;
  assign next_live = live >> run.next_plus_one;
  assign now_window = window >> run.now;
  assign now_live = live >> run.now;
  assign now_beat_window = window >> run.now_plus_one;
  assign now_beat_live = live >> run.now_plus_one;

  assign entry_run = run_of(entry_window, 16'hffff, synth_wide);
  assign superblock_run = run_of(superblock_window, 16'hffff, wide);
  assign one_run = run_of(one_window, one_live, wide);
  assign next_run = run_of(next_window, next_live, wide);
  assign now_run = run_of(now_window, now_live, wide);
  assign now_beat_run = run_of(now_beat_window, now_beat_live, wide);

  // walk
  always_ff @(posedge clk)
    if (!reset_n)
      active <= 1'b0;
    else if (entry)
      active <= !entry_cleared;
    else if (chunk_send && tile_done)
      active <= 1'b0;

  // the ways the walk can move exclude each other, so the next state is an AND-OR rather than a priority chain.
  // After the last chunk of a tile with no tile entering, the walk state is don't care.
  logic select_entry;
  logic select_superblock;
  logic select_now_beat;
  logic select_now;
  logic select_next;
  logic select_one;
  logic select_hold;

  assign select_entry = entry && !entry_cleared;
  assign select_superblock = chunk_send && superblock_done && todo != 4'd0;
  assign select_now_beat = take_cleared && attach_beat && beat_eop && !superblock_done;
  assign select_now = take_cleared && !(attach_beat && beat_eop) && !superblock_done;
  assign select_next = take_beat && beat_with_run && !superblock_done;
  assign select_one = take_beat && beat_eop && !beat_with_run && !superblock_done;
  assign select_hold = !select_entry && !take_cleared && !(take_beat && beat_eop);

  function automatic logic [15:0] pick16(input logic select, input logic [15:0] value);
    return select ? value : 16'd0;
  endfunction

  function automatic logic [3:0] pick4(input logic select, input logic [3:0] value);
    return select ? value : 4'd0;
  endfunction

  function automatic run_t pick_run(input logic select, input run_t value);
    return select ? value : '0;
  endfunction

  always_ff @(posedge clk) begin
    window <= pick16(select_entry, entry_window)
            | pick16(select_superblock, superblock_window)
            | pick16(select_now_beat, now_beat_window)
            | pick16(select_now, now_window)
            | pick16(select_next, next_window)
            | pick16(select_one, one_window)
            | pick16(select_hold, window);
    live <= pick16(select_entry || select_superblock, 16'hffff)
          | pick16(select_now_beat, now_beat_live)
          | pick16(select_now, now_live)
          | pick16(select_next, next_live)
          | pick16(select_one, one_live)
          | pick16(select_hold, live);
    position <= pick4(select_now_beat, position + run.now_plus_one)
              | pick4(select_now, position + run.now)
              | pick4(select_next, position + run.next_plus_one)
              | pick4(select_one, position + 4'd1)
              | pick4(select_hold, position);
    run <= pick_run(select_entry, entry_run)
         | pick_run(select_superblock, superblock_run)
         | pick_run(select_now_beat, now_beat_run)
         | pick_run(select_now, now_run)
         | pick_run(select_next, next_run)
         | pick_run(select_one, one_run)
         | pick_run(select_hold, run);
  end

  always_ff @(posedge clk)
    if (select_entry) begin
      clear <= tile_clear;
      todo <= ~tile_superblock_cleared & ~(4'd1 << first_superblock);
      superblock <= first_superblock;
      pattern <= synth_pattern;
      wide <= synth_wide;
    end else if (select_superblock) begin
      todo <= todo & ~(4'd1 << next_superblock);
      superblock <= next_superblock;
    end

  // configuration update between tiles
  always_ff @(posedge clk)
    if (!reset_n)
      config_update_accept <= 1'b0;
    else
      config_update_accept <= config_update_request && !config_update_accept && (!active || halted);

  // protocol errors, sticky until reset
  logic error_now;

  assign error_now = tile_port_error || beat_port_error || sub_error;
  assign halt = halted || error_now;

  always_ff @(posedge clk)
    if (!reset_n) begin
      halted <= 1'b0;
      front_idle <= 1'b1;
    end else begin
      halted <= halt;
      front_idle <= tile_queue_empty && payload_queue_empty && !active && packer_idle;
    end

  // no reset, so an error detected as rst_n falls is still reported
  always_ff @(posedge clk)
    event_protocol <= error_now && !halted;

endmodule
