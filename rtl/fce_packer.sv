module fce_packer
  import fce_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,

    // chunk from the sequencer
    input  logic                  chunk_send,
    input  logic                  chunk_beat,
    input  logic [255:0]          chunk_beat_data,
    input  logic [5:0]            chunk_beat_bytes,
    input  logic                  chunk_run_first,
    input  logic [5:0]            chunk_lead_bytes,
    input  logic                  chunk_trail,
    input  logic [5:0]            chunk_trail_bytes,
    input  logic                  chunk_last,
    input  logic [63:0]           chunk_pattern,

    // tile record from the sequencer
    input  logic                  record_push,
    input  logic                  record_tile_cleared,
    input  logic [1:0]            record_surface,
    input  logic [3:0]            record_superblock_cleared,
    input  logic [63:0]           record_clear,
    input  logic [LINE_WIDTH-1:0] record_header_line,
    input  logic [1:0]            record_format,
    input  logic [63:0]           record_color,

    // state to the sequencer
    output logic                  freeze,
    output logic                  pending_low,
    output logic                  padding,
    output logic                  tile_room,
    output logic                  idle,

    // header of the outgoing superblock
    output logic [1:0]            header_format,
    output logic [63:0]           header_color,
    output logic [15:0]           header_cleared_mask,
    output logic                  header_all_cleared,
    output logic [5:0]            header_lines,
    input  header_t               header,

    // superblock queue
    output logic                  sb_valid,
    input  logic                  sb_ready,
    output superblock_t           sb,

    // packing ring read
    input  logic                  ring_read,
    input  logic [7:0]            ring_read_index,
    output logic [255:0]          ring_read_data
);

  // Every superblock record belongs to a payload superblock of a tile that keeps its tile record until that
  // superblock is handed on, so at most four tiles of four superblocks hold records and they never fill up.
  localparam int TILE_RECORDS = 4;
  localparam int SUPERBLOCK_RECORDS = 4 * TILE_RECORDS;

  // cycles from a record's write to the write of its last beat, with the ring not full
  localparam int WRITE_CYCLES = 2;
  localparam int HOLD_CYCLES = 64 + WRITE_CYCLES;

  // handed-on beats that cover the path from sb_valid to the drain's first ring read
  localparam int DRAIN_AHEAD_BEATS = 16;

  // stream position of the next chunk, and whole beats waiting in the merge register when it lands
  logic [14:0] fill;
  logic [1:0]  pending_beats;
  logic [9:0]  superblock_start;
  logic        advance;

  assign advance = !freeze;

  // byte ranges on the 64-byte circle, a range that ends where it starts covers all 64 bytes
  function automatic logic [63:0] byte_range(input logic [5:0] start, input logic [5:0] stop);
    for (int q = 0; q < 64; q++)
      if (start < stop)
        byte_range[q] = 6'(q) >= start && 6'(q) < stop;
      else
        byte_range[q] = 6'(q) >= start || 6'(q) < stop;
  endfunction

  // every size a chunk can have is added to the position, and its bytes marked, before the sequencer's choice arrives
  logic [6:0]  lead_sum;
  logic [6:0]  lead_beat_sum;
  logic [6:0]  beat_sum;
  logic [6:0]  beat_trail_sum;
  logic [6:0]  pad_sum;
  logic [6:0]  chunk_sum;
  logic [63:0] chunk_range;
  logic        chunk_in_line;
  logic        pad_along;
  logic [6:0]  low_sum;
  logic [1:0]  carry;
  logic        move;
  logic [9:0]  fill_beat_next;
  logic [14:0] fill_next;
  logic [5:0]  lead_end;
  logic [5:0]  lead_beat_end;
  logic [5:0]  beat_end;
  logic [5:0]  beat_trail_end;
  logic [63:0] chunk_mask;
  logic        chunk_any;
  logic        close;

  assign lead_sum = 7'(fill[4:0]) + 7'(chunk_lead_bytes);
  assign lead_beat_sum = 7'(fill[4:0]) + 7'(chunk_lead_bytes) + 7'(chunk_beat_bytes);
  assign beat_sum = 7'(fill[4:0]) + 7'(chunk_beat_bytes);
  assign beat_trail_sum = 7'(fill[4:0]) + 7'(chunk_beat_bytes) + 7'(chunk_trail_bytes);
  assign pad_sum = fill[5] ? 7'd32 : 7'd64;

  assign lead_end = fill[5:0] + chunk_lead_bytes;
  assign lead_beat_end = fill[5:0] + chunk_lead_bytes + chunk_beat_bytes;
  assign beat_end = fill[5:0] + chunk_beat_bytes;
  assign beat_trail_end = fill[5:0] + chunk_beat_bytes + chunk_trail_bytes;

  // a chunk ends inside the line it starts in, and short of the line's end
  function automatic logic in_line(input logic upper_half, input logic [6:0] sum);
    return upper_half ? sum < 7'd32 : sum < 7'd64 && sum != 7'd0;
  endfunction

  always_comb
    if (chunk_send && chunk_run_first && chunk_beat) begin
      chunk_sum = lead_beat_sum;
      chunk_range = byte_range(fill[5:0], lead_beat_end);
      chunk_in_line = in_line(fill[5], lead_beat_sum);
    end else if (chunk_send && chunk_run_first) begin
      chunk_sum = lead_sum;
      chunk_range = byte_range(fill[5:0], lead_end);
      chunk_in_line = in_line(fill[5], lead_sum);
    end else if (chunk_send && chunk_trail) begin
      chunk_sum = beat_trail_sum;
      chunk_range = byte_range(fill[5:0], beat_trail_end);
      chunk_in_line = in_line(fill[5], beat_trail_sum);
    end else if (chunk_send) begin
      chunk_sum = beat_sum;
      chunk_range = byte_range(fill[5:0], beat_end);
      chunk_in_line = in_line(fill[5], beat_sum);
    end else begin
      chunk_sum = {2'd0, fill[4:0]};
      chunk_range = 64'd0;
      chunk_in_line = 1'b0;
    end

  // A last chunk that ends inside its line takes the zero padding along, which saves the padding cycle. Bytes past
  // the chunk are zero at the merge input. With two beats waiting and the lower half open, the padding would land
  // on the beat that stays, so it keeps a cycle of its own.
  assign pad_along = chunk_send && chunk_last && chunk_in_line && (fill[5] || pending_beats != 2'd2);

  always_comb
    if (padding || pad_along) begin
      low_sum = pad_sum;
      chunk_mask = byte_range(fill[5:0], 6'd0);
    end else begin
      low_sum = chunk_sum;
      chunk_mask = chunk_range;
    end

  assign chunk_any = padding || chunk_send;
  assign carry = low_sum[6:5];
  assign move = pending_beats != 2'd0 || carry != 2'd0;
  assign fill_beat_next = fill[14:5] + 10'(carry);
  assign fill_next = {fill_beat_next, low_sum[4:0]};
  assign close = advance && (padding || (chunk_send && chunk_last && fill_next[5:0] == 6'd0));

  // the record of a closed superblock is written a cycle later from the registered position, which keeps the late
  // close decision off the record registers
  logic closed;

  always_ff @(posedge clk)
    if (!reset_n)
      closed <= 1'b0;
    else
      closed <= close;

  // whole beats waiting in the merge register, and the sequencer's flag for a full chunk
  logic [1:0] pending_beats_next;

  assign pending_beats_next = pending_beats + carry - 2'(move);

  always_ff @(posedge clk)
    if (!reset_n) begin
      fill <= 15'd0;
      pending_beats <= 2'd0;
      pending_low <= 1'b1;
      padding <= 1'b0;
    end else if (advance) begin
      fill <= fill_next;
      pending_beats <= pending_beats_next;
      pending_low <= pending_beats_next == 2'd0 || (pending_beats_next == 2'd1 && low_sum[4:0] == 5'd0);
      padding <= !padding && chunk_send && chunk_last && fill_next[5:0] != 6'd0;
    end

  always_ff @(posedge clk)
    if (!reset_n)
      superblock_start <= 10'd0;
    else if (closed)
      superblock_start <= fill[14:5];

  // the run follows the beat, or leads when it opens the chunk
  logic [5:0]  beat_start;
  logic [2:0]  run_phase;
  logic [63:0] run_mask;

  assign beat_start = chunk_run_first ? lead_end : fill[5:0];
  assign run_phase = chunk_run_first ? fill[2:0] : beat_end[2:0];

  always_comb
    if (chunk_send && chunk_run_first)
      run_mask = byte_range(fill[5:0], lead_end);
    else if (chunk_send && chunk_trail)
      run_mask = byte_range(beat_end, beat_trail_end);
    else
      run_mask = 64'd0;

  // Beat rotator. The beat turns to its offset unmasked, and its byte mask turns beside it and clears the bytes
  // past the count behind the stage register, which keeps the count compare off the 256-bit data path.
  logic [511:0] beat_rotation [7];
  logic [63:0]  beat_mask_rotation [7];

  assign beat_rotation[0] = {256'd0, chunk_beat_data};

  for (genvar j = 0; j < 32; j++) begin : g_beat_bytes
    assign beat_mask_rotation[0][j] = j < chunk_beat_bytes;
  end

  assign beat_mask_rotation[0][63:32] = '0;

  for (genvar i = 0; i < 6; i++) begin : g_beat_stage
    localparam int SHIFT = 8 << i;
    assign beat_rotation[i+1] = beat_start[i]
        ? {beat_rotation[i][511-SHIFT:0], beat_rotation[i][511 -: SHIFT]}
        : beat_rotation[i];
    assign beat_mask_rotation[i+1] = beat_start[i]
        ? {beat_mask_rotation[i][63-(SHIFT/8):0], beat_mask_rotation[i][63 -: SHIFT/8]}
        : beat_mask_rotation[i];
  end

  // run rotator: the constant payload repeats every 8 bytes, so an 8-byte turn places it
  logic [63:0] run_rotation [4];

  assign run_rotation[0] = chunk_pattern;

  for (genvar i = 0; i < 3; i++) begin : g_run_stage
    localparam int SHIFT = 8 << i;
    assign run_rotation[i+1] = run_phase[i]
        ? {run_rotation[i][63-SHIFT:0], run_rotation[i][63 -: SHIFT]}
        : run_rotation[i];
  end

  // rotator registers
  logic [511:0] staged_beat;
  logic [63:0]  staged_beat_bytes;
  logic [63:0]  staged_pattern;
  logic [63:0]  staged_run_bytes;
  logic [63:0]  staged_chunk_bytes;
  logic         staged_chunk;
  logic [5:0]   staged_held;
  logic         staged_move;

  always_ff @(posedge clk)
    if (!reset_n) begin
      staged_chunk <= 1'b0;
      staged_move <= 1'b0;
    end else if (advance) begin
      staged_chunk <= chunk_any;
      staged_move <= move;
    end

  always_ff @(posedge clk)
    if (advance) begin
      staged_beat <= beat_rotation[6];
      staged_beat_bytes <= chunk_send && chunk_beat ? beat_mask_rotation[6] : 64'd0;
      staged_pattern <= run_rotation[3];
      staged_run_bytes <= run_mask;
      staged_chunk_bytes <= chunk_mask;
      staged_held <= pending_beats != 2'd0 ? 6'd32 : {1'b0, fill[4:0]};
    end

  // bytes of the staged chunk
  logic [511:0] incoming;

  for (genvar q = 0; q < 64; q++) begin : g_incoming
    assign incoming[8*q +: 8] = (staged_beat_bytes[q] ? staged_beat[8*q +: 8] : 8'd0) | (staged_run_bytes[q] ? staged_pattern[8*(q%8) +: 8] : 8'd0);
  end

  // merge register, one beat leaves per move
  logic [511:0] merge;
  logic         drain_slot;
  logic [255:0] merge_drain;
  logic [255:0] incoming_drain;
  logic [255:0] beat_out;
  logic         push;

  assign merge_drain = drain_slot ? merge[511:256] : merge[255:0];
  assign incoming_drain = drain_slot ? incoming[511:256] : incoming[255:0];

  for (genvar j = 0; j < 32; j++) begin : g_beat_out
    assign beat_out[8*j +: 8] = 6'(j) < staged_held ? merge_drain[8*j +: 8] : incoming_drain[8*j +: 8];
  end

  for (genvar q = 0; q < 64; q++) begin : g_merge
    always_ff @(posedge clk)
      if (advance && staged_chunk_bytes[q])
        merge[8*q +: 8] <= incoming[8*q +: 8];
  end

  assign push = advance && staged_move;

  always_ff @(posedge clk)
    if (!reset_n)
      drain_slot <= 1'b0;
    else if (push)
      drain_slot <= !drain_slot;

  // two beats ahead of the ring, so that a refused write stops the stages above one cycle later
  logic [255:0] write_beat [2];
  logic [1:0]   write_count;
  logic         write_first;
  logic         write_last;
  logic         write_go;
  logic [9:0]   written;
  logic [8:0]   occupancy;
  logic         ring_full;

  logic [1:0] write_count_next;

  assign write_count_next = write_count + 2'(push) - 2'(write_go);
  assign ring_full = occupancy == 9'(RING_BEATS);
  assign write_go = write_count != 2'd0
                 && !ring_full
                 && !(ring_read && ring_read_index[1:0] == written[1:0]);

  always_ff @(posedge clk)
    if (push)
      write_beat[write_last] <= beat_out;

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_count <= 2'd0;
      freeze <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      written <= 10'd0;
      occupancy <= 9'd0;
    end else begin
      write_count <= write_count_next;
      freeze <= write_count_next == 2'd2;
      if (push)
        write_last <= !write_last;
      if (write_go) begin
        write_first <= !write_first;
        written <= written + 10'd1;
      end
      occupancy <= occupancy + 9'(write_go) - 9'(ring_read);
    end

  // packing ring, beat b in macro b % 4 at row b / 4
  logic [255:0] ring_macro_data [4];
  logic [255:0] ring_landing;
  logic [1:0]   read_macro;

  for (genvar m = 0; m < 4; m++) begin : g_ring
    logic read_here;
    logic write_here;

    assign read_here = ring_read && ring_read_index[1:0] == 2'(m);
    assign write_here = write_go && written[1:0] == 2'(m);

    fce_ram_64x256 ring_memory (
        .clk          (clk),
        .enable       (read_here || write_here),
        .write_enable (write_here),
        .address      (read_here ? ring_read_index[7:2] : written[7:2]),
        .write_data   (write_beat[write_first]),
        .read_data    (ring_macro_data[m])
    );
  end

  // the read lands behind the macro select, so that the AXI master's data path starts at a register
  always_ff @(posedge clk) begin
    read_macro <= ring_read_index[1:0];
    ring_landing <= ring_macro_data[read_macro];
  end

  assign ring_read_data = ring_landing;

  // superblock records, pushed when the superblock closes on a line
  logic [9:0] superblock_first_beat [SUPERBLOCK_RECORDS];
  logic [9:0] superblock_end_beat [SUPERBLOCK_RECORDS];
  logic [6:0] superblock_hold [SUPERBLOCK_RECORDS];
  logic [4:0] superblock_count;
  logic [3:0] superblock_head;
  logic [3:0] superblock_tail;
  logic       superblock_pop;
  logic [6:0] superblock_beats;

  assign superblock_beats = 7'(fill[14:5] - superblock_start);

  always_ff @(posedge clk)
    if (closed) begin
      superblock_first_beat[superblock_tail] <= superblock_start;
      superblock_end_beat[superblock_tail] <= fill[14:5];
    end

  // A payload superblock is held until HOLD_CYCLES after its first beat entered the ring at one beat a cycle, so
  // that the drain starts with a lead that no superblock of 64 beats can outrun.
  always_ff @(posedge clk)
    for (int r = 0; r < SUPERBLOCK_RECORDS; r++)
      if (closed && superblock_tail == 4'(r))
        superblock_hold[r] <= 7'(HOLD_CYCLES) - superblock_beats;
      else if (superblock_hold[r] != 7'd0)
        superblock_hold[r] <= superblock_hold[r] - 7'd1;

  always_ff @(posedge clk)
    if (!reset_n) begin
      superblock_count <= 5'd0;
      superblock_head <= 4'd0;
      superblock_tail <= 4'd0;
    end else begin
      superblock_count <= superblock_count + 5'(closed) - 5'(superblock_pop);
      if (closed)
        superblock_tail <= superblock_tail + 4'd1;
      if (superblock_pop)
        superblock_head <= superblock_head + 4'd1;
    end

  // tile records
  logic                  tile_cleared [TILE_RECORDS];
  logic [1:0]            tile_surface [TILE_RECORDS];
  logic [3:0]            tile_superblock_cleared [TILE_RECORDS];
  logic [63:0]           tile_clear [TILE_RECORDS];
  logic [LINE_WIDTH-1:0] tile_header_line [TILE_RECORDS];
  logic [1:0]            tile_format [TILE_RECORDS];
  logic [63:0]           tile_color [TILE_RECORDS];
  logic [2:0]            tile_count;
  logic [1:0]            tile_head;
  logic [1:0]            tile_tail;
  logic                  tile_pop;

  assign tile_room = tile_count != 3'(TILE_RECORDS);

  // the free slot at the tail is written every cycle and counted only on a push, so the late entry decision
  // reaches only the pointers
  always_ff @(posedge clk)
    if (tile_room) begin
      tile_cleared[tile_tail] <= record_tile_cleared;
      tile_surface[tile_tail] <= record_surface;
      tile_superblock_cleared[tile_tail] <= record_superblock_cleared;
      tile_clear[tile_tail] <= record_clear;
      tile_header_line[tile_tail] <= record_header_line;
      tile_format[tile_tail] <= record_format;
      tile_color[tile_tail] <= record_color;
    end

  always_ff @(posedge clk)
    if (!reset_n) begin
      tile_count <= 3'd0;
      tile_head <= 2'd0;
      tile_tail <= 2'd0;
    end else begin
      tile_count <= tile_count + 3'(record_push) - 3'(tile_pop);
      if (record_push)
        tile_tail <= tile_tail + 2'd1;
      if (tile_pop)
        tile_head <= tile_head + 2'd1;
    end

  // superblock entries in tile and superblock order, a payload once all its beats are in the ring
  logic [1:0] out_index;
  logic [9:0] first_beat;
  logic [9:0] end_beat;
  logic       payload_written;
  logic       out_free;
  logic       emit_cleared_tile;
  logic       emit_cleared_superblock;
  logic       emit_payload;
  logic       emit;

  // The hold is waived while the drain still has handed-on beats to read. Holding every superblock ties each
  // release to the fill, so a single fill stall, such as a ring macro conflict, would become a W gap.
  // It is also waived while full tile records stop the sequencer, because the fill then gains no lead, and the
  // header lines of cleared tiles ahead of the superblock would otherwise leave W idle.
  logic [7:0] released_end;
  logic       drain_ahead;
  logic       hold_waived;

  assign drain_ahead = 8'(released_end - ring_read_index) >= 8'(DRAIN_AHEAD_BEATS);
  assign hold_waived = drain_ahead || !tile_room;

  always_ff @(posedge clk)
    if (!reset_n)
      released_end <= 8'd0;
    else if (superblock_pop)
      released_end <= end_beat[7:0];

  assign first_beat = superblock_first_beat[superblock_head];
  assign end_beat = superblock_end_beat[superblock_head];
  assign payload_written = superblock_count != 5'd0 && 10'(written - end_beat) < 10'd512;

  assign out_free = !sb_valid || sb_ready;
  assign emit_cleared_tile = tile_count != 3'd0 && tile_cleared[tile_head];
  assign emit_cleared_superblock = tile_count != 3'd0
                                && !tile_cleared[tile_head]
                                && tile_superblock_cleared[tile_head][out_index];
  assign emit_payload = tile_count != 3'd0
                     && !tile_cleared[tile_head]
                     && !tile_superblock_cleared[tile_head][out_index]
                     && payload_written
                     && (superblock_hold[superblock_head] == 7'd0 || hold_waived);
  assign emit = out_free && (emit_cleared_tile || emit_cleared_superblock || emit_payload);
  assign tile_pop = emit && (emit_cleared_tile || out_index == 2'd3);
  assign superblock_pop = emit && emit_payload;

  always_ff @(posedge clk)
    if (!reset_n)
      out_index <= 2'd0;
    else if (tile_pop)
      out_index <= 2'd0;
    else if (emit)
      out_index <= out_index + 2'd1;

  assign header_format = tile_format[tile_head];
  assign header_color = tile_color[tile_head];
  assign header_cleared_mask = tile_clear[tile_head][16*out_index +: 16];
  assign header_all_cleared = !emit_payload;
  assign header_lines = emit_payload ? 6'(10'(end_beat - first_beat) >> 1) : 6'd0;

  always_ff @(posedge clk)
    if (!reset_n)
      sb_valid <= 1'b0;
    else if (out_free)
      sb_valid <= emit;

  // the entry register loads whenever it is free, so that only sb_valid waits for the decision
  always_ff @(posedge clk)
    if (out_free) begin
      sb.tile_cleared <= emit_cleared_tile;
      sb.last <= emit_cleared_tile || out_index == 2'd3;
      sb.surface <= tile_surface[tile_head];
      sb.index <= emit_cleared_tile ? 2'd0 : out_index;
      sb.lines <= header_lines;
      sb.ring_start <= emit_payload ? first_beat[7:0] : 8'd0;
      sb.header_line <= tile_header_line[tile_head];
      sb.header <= header;
    end

  assign idle = !staged_chunk
             && !staged_move
             && pending_beats == 2'd0
             && fill[4:0] == 5'd0
             && !padding
             && !closed
             && write_count == 2'd0
             && superblock_count == 5'd0
             && tile_count == 3'd0
             && !sb_valid
             && occupancy == 9'd0;

endmodule
