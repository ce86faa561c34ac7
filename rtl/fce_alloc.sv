module fce_alloc
  import fce_pkg::*;
#(
    parameter int PENDING_ENTRIES = 26
) (
    input  logic                   clk,
    input  logic                   reset_n,

    // superblock queue from the packer
    input  logic                   sb_valid,
    output logic                   sb_ready,
    // the ring is read strictly in order, so ring_start and the placeholder payload_line go unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  superblock_t            sb,
    /* verilator lint_on UNUSEDSIGNAL */

    // configuration
    input  logic [LINE_WIDTH-1:0]  pool_base,
    input  logic [LINE_WIDTH-1:0]  pool_size,
    input  logic [LINE_WIDTH-1:0]  release_line,
    input  logic                   head_load,
    input  logic [LINE_WIDTH-1:0]  head_value,
    // header lines come with the superblock, and header_base is read only for the bypass queue's entries
    input  surface_t [3:0]         surface,

    // status
    output logic                   pool_stall,
    output logic                   event_pool_empty,
    output logic                   event_axi_error,
    output logic                   event_unknown_id,
    output logic                   back_idle,
    output logic [LINE_WIDTH-1:0]  head_line,

    // header cache
    output logic [3:0]             header_write_banks,
    output logic [7:0]             header_write_slot,
    output logic [127:0]           header_write_data,
    input  logic [3:0]             header_write_ready,
    output logic                   header_line_read,
    output logic [7:0]             header_line_slot,
    input  logic                   header_line_ready,
    input  logic [LINE_WIDTH-1:0]  header_line_data,

    // write launch to the axi unit
    output logic                   aw_load,
    output logic [5:0]             aw_id,
    output logic [LINE_WIDTH-1:0]  aw_line,
    input  logic                   aw_ready,
    output logic                   job_push,
    output logic                   job_header,
    output logic                   job_bypass,
    output logic [7:0]             job_slot,
    input  logic                   job_ready,
    input  logic                   write_idle,

    // responses from the axi unit
    input  logic                   response_valid,
    input  logic [5:0]             response_id,
    input  logic                   response_error,

    // header data for the write data channel
    input  logic                   data_read,
    input  logic [7:0]             data_read_slot,
    output logic [135:0]           data_payload_lines,
    output logic [93:0]            bypass_fields,
    input  logic                   bypass_pop
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int QUEUE_DEPTH = 8;
  localparam int RUN_DEPTH = 8;
  localparam int HEADER_DEPTH = 6;
  // Fully cleared tiles go ahead of header lines that wait for responses, so their entries wait only for HS and
  // W. With the allocation queue and the held runs, 20 entries carry W through the 75 or so cycles that the packer
  // takes to fill a 64-beat superblock behind a run of them.
  localparam int BYPASS_DEPTH = 20;
  localparam int BYPASS_BITS = $clog2(BYPASS_DEPTH);
  // one entry for each slot between send and alloc, which the pending writes bound to about N while the fabric
  // answers in order
  localparam int WAITING_DEPTH = PENDING_ENTRIES + 8;
  localparam int WAITING_BITS = $clog2(WAITING_DEPTH);
  // a bypass entry keeps the header line's low bits, as wide as the tile number
  localparam int BYPASS_OFFSET_WIDTH = 24;

  typedef logic [LINE_WIDTH-1:0] line_t;
  typedef logic [8:0] slot_pointer_t;
  typedef logic [LINE_WIDTH:0] distance_t;

  // pool bounds and release pointer
  line_t pool_base_q;
  line_t pool_size_q;
  distance_t pool_end_q;
  line_t release_q;

  // upper bits of the base plus one, so that adding a run length is a 6-bit add and a select
  logic [LINE_WIDTH-7:0] base_upper_plus_one;

  always_ff @(posedge clk) begin
    pool_base_q <= pool_base;
    pool_size_q <= pool_size;
    // one bit wider than a line, because a pool may end at the top of the address space
    pool_end_q <= {1'b0, pool_base} + {1'b0, pool_size};
    release_q <= release_line;
    base_upper_plus_one <= pool_base_q[LINE_WIDTH-1:6] + 1'b1;
  end

  // each upper bit flips where every bit below it is 1 (plus one) or 0 (less one), each found by an AND of its own,
  // so that no carry chain sets the depth of the head and drain loops
  function automatic logic [LINE_WIDTH-6:0] upper_step(input logic [LINE_WIDTH-6:0] upper, input logic down);
    logic [LINE_WIDTH-6:0] result;
    for (int position = 0; position <= LINE_WIDTH - 6; position++) begin
      logic [LINE_WIDTH-6:0] below;
      below = (LINE_WIDTH-5)'((64'd1 << position) - 64'd1);
      result[position] = upper[position] ^ &((down ? ~upper : upper) | ~below);
    end
    return result;
  endfunction

  function automatic line_t add_lines(input line_t value, input logic [LINE_WIDTH-7:0] upper_plus_one,
                                      input logic [5:0] lines);
    logic [6:0] lower;
    lower = {1'b0, value[5:0]} + {1'b0, lines};
    return {lower[6] ? upper_plus_one : value[LINE_WIDTH-1:6], lower[5:0]};
  endfunction

  // pending-write table
  logic [ENTRIES-1:0] busy;
  line_t              entry_line [ENTRIES];
  logic [7:0]         entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_header;
  logic [ENTRIES-1:0] entry_bypass;

  // slot ring
  slot_pointer_t alloc_pointer;
  slot_pointer_t retire_pointer;
  slot_pointer_t send_pointer;
  slot_pointer_t sent_pointer;
  slot_pointer_t peek_pointer;
  logic [255:0]  slot_done;
  slot_pointer_t tile_pointer;
  logic          slot_free;

  // allocation queue
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_grant;
  logic [3:0]  queue_count;
  logic        queue_cleared [QUEUE_DEPTH];
  logic [1:0]  queue_surface [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  queue_index [QUEUE_DEPTH];
  logic [5:0]  queue_lines [QUEUE_DEPTH];
  line_t       queue_header_line [QUEUE_DEPTH];
  logic [93:0] queue_fields [QUEUE_DEPTH];
  logic        queue_carry [QUEUE_DEPTH];
  logic        queue_push;
  logic        grant;
  logic        replay;

  assign queue_push = sb_valid && sb_ready;
  assign queue_count = queue_write - queue_grant;

  always_ff @(posedge clk)
    if (!reset_n)
      sb_ready <= 1'b0;
    else
      sb_ready <= (queue_count + {3'd0, queue_push} - {3'd0, grant}) < 4'(QUEUE_DEPTH);

  // The carry out of the low bits of header_base + tile is line < base there, formed as the entry is pushed.
  // Written as ~line + base, it is a two-input sum that maps to the fast adder.
  logic [BYPASS_OFFSET_WIDTH:0] push_carry_sum;

  assign push_carry_sum = {1'b0, ~sb.header_line[BYPASS_OFFSET_WIDTH-1:0]}
      + {1'b0, surface[sb.surface].header_base[BYPASS_OFFSET_WIDTH-1:0]};

  always_ff @(posedge clk)
    if (queue_push) begin
      queue_carry[queue_write[2:0]] <= push_carry_sum[BYPASS_OFFSET_WIDTH];
      queue_cleared[queue_write[2:0]] <= sb.tile_cleared;
      queue_surface[queue_write[2:0]] <= sb.surface;
      queue_last[queue_write[2:0]] <= sb.last;
      queue_index[queue_write[2:0]] <= sb.index;
      queue_lines[queue_write[2:0]] <= sb.lines;
      queue_header_line[queue_write[2:0]] <= sb.header_line;
      queue_fields[queue_write[2:0]] <= sb.header[127:34];
    end

  // place inputs, formed from the entry so that the head loop stays one add, one short compare and a select
  typedef struct packed {
    logic [2:0] pointer;
    logic [5:0] lines;
    logic [4:0] lines_less_one;
    logic       whole_pool;
    line_t      base_plus_lines;
    line_t      base_plus_last;
  } place_t;

  function automatic place_t prepare(input logic [2:0] pointer, input logic [5:0] lines);
    place_t result;
    result.pointer = pointer;
    result.lines = lines;
    result.lines_less_one = 5'(lines - 6'd1);
    result.whole_pool = {28'd0, lines} == pool_size_q;
    result.base_plus_lines = add_lines(pool_base_q, base_upper_plus_one, lines);
    result.base_plus_last = add_lines(pool_base_q, base_upper_plus_one, lines - 6'd1);
    return result;
  endfunction

  place_t place_next;

  assign place_next = prepare(queue_read[2:0], queue_lines[queue_read[2:0]]);

  // run path stage registers
  logic       place_valid;
  place_t     place;
  line_t      head;
  distance_t  distance;
  line_t      drain_pointer;

  logic       compare_valid;
  logic [2:0] compare_pointer;
  logic       compare_run;
  line_t      compare_start;
  line_t      compare_last;
  line_t      compare_before;
  line_t      compare_next;
  // the consumed length of a wrapping run takes its upper bits' step here, off the head loop
  logic [LINE_WIDTH-7:0] compare_consumed_upper;
  logic       compare_consumed_carry;
  logic [5:0] compare_consumed_low;
  line_t      compare_consumed;
  logic [LINE_WIDTH:0] compare_release_direct;
  logic [LINE_WIDTH:0] compare_drain_direct;

  logic               reduce_valid;
  logic [2:0]         reduce_pointer;
  logic               reduce_run;
  line_t              reduce_start;
  line_t              reduce_before;
  line_t              reduce_next;
  line_t              reduce_consumed;
  logic [ENTRIES-1:0] reduce_match;
  line_t              reduce_room_release;
  line_t              reduce_room_drain;

  logic       grant_valid;
  line_t      grant_header_line;
  logic [1:0] grant_surface;
  logic [93:0] grant_fields;
  place_t     grant_place;
  logic       grant_cleared;
  logic       grant_last;
  logic [1:0] grant_index;
  logic [5:0] grant_lines;
  logic       grant_run;
  line_t      grant_start;
  line_t      grant_before;
  distance_t  grant_before_distance;
  line_t      grant_next;
  logic       grant_fits_release;
  logic       grant_pool_ok;
  logic       grant_header_carry;

  // PL place
  // distance is pool_end - head with a sign bit, so that head's tests against pool_end - lines are a zero test of
  // its upper bits and a 6-bit compare. It moves with head while PL places and is formed from head in any other
  // cycle, which keeps it right because the bounds change only while the allocator is idle.
  logic      place_run;
  logic      place_near_end;
  logic      place_wrap;
  logic      place_exact;
  line_t     place_start;
  line_t     place_next_head;
  distance_t place_next_distance;
  logic [6:0] place_consumed_low;
  line_t     place_last;
  distance_t head_distance;
  distance_t load_distance;
  distance_t replay_distance;
  logic [LINE_WIDTH-7:0] head_upper_plus_one;
  logic [LINE_WIDTH-6:0] distance_upper_less_one;
  logic [6:0]            distance_lower;

  assign head_upper_plus_one = (LINE_WIDTH-6)'(upper_step({1'b0, head[LINE_WIDTH-1:6]}, 1'b0));
  assign distance_upper_less_one = upper_step(distance[LINE_WIDTH:6], 1'b1);
  assign distance_lower = {1'b0, distance[5:0]} - {1'b0, place.lines};

  always_comb begin
    place_run = place.lines != 6'd0;
    place_near_end = distance[LINE_WIDTH:6] == '0;
    place_wrap = place_run && (distance[LINE_WIDTH] || (place_near_end && distance[5:0] < place.lines));
    place_exact = place_run && place_near_end && distance[5:0] == place.lines;
    place_start = place_wrap ? pool_base_q : head;
    if (!place_run) begin
      place_next_head = head;
      place_next_distance = distance;
    end else if (place_wrap) begin
      place_next_head = place.whole_pool ? pool_base_q : place.base_plus_lines;
      place_next_distance = place.whole_pool ? {1'b0, pool_size_q} : {1'b0, pool_size_q} - {29'd0, place.lines};
    end else if (place_exact) begin
      place_next_head = pool_base_q;
      place_next_distance = {1'b0, pool_size_q};
    end else begin
      place_next_head = add_lines(head, head_upper_plus_one, place.lines);
      place_next_distance = {distance_lower[6] ? distance_upper_less_one : distance[LINE_WIDTH:6], distance_lower[5:0]};
    end
    if (!place_run)
      place_consumed_low = '0;
    else if (place_wrap)
      place_consumed_low = {1'b0, distance[5:0]} + {1'b0, place.lines};
    else
      place_consumed_low = {1'b0, place.lines};
    place_last = place_wrap ? place.base_plus_last
                            : add_lines(head, head_upper_plus_one, {1'b0, place.lines_less_one});
  end

  // both differences are formed before the load's select, which arrives late from the sequencer, and the replay's
  // at GR
  assign head_distance = pool_end_q - {1'b0, head};
  assign load_distance = pool_end_q - {1'b0, head_value};
  assign replay_distance = grant_before_distance;

  always_ff @(posedge clk)
    if (!reset_n) begin
      place_valid <= 1'b0;
      queue_read <= '0;
    end else if (replay) begin
      place_valid <= 1'b1;
      queue_read <= queue_grant + 1'b1;
    end else if (queue_read != queue_write) begin
      place_valid <= 1'b1;
      queue_read <= queue_read + 1'b1;
    end else begin
      place_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (replay)
      place <= grant_place;
    else
      place <= place_next;

  always_ff @(posedge clk)
    if (head_load)
      head <= head_value;
    else if (replay)
      head <= grant_before;
    else if (place_valid)
      head <= place_next_head;

  always_ff @(posedge clk)
    if (head_load)
      distance <= load_distance;
    else if (replay)
      distance <= replay_distance;
    else if (place_valid)
      distance <= place_next_distance;
    else
      distance <= head_distance;

  always_ff @(posedge clk)
    if (!reset_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= place_valid && !replay;

  // wide sums, each a unit of its own in synthesis
  logic [LINE_WIDTH:0] release_direct_sum;
  logic [LINE_WIDTH:0] drain_direct_sum;
  logic [LINE_WIDTH:0] before_distance_sum;
  line_t               room_release_wrapped;
  line_t               room_drain_wrapped;

  // x + ~y is x - y - 1 as one adder; written as two subtractions it is a three-input sum, with a carry-save
  // stage ahead of the carry tree
  fce_sum #(
      .WIDTH(LINE_WIDTH + 1)
  ) release_direct_adder (
      .a    ({1'b0, release_q}),
      .b    ({1'b1, ~head}),
      .carry(1'b0),
      .sum  (release_direct_sum)
  );

  fce_sum #(
      .WIDTH(LINE_WIDTH + 1)
  ) drain_direct_adder (
      .a    ({1'b0, drain_pointer}),
      .b    ({1'b1, ~head}),
      .carry(1'b0),
      .sum  (drain_direct_sum)
  );

  fce_sum #(
      .WIDTH(LINE_WIDTH + 1)
  ) before_distance_adder (
      .a    (pool_end_q),
      .b    (~{1'b0, reduce_before}),
      .carry(1'b1),
      .sum  (before_distance_sum)
  );

  fce_sum #(
      .WIDTH(LINE_WIDTH)
  ) room_release_adder (
      .a    (compare_release_direct[LINE_WIDTH-1:0]),
      .b    (pool_size_q),
      .carry(1'b0),
      .sum  (room_release_wrapped)
  );

  fce_sum #(
      .WIDTH(LINE_WIDTH)
  ) room_drain_adder (
      .a    (compare_drain_direct[LINE_WIDTH-1:0]),
      .b    (pool_size_q),
      .carry(1'b0),
      .sum  (room_drain_wrapped)
  );

  always_ff @(posedge clk) begin
    compare_pointer <= place.pointer;
    compare_run <= place_run;
    compare_start <= place_start;
    compare_last <= place_last;
    compare_before <= head;
    compare_next <= place_next_head;
    compare_consumed_upper <= place_wrap ? distance[LINE_WIDTH-1:6] : '0;
    compare_consumed_carry <= place_wrap && place_consumed_low[6];
    compare_consumed_low <= place_consumed_low[5:0];
    compare_release_direct <= release_direct_sum;
    compare_drain_direct <= drain_direct_sum;
  end

  // CM compare; the room before release and drain was started in PL from values at most a cycle older, which only
  // moves both limits back
  logic [ENTRIES-1:0] compare_match;
  logic               compare_one_block;
  line_t              compare_room_release;
  line_t              compare_room_drain;

  // a run spans at most two aligned blocks of 32 lines, so each entry needs two block compares
  assign compare_one_block = compare_start[LINE_WIDTH-1:5] == compare_last[LINE_WIDTH-1:5];

  always_comb
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic in_first;
      logic in_second;
      in_first = entry_line[entry][LINE_WIDTH-1:5] == compare_start[LINE_WIDTH-1:5]
          && entry_line[entry][4:0] >= compare_start[4:0]
          && (!compare_one_block || entry_line[entry][4:0] <= compare_last[4:0]);
      in_second = !compare_one_block
          && entry_line[entry][LINE_WIDTH-1:5] == compare_last[LINE_WIDTH-1:5]
          && entry_line[entry][4:0] <= compare_last[4:0];
      compare_match[entry] = busy[entry] && compare_run && (in_first || in_second);
    end

  assign compare_consumed = {compare_consumed_carry
                                 ? (LINE_WIDTH-6)'(upper_step({1'b0, compare_consumed_upper}, 1'b0))
                                 : compare_consumed_upper,
                             compare_consumed_low};
  assign compare_room_release = compare_release_direct[LINE_WIDTH]
      ? room_release_wrapped : compare_release_direct[LINE_WIDTH-1:0];
  assign compare_room_drain = compare_drain_direct[LINE_WIDTH]
      ? room_drain_wrapped : compare_drain_direct[LINE_WIDTH-1:0];

  always_ff @(posedge clk)
    if (!reset_n)
      reduce_valid <= 1'b0;
    else
      reduce_valid <= compare_valid && !replay;

  always_ff @(posedge clk) begin
    reduce_pointer <= compare_pointer;
    reduce_run <= compare_run;
    reduce_start <= compare_start;
    reduce_before <= compare_before;
    reduce_next <= compare_next;
    reduce_consumed <= compare_consumed;
    reduce_match <= compare_match;
    reduce_room_release <= compare_room_release;
    reduce_room_drain <= compare_room_drain;
  end

  // RD reduce, dropping matches on entries freed since CM
  logic reduce_overlap;
  logic reduce_fits_release;
  logic reduce_fits_drain;

  assign reduce_overlap = |(reduce_match & busy);

  assign reduce_fits_release = reduce_consumed <= reduce_room_release;
  assign reduce_fits_drain = reduce_consumed <= reduce_room_drain;

  always_ff @(posedge clk)
    if (!reset_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= reduce_valid && !replay;

  // the replay copy of the place inputs is formed here, from a register, so that no adder waits on the grant
  always_ff @(posedge clk) begin
    // the entry's header line and fields are read here too, so that no
    // write data waits on a pointer and an eight-way select (run N's worst
    // setup paths ran from the grant pointer through that select)
    grant_header_line <= queue_header_line[reduce_pointer];
    grant_header_carry <= queue_carry[reduce_pointer];
    grant_fields <= queue_fields[reduce_pointer];
    grant_place <= prepare(reduce_pointer, queue_lines[reduce_pointer]);
    grant_cleared <= queue_cleared[reduce_pointer];
    grant_surface <= queue_surface[reduce_pointer];
    grant_last <= queue_last[reduce_pointer];
    grant_index <= queue_index[reduce_pointer];
    grant_lines <= queue_lines[reduce_pointer];
    grant_run <= reduce_run;
    grant_start <= reduce_start;
    grant_before <= reduce_before;
    grant_before_distance <= before_distance_sum;
    grant_next <= reduce_next;
    grant_fits_release <= reduce_fits_release;
    grant_pool_ok <= !reduce_run || (!reduce_overlap && reduce_fits_release && reduce_fits_drain);
  end

  // GR grant, decided on registers only because its fan-out is wide
  logic        grant_bypass;
  logic        grant_needs_slot;
  logic [3:0]  grant_banks;
  logic        grant_slot_ok;
  logic        grant_write_ok;
  logic        grant_queue_ok;
  logic [7:0]  grant_slot;
  slot_pointer_t grant_tile;
  logic [3:0]  run_count;
  logic        run_space;
  logic [BYPASS_BITS:0] bypass_count;
  logic        bypass_space;
  typedef logic [BYPASS_BITS:0] bypass_pointer_t;
  logic [3:0]  owner_ready;

  // a fully cleared tile never takes a slot, and its header waits in the bypass queue
  assign grant_bypass = grant_cleared;
  assign grant_needs_slot = !grant_cleared && grant_index == 2'd0;
  assign grant_banks = grant_cleared ? 4'b0000 : 4'b0001 << grant_index;

  assign grant_slot_ok = !grant_needs_slot || slot_free;
  assign grant_write_ok = &(~grant_banks | (header_write_ready & owner_ready));
  assign grant_queue_ok = grant_bypass ? bypass_space : run_space;
  assign grant = grant_valid && grant_pool_ok && grant_slot_ok && grant_write_ok && grant_queue_ok;
  assign replay = grant_valid && !grant;
  assign grant_tile = grant_needs_slot ? alloc_pointer : tile_pointer;
  assign grant_slot = grant_tile[7:0];

  always_ff @(posedge clk)
    if (!reset_n) begin
      queue_write <= '0;
      queue_grant <= '0;
    end else begin
      queue_write <= queue_write + {3'd0, queue_push};
      queue_grant <= queue_grant + {3'd0, grant};
    end

  always_ff @(posedge clk)
    if (grant && grant_needs_slot)
      tile_pointer <= alloc_pointer;

  // pool stall and committed pool pointer
  logic stall_reason;

  assign stall_reason = replay && ((grant_run && !grant_fits_release) || (grant_needs_slot && !slot_free));

  always_ff @(posedge clk)
    if (!reset_n) begin
      pool_stall <= 1'b0;
    end else begin
      if (grant)
        pool_stall <= 1'b0;
      else if (stall_reason)
        pool_stall <= 1'b1;
    end

  // event flops have no reset, so a condition standing as rst_n falls is still reported
  always_ff @(posedge clk)
    event_pool_empty <= stall_reason && !pool_stall;

  always_ff @(posedge clk)
    if (!reset_n)
      head_line <= '0;
    else if (head_load)
      head_line <= head_value;
    else if (grant && grant_run)
      head_line <= grant_next;

  // header cache writes
  assign header_write_banks = grant ? grant_banks : 4'b0000;
  assign header_write_slot = grant_slot;
  assign header_write_data = {grant_fields, grant_header_line};

  // owner records, one waiting write per bank, reads for the write data channel first
  logic [3:0] owner_pending;
  logic [7:0] owner_slot [4];
  line_t      owner_data [4];
  logic       owner_read_done;

  assign owner_ready = ~owner_pending | {4{~data_read}};

  always_ff @(posedge clk)
    if (!reset_n)
      owner_pending <= '0;
    else
      for (int bank = 0; bank < 4; bank++)
        if (header_write_banks[bank])
          owner_pending[bank] <= 1'b1;
        else if (!data_read)
          owner_pending[bank] <= 1'b0;

  // A bank's write register loads in every cycle in which it holds no write that waits, and a grant counts only
  // through owner_pending, so its clock gate waits on registers and not on the grant.
  always_ff @(posedge clk)
    for (int bank = 0; bank < 4; bank++)
      if (!owner_pending[bank] || !data_read) begin
        owner_slot[bank] <= grant_slot;
        owner_data[bank] <= grant_run ? grant_start : '0;
      end

  always_ff @(posedge clk)
    if (!reset_n)
      owner_read_done <= 1'b0;
    else
      owner_read_done <= data_read;

  for (genvar macro = 0; macro < 4; macro++) begin : owners
    line_t read_data;
    line_t landed;

    fce_ram_256x34 ram (
        .clk          (clk),
        .enable       (data_read || owner_pending[macro]),
        .write_enable (owner_pending[macro] && !data_read),
        .address      (data_read ? data_read_slot : owner_slot[macro]),
        .write_data   (owner_data[macro]),
        .read_data    (read_data)
    );

    always_ff @(posedge clk)
      if (owner_read_done)
        landed <= read_data;

    assign data_payload_lines[macro*LINE_WIDTH +: LINE_WIDTH] = landed;
  end

  // granted runs waiting for the drain
  logic [3:0]    run_write;
  logic [3:0]    run_read;
  line_t         run_start [RUN_DEPTH];
  line_t         run_next [RUN_DEPTH];
  logic [5:0]    run_lines [RUN_DEPTH];
  slot_pointer_t run_tile [RUN_DEPTH];
  logic          run_push;
  logic          run_pop;
  logic          run_available;

  assign run_push = grant && grant_run;
  assign run_count = run_write - run_read;
  assign run_available = run_count != 4'd0;

  always_ff @(posedge clk)
    if (!reset_n) begin
      run_write <= '0;
      run_read <= '0;
      run_space <= 1'b1;
    end else begin
      run_write <= run_write + {3'd0, run_push};
      run_read <= run_read + {3'd0, run_pop};
      run_space <= run_count + {3'd0, run_push} - {3'd0, run_pop} < 4'(RUN_DEPTH);
    end

  // the free entry is written in every cycle and counted only on a push, so that no entry's clock gate waits on the grant
  always_ff @(posedge clk)
    if (run_space) begin
      run_start[run_write[2:0]] <= grant_start;
      run_next[run_write[2:0]] <= grant_next;
      run_lines[run_write[2:0]] <= grant_lines;
      run_tile[run_write[2:0]] <= grant_tile;
    end

  // drain: payload lines of granted runs in order, up to two requests ahead of write launch
  logic          drain_busy;
  line_t         drain_line;
  logic [5:0]    drain_left;
  slot_pointer_t drain_tile;
  line_t         drain_next;
  logic          drain_emit;
  logic          drain_end;

  logic [1:0]    payload_write;
  logic [1:0]    payload_read;
  logic [1:0]    payload_count;
  logic          payload_valid;
  line_t         payload_line [2];
  slot_pointer_t payload_tile [2];
  logic          payload_end [2];
  line_t         payload_next [2];
  logic          payload_take;

  logic [LINE_WIDTH-7:0] drain_upper_plus_one;

  assign drain_upper_plus_one = (LINE_WIDTH-6)'(upper_step({1'b0, drain_line[LINE_WIDTH-1:6]}, 1'b0));
  assign payload_count = payload_write - payload_read;
  assign drain_emit = drain_busy && payload_count != 2'd2;
  assign drain_end = drain_emit && drain_left == 6'd1;
  assign run_pop = run_available && (!drain_busy || drain_end);

  always_ff @(posedge clk)
    if (!reset_n)
      drain_busy <= 1'b0;
    else if (run_pop)
      drain_busy <= 1'b1;
    else if (drain_end)
      drain_busy <= 1'b0;

  always_ff @(posedge clk)
    if (run_pop) begin
      drain_line <= run_start[run_read[2:0]];
      drain_left <= run_lines[run_read[2:0]];
      drain_tile <= run_tile[run_read[2:0]];
      drain_next <= run_next[run_read[2:0]];
    end else if (drain_emit) begin
      drain_line <= add_lines(drain_line, drain_upper_plus_one, 6'd1);
      drain_left <= drain_left - 1'b1;
    end

  always_ff @(posedge clk)
    if (!reset_n) begin
      payload_write <= '0;
      payload_read <= '0;
      payload_valid <= 1'b0;
    end else begin
      payload_write <= payload_write + {1'b0, drain_emit};
      payload_read <= payload_read + {1'b0, payload_take};
      payload_valid <= payload_count + {1'b0, drain_emit} - {1'b0, payload_take} != 2'd0;
    end

  always_ff @(posedge clk)
    if (drain_emit) begin
      payload_line[payload_write[0]] <= drain_line;
      payload_tile[payload_write[0]] <= drain_tile;
      payload_end[payload_write[0]] <= drain_left == 6'd1;
      payload_next[payload_write[0]] <= drain_next;
    end

  always_ff @(posedge clk)
    if (head_load)
      drain_pointer <= head_value;
    else if (payload_take && payload_end[payload_read[0]])
      drain_pointer <= payload_next[payload_read[0]];

  // a tile is sent once it is wholly granted and none of its payload lines waits before write launch
  slot_pointer_t granted_pointer;

  always_ff @(posedge clk)
    if (!reset_n) begin
      granted_pointer <= '0;
      sent_pointer <= '0;
    end else begin
      if (grant && !grant_bypass && grant_last)
        granted_pointer <= granted_pointer + 1'b1;
      if (payload_count != 2'd0)
        sent_pointer <= payload_tile[payload_read[0]];
      else if (drain_busy)
        sent_pointer <= drain_tile;
      else if (run_available)
        sent_pointer <= run_tile[run_read[2:0]];
      else
        sent_pointer <= granted_pointer;
    end

  // Bypass queue for fully cleared tiles. Each entry keeps the slot ring position that the next slot tile will
  // take, so that HS knows which slot tiles are older. Format and color are not stored: they are read from the
  // applied descriptor of the entry's surface as the head register loads. A descriptor in use changes only while
  // STATUS.IDLE is 1, and a tile accepted after the commit enters the sequencer after the change, so every entry
  // finds the descriptor that it entered with.
  typedef logic [66:0] cleared_fields_t;

  // A pointer is an entry index and a lap bit, so that the depth need not be a power of two.
  function automatic bypass_pointer_t bypass_next(bypass_pointer_t pointer);
    if (pointer[BYPASS_BITS-1:0] == BYPASS_BITS'(BYPASS_DEPTH - 1))
      return {~pointer[BYPASS_BITS], BYPASS_BITS'(0)};
    return pointer + 1'b1;
  endfunction

  // each pointer but write has its successor in a register beside it, which keeps the wrap off the array selects
  bypass_pointer_t bypass_write;
  bypass_pointer_t bypass_peek;
  bypass_pointer_t bypass_peek_plus_one;
  bypass_pointer_t bypass_send;
  bypass_pointer_t bypass_send_plus_one;
  bypass_pointer_t bypass_read;
  logic [1:0]      bypass_queue_surface [BYPASS_DEPTH];
  logic            bypass_queue_uniform [BYPASS_DEPTH];
  logic [BYPASS_OFFSET_WIDTH-1:0] bypass_queue_low [BYPASS_DEPTH];
  logic            bypass_queue_carry [BYPASS_DEPTH];
  slot_pointer_t   bypass_queue_order [BYPASS_DEPTH];
  logic            bypass_push;

  // The line is header_base + tile, so its upper bits are the base's, plus the carry out of the low bits. The
  // header base of a surface in use changes only while STATUS.IDLE is 1, when the queue is empty, so an entry
  // finds at HS the base that its line was made from (see the format and color above).
  assign bypass_push = grant && grant_bypass;

  // The head entry's fields stand in a register of their own, so that the
  // write channel's header data waits on no read pointer and no select (run
  // N's worst setup path ran from bypass_read through the select to the AXI
  // write data). The register holds the entry at bypass_read: a pop loads the
  // next entry, or the pushed one when the pushed entry becomes the head.
  cleared_fields_t      bypass_head_fields;
  bypass_pointer_t      bypass_read_plus_one;
  logic                 bypass_head_load;
  logic                 bypass_head_pushed;
  logic [1:0]           bypass_head_surface;
  logic                 bypass_head_uniform;


  // lines_minus_one 0, all_cleared 1, cleared_mask all ones, reserved 0
  assign bypass_fields = {bypass_head_fields[66:3], 5'd0, bypass_head_fields[2:0], 16'hFFFF, 1'b1, 5'd0};

  // head register source
  assign bypass_head_pushed = bypass_pop ? bypass_write == bypass_read_plus_one : bypass_write == bypass_read;
  assign bypass_head_load = bypass_pop || (bypass_push && bypass_write == bypass_read);
  assign bypass_head_surface = bypass_push && bypass_head_pushed
      ? grant_surface : bypass_queue_surface[bypass_read_plus_one[BYPASS_BITS-1:0]];
  assign bypass_head_uniform = bypass_push && bypass_head_pushed
      ? grant_fields[24] : bypass_queue_uniform[bypass_read_plus_one[BYPASS_BITS-1:0]];

  always_ff @(posedge clk)
    if (bypass_head_load)
      bypass_head_fields <= {surface[bypass_head_surface].color, bypass_head_uniform,
                             surface[bypass_head_surface].format};

  // the free entry is written in every cycle and counted only on a push, as in the run queue
  always_ff @(posedge clk)
    if (bypass_space) begin
      bypass_queue_surface[bypass_write[BYPASS_BITS-1:0]] <= grant_surface;
      bypass_queue_uniform[bypass_write[BYPASS_BITS-1:0]] <= grant_fields[24];
      bypass_queue_low[bypass_write[BYPASS_BITS-1:0]] <= grant_header_line[BYPASS_OFFSET_WIDTH-1:0];
      bypass_queue_carry[bypass_write[BYPASS_BITS-1:0]] <= grant_header_carry;
      bypass_queue_order[bypass_write[BYPASS_BITS-1:0]] <= alloc_pointer;
    end

  // Waiting-line table, one entry for each slot from send to alloc in ring order, with the slot tile's surface
  // and the low bits of its header line, as many as a bypass entry keeps. Every header line of a surface is its
  // base plus a tile number below 2^24, so two lines of one surface are equal exactly where these bits are, and a
  // bypass entry hits only an entry of its own line. A slot granted while the table is full is left out. The table
  // then takes no slot until it is empty, takes the slots from waiting_from on, and is whole again once send
  // reaches waiting_from.
  typedef logic [WAITING_BITS:0] waiting_pointer_t;

  waiting_pointer_t        waiting_write;
  waiting_pointer_t        waiting_read;
  logic [WAITING_BITS:0]   waiting_count;
  logic [WAITING_DEPTH-1:0] waiting_valid;
  logic [BYPASS_OFFSET_WIDTH+1:0] waiting_key [WAITING_DEPTH];
  logic                    waiting_push;
  logic                    waiting_pop;
  logic                    waiting_space;
  logic                    waiting_skipping;
  slot_pointer_t           waiting_from;
  logic                    waiting_reached;
  logic                    waiting_whole;

  // header path stage registers
  logic       select_valid;
  logic       select_bypass;
  logic       select_ahead;
  logic [1:0] select_surface;
  logic [7:0] select_slot;
  line_t      select_line;

  logic       check_valid;
  logic       check_bypass;
  logic       check_ahead;
  logic [1:0] check_surface;
  logic [7:0] check_slot;
  line_t      check_bypass_line;

  logic               reduce_header_valid;
  logic               reduce_header_bypass;
  logic [7:0]         reduce_header_slot;
  line_t              reduce_header_line;
  logic [ENTRIES-1:0] reduce_header_match;
  logic               reduce_header_older;
  logic               reduce_header_waiting;

  logic       decide_valid;
  logic       decide_bypass;
  logic [7:0] decide_slot;
  line_t      decide_line;
  logic       decide_hit;
  logic       decide_waiting;

  // header requests waiting for write launch
  logic [2:0]              request_write;
  logic [2:0]              request_read;
  logic [2:0]              request_count;
  logic [HEADER_DEPTH-1:0] request_held;
  line_t                   request_line [HEADER_DEPTH];
  logic [7:0]              request_slot [HEADER_DEPTH];
  logic                    request_bypass [HEADER_DEPTH];
  logic                    request_push;
  logic                    request_pop;
  logic                    header_waiting;
  logic                    header_take;

  assign request_pop = header_take;

  // HS select
  slot_pointer_t bypass_peek_order;
  logic       select_from_bypass;
  logic       select_from_slot;
  logic       header_credit;
  logic       select_take;
  logic       header_flush;
  logic [2:0] header_in_flight;

  assign header_in_flight = {2'd0, select_valid} + {2'd0, check_valid} + {2'd0, reduce_header_valid}
      + {2'd0, decide_valid} + request_count;
  assign header_credit = header_in_flight < 3'(HEADER_DEPTH);

  // A bypass entry goes in tile order once HS has taken every slot tile ahead of it, or ahead of the slot at peek
  // while that slot cannot go, because its payload is not all sent or still has a write pending. An entry taken
  // ahead is compared at HC with every slot between send and alloc, so that no two header lines to one line
  // change order. The lookup does not wait for the choice, which keeps the compares off the header cache's
  // inputs, and a lookup that HS then passes over only reads a bank that nothing else wanted.
  logic       bypass_in_order;
  logic       bypass_ahead;
  logic       ahead_blocked;
  logic       peek_unsent;
  logic       peek_waits;
  slot_pointer_t peek_waits_slot;
  logic       peek_known;

  assign peek_unsent = peek_pointer == sent_pointer;
  assign peek_known = peek_waits_slot == peek_pointer;
  assign bypass_in_order = bypass_peek_order == peek_pointer;
  assign bypass_ahead = !ahead_blocked && waiting_whole && (peek_unsent || (peek_known && peek_waits));
  assign select_from_bypass = bypass_peek != bypass_write && (bypass_in_order || bypass_ahead);
  assign select_from_slot = !select_from_bypass && !peek_unsent && peek_known && !peek_waits;
  assign select_take = !header_flush && header_credit
      && (select_from_bypass || (select_from_slot && header_line_ready));
  assign header_line_read = !header_flush && header_credit && peek_pointer != sent_pointer;
  assign header_line_slot = peek_pointer[7:0];

  always_ff @(posedge clk)
    if (!reset_n) begin
      peek_pointer <= '0;
      bypass_peek <= '0;
      bypass_peek_plus_one <= bypass_pointer_t'(1);
    end else if (header_flush) begin
      peek_pointer <= send_pointer;
      bypass_peek <= bypass_send;
      bypass_peek_plus_one <= bypass_send_plus_one;
    end else if (select_take) begin
      if (select_from_bypass) begin
        bypass_peek <= bypass_peek_plus_one;
        bypass_peek_plus_one <= bypass_next(bypass_peek_plus_one);
      end else begin
        peek_pointer <= peek_pointer + 1'b1;
      end
    end

  // The ring position of the entry at bypass_peek stands in a register of its own, loaded as the pointer moves, so
  // that HS compares two registers. A pointer that moves onto the entry being pushed takes the pushed position.

  always_ff @(posedge clk)
    if (header_flush)
      bypass_peek_order <= bypass_push && bypass_write == bypass_send
          ? alloc_pointer : bypass_queue_order[bypass_send[BYPASS_BITS-1:0]];
    else if (select_take && select_from_bypass)
      bypass_peek_order <= bypass_push && bypass_write == bypass_peek_plus_one
          ? alloc_pointer : bypass_queue_order[bypass_peek_plus_one[BYPASS_BITS-1:0]];
    else if (bypass_push && bypass_write == bypass_peek)
      bypass_peek_order <= alloc_pointer;

  // stage valids; the HS line read lands during HL
  always_ff @(posedge clk)
    if (!reset_n) begin
      select_valid <= 1'b0;
      check_valid <= 1'b0;
      reduce_header_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      select_valid <= select_take;
      check_valid <= select_valid && !header_flush;
      reduce_header_valid <= check_valid && !header_flush;
      decide_valid <= reduce_header_valid && !header_flush;
    end

  // payload writes still pending for the slot at peek, one cycle late, with the peek that they were found for
  logic [ENTRIES-1:0] peek_payload;

  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      peek_payload[entry] = busy[entry] && !entry_header[entry] && entry_slot[entry] == peek_pointer[7:0];

  always_ff @(posedge clk) begin
    peek_waits <= |peek_payload;
    peek_waits_slot <= peek_pointer;
  end

  always_ff @(posedge clk) begin
    select_bypass <= select_from_bypass;
    select_ahead <= select_from_bypass && !bypass_in_order;
    select_surface <= bypass_queue_surface[bypass_peek[BYPASS_BITS-1:0]];
    select_slot <= peek_pointer[7:0];
    select_line <= {surface[bypass_queue_surface[bypass_peek[BYPASS_BITS-1:0]]].header_base[LINE_WIDTH-1:BYPASS_OFFSET_WIDTH]
                        + (LINE_WIDTH-BYPASS_OFFSET_WIDTH)'(bypass_queue_carry[bypass_peek[BYPASS_BITS-1:0]]),
                    bypass_queue_low[bypass_peek[BYPASS_BITS-1:0]]};
    check_bypass <= select_bypass;
    check_ahead <= select_ahead;
    check_surface <= select_surface;
    check_slot <= select_slot;
    check_bypass_line <= select_line;
  end

  // HC compare
  line_t              check_line;
  logic [ENTRIES-1:0] check_match;
  logic               check_older;

  function automatic logic older_header(input line_t line);
    logic hit;
    hit = decide_valid && decide_line == line;
    for (int request = 0; request < HEADER_DEPTH; request++)
      if (request_held[request] && request_line[request] == line)
        hit = 1'b1;
    return hit;
  endfunction

  assign check_line = check_bypass ? check_bypass_line : header_line_data;
  assign check_older = older_header(check_line);

  logic check_waiting;

  always_comb begin
    check_waiting = 1'b0;
    for (int entry = 0; entry < WAITING_DEPTH; entry++)
      if (waiting_valid[entry] && waiting_key[entry] == {check_surface, check_bypass_line[BYPASS_OFFSET_WIDTH-1:0]})
        check_waiting = 1'b1;
  end

  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      check_match[entry] = busy[entry]
          && (entry_line[entry] == check_line
              || (!check_bypass && !entry_header[entry] && entry_slot[entry] == check_slot));

  always_ff @(posedge clk) begin
    reduce_header_bypass <= check_bypass;
    reduce_header_slot <= check_slot;
    reduce_header_line <= check_line;
    reduce_header_match <= check_match;
    reduce_header_older <= check_older;
    reduce_header_waiting <= check_ahead && check_waiting;
  end

  // HR reduce
  always_ff @(posedge clk) begin
    decide_bypass <= reduce_header_bypass;
    decide_slot <= reduce_header_slot;
    decide_line <= reduce_header_line;
    decide_hit <= |(reduce_header_match & busy) || reduce_header_older || older_header(reduce_header_line)
        || reduce_header_waiting;
    decide_waiting <= reduce_header_waiting;
  end

  // HD decide
  assign request_push = decide_valid && !decide_hit;
  assign header_flush = decide_valid && decide_hit;

  // six entries, so the pointers wrap by hand
  logic [2:0] request_count_next;

  assign request_count_next = request_count + {2'd0, request_push} - {2'd0, request_pop};

  always_ff @(posedge clk)
    if (!reset_n) begin
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
      request_held <= '0;
      header_waiting <= 1'b0;
      bypass_send <= '0;
      bypass_send_plus_one <= bypass_pointer_t'(1);
    end else begin
      if (request_push)
        request_write <= request_write == 3'(HEADER_DEPTH - 1) ? 3'd0 : request_write + 3'd1;
      if (request_pop)
        request_read <= request_read == 3'(HEADER_DEPTH - 1) ? 3'd0 : request_read + 3'd1;
      request_count <= request_count_next;
      for (int request = 0; request < HEADER_DEPTH; request++)
        if (request_push && request_write == 3'(request))
          request_held[request] <= 1'b1;
        else if (request_pop && request_read == 3'(request))
          request_held[request] <= 1'b0;
      header_waiting <= request_count_next != 3'd0;
      if (request_push && decide_bypass) begin
        bypass_send <= bypass_send_plus_one;
        bypass_send_plus_one <= bypass_next(bypass_send_plus_one);
      end
    end

  always_ff @(posedge clk)
    if (request_push) begin
      request_line[request_write] <= decide_line;
      request_slot[request_write] <= decide_slot;
      request_bypass[request_write] <= decide_bypass;
    end

  // ahead selection stops after a same-line hit until a bypass entry leaves, by then in tile order if still needed
  always_ff @(posedge clk)
    if (!reset_n)
      ahead_blocked <= 1'b0;
    else if (header_flush && decide_waiting)
      ahead_blocked <= 1'b1;
    else if (request_push && decide_bypass)
      ahead_blocked <= 1'b0;

  // waiting-line table, pushed by the slot grant and popped as send moves
  function automatic waiting_pointer_t waiting_next(waiting_pointer_t pointer);
    if (pointer[WAITING_BITS-1:0] == WAITING_BITS'(WAITING_DEPTH - 1))
      return {~pointer[WAITING_BITS], WAITING_BITS'(0)};
    return pointer + 1'b1;
  endfunction

  // waiting_space is 1 while the table has room and is not skipping, and waiting_reached once send has reached
  // waiting_from
  logic                  waiting_resume;
  logic                  waiting_skipping_next;
  logic [WAITING_BITS:0] waiting_count_next;

  assign waiting_push = grant && grant_needs_slot && waiting_space;
  assign waiting_pop = request_push && !decide_bypass && waiting_count != '0
      && (waiting_reached || send_pointer == waiting_from);
  assign waiting_whole = !waiting_skipping && (waiting_reached || send_pointer == waiting_from);
  assign waiting_resume = waiting_skipping && waiting_count == '0;
  assign waiting_skipping_next = (waiting_skipping || (grant && grant_needs_slot && !waiting_space))
      && !waiting_resume;
  assign waiting_count_next = waiting_count + (WAITING_BITS+1)'(waiting_push) - (WAITING_BITS+1)'(waiting_pop);

  always_ff @(posedge clk)
    if (!reset_n) begin
      waiting_skipping <= 1'b0;
      waiting_from <= '0;
      waiting_reached <= 1'b1;
    end else begin
      waiting_skipping <= waiting_skipping_next;
      if (waiting_resume) begin
        waiting_from <= alloc_next;
        waiting_reached <= send_next == alloc_next;
      end else if (send_pointer == waiting_from) begin
        waiting_reached <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (!reset_n) begin
      waiting_write <= '0;
      waiting_read <= '0;
      waiting_count <= '0;
      waiting_space <= 1'b1;
      waiting_valid <= '0;
    end else begin
      if (waiting_push)
        waiting_write <= waiting_next(waiting_write);
      if (waiting_pop)
        waiting_read <= waiting_next(waiting_read);
      waiting_count <= waiting_count_next;
      waiting_space <= waiting_count_next < (WAITING_BITS+1)'(WAITING_DEPTH) && !waiting_skipping_next;
      for (int entry = 0; entry < WAITING_DEPTH; entry++)
        if (waiting_push && waiting_write[WAITING_BITS-1:0] == WAITING_BITS'(entry))
          waiting_valid[entry] <= 1'b1;
        else if (waiting_pop && waiting_read[WAITING_BITS-1:0] == WAITING_BITS'(entry))
          waiting_valid[entry] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (waiting_space)
      waiting_key[waiting_write[WAITING_BITS-1:0]] <= {grant_surface, grant_header_line[BYPASS_OFFSET_WIDTH-1:0]};

  // WL write launch
  logic                       entry_available;
  logic [$clog2(ENTRIES)-1:0] free_entry;
  logic                       want;
  logic                       take;
  line_t                      take_line;
  logic [7:0]                 take_slot;
  logic                       take_bypass;

  always_comb begin
    entry_available = 1'b0;
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--)
      if (!busy[entry]) begin
        entry_available = 1'b1;
        free_entry = ($clog2(ENTRIES))'(entry);
      end
  end

  // Header lines go first. Payload that waits behind a run of fully cleared tiles stays in the packing buffers,
  // and carries W while the packer fills the next tile's first superblock after the run.
  logic header_first;

  assign header_first = header_waiting;
  assign want = (header_waiting || payload_valid) && entry_available && job_ready;
  assign take = want && aw_ready;
  assign header_take = take && header_first;
  assign payload_take = take && !header_first;
  assign take_line = header_first ? request_line[request_read] : payload_line[payload_read[0]];
  assign take_slot = header_first ? request_slot[request_read] : payload_tile[payload_read[0]][7:0];
  assign take_bypass = header_first && request_bypass[request_read];

  assign aw_load = take;
  assign aw_id = 6'(free_entry);
  assign aw_line = take_line;
  assign job_push = take;
  assign job_header = header_first;
  assign job_bypass = take_bypass;
  assign job_slot = take_slot;

  // responses: the entry is freed one edge after the B transfer, and a header line's slot is done one edge later
  logic                       response_known;
  logic [$clog2(ENTRIES)-1:0] response_entry;
  logic [63:0]                busy_by_id;

  assign busy_by_id = 64'(busy);

  assign response_entry = response_id[$clog2(ENTRIES)-1:0];
  assign response_known = response_valid && 32'(response_id) < ENTRIES && busy_by_id[response_id];

  always_ff @(posedge clk)
    if (!reset_n)
      busy <= '0;
    else
      for (int entry = 0; entry < ENTRIES; entry++)
        if (take && free_entry == ($clog2(ENTRIES))'(entry))
          busy[entry] <= 1'b1;
        else if (response_known && response_entry == ($clog2(ENTRIES))'(entry))
          busy[entry] <= 1'b0;

  // the free entry's fields are written without waiting for room in the AW slice, since busy alone makes them count
  always_ff @(posedge clk)
    if (want) begin
      entry_line[free_entry] <= take_line;
      entry_slot[free_entry] <= take_slot;
      entry_header[free_entry] <= header_first;
      entry_bypass[free_entry] <= take_bypass;
    end

  logic       slot_done_valid;
  logic [7:0] slot_done_slot;

  always_ff @(posedge clk)
    if (!reset_n) begin
      slot_done_valid <= 1'b0;
    end else begin
      slot_done_valid <= response_known && entry_header[response_entry] && !entry_bypass[response_entry];
    end

  always_ff @(posedge clk) begin
    event_axi_error <= response_known && response_error;
    event_unknown_id <= response_valid && !response_known;
  end

  always_ff @(posedge clk)
    slot_done_slot <= entry_slot[response_entry];

  // slot ring pointers, with the grant's two slot flags kept as registers
  slot_pointer_t alloc_next;
  slot_pointer_t retire_next;
  slot_pointer_t send_next;
  logic          retire_step;

  assign retire_step = retire_pointer != send_pointer && slot_done[retire_pointer[7:0]];
  assign alloc_next = alloc_pointer + {8'd0, grant && grant_needs_slot};
  assign retire_next = retire_pointer + {8'd0, retire_step};
  assign send_next = send_pointer + {8'd0, request_push && !decide_bypass};

  always_ff @(posedge clk)
    if (!reset_n) begin
      alloc_pointer <= '0;
      retire_pointer <= '0;
      send_pointer <= '0;
      slot_done <= '0;
      slot_free <= 1'b1;
    end else begin
      alloc_pointer <= alloc_next;
      retire_pointer <= retire_next;
      send_pointer <= send_next;
      if (retire_step)
        slot_done[retire_pointer[7:0]] <= 1'b0;
      if (slot_done_valid)
        slot_done[slot_done_slot] <= 1'b1;
      slot_free <= !(alloc_next[8] != retire_next[8] && alloc_next[7:0] == retire_next[7:0]);
    end

  // bypass entries leave once their header data has gone to the write channel
  always_ff @(posedge clk)
    if (!reset_n) begin
      bypass_write <= '0;
      bypass_read <= '0;
      bypass_read_plus_one <= bypass_pointer_t'(1);
      bypass_count <= '0;
      bypass_space <= 1'b1;
    end else begin
      if (bypass_push)
        bypass_write <= bypass_next(bypass_write);
      if (bypass_pop) begin
        bypass_read <= bypass_read_plus_one;
        bypass_read_plus_one <= bypass_next(bypass_read_plus_one);
      end
      bypass_count <= bypass_count + (BYPASS_BITS+1)'(bypass_push) - (BYPASS_BITS+1)'(bypass_pop);
      bypass_space <= bypass_count + (BYPASS_BITS+1)'(bypass_push) - (BYPASS_BITS+1)'(bypass_pop)
          < (BYPASS_BITS+1)'(BYPASS_DEPTH);
    end

  // Every slot's header line has its response once send has reached alloc with the request queue and the table
  // empty. retire is not used here, because it passes done slots one a cycle and, behind one late header response,
  // can trail the last response by up to 255 cycles.
  always_ff @(posedge clk)
    if (!reset_n)
      back_idle <= 1'b0;
    else
      back_idle <= queue_count == 4'd0 && !place_valid && !compare_valid && !reduce_valid && !grant_valid
          && !run_available && !drain_busy && payload_count == 2'd0 && busy == '0 && send_pointer == alloc_pointer
          && bypass_count == '0 && header_in_flight == 3'd0 && write_idle;

endmodule
