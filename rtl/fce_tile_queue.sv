module fce_tile_queue
  import fce_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,

    // tile buffer port
    input  logic        tb_valid,
    output logic        tb_ready,
    input  logic [63:0] tb_desc,
    input  logic [63:0] tb_clear,

    // state that holds the port off
    input  logic        configured,
    input  logic        halt,
    output logic        port_error,

    // oldest tile, to the sequencer
    output logic        tile_valid,
    output logic [1:0]  tile_surface,
    output logic [23:0] tile_number,
    output logic [63:0] tile_clear,
    output logic [3:0]  tile_superblock_cleared,
    input  logic        tile_take,
    output logic        empty
);

  // Port register, loaded in every cycle so that it stays on the ungated
  // clock. The queue writes its tile one cycle later and keeps room for it.
  logic        port_valid;
  logic        port_bad;
  logic [63:0] port_clear;
  logic [1:0]  port_surface;
  logic [23:0] port_tile;

  always_ff @(posedge clk)
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= tb_valid && tb_ready;

  always_ff @(posedge clk) begin
    port_bad <= tb_desc[DESC_SAMPLES_LSB +: 2] != 2'd0
             || tb_desc[7:4] != 4'd0
             || tb_desc[63:DESC_TILE_LSB+DESC_TILE_WIDTH] != '0;
    port_clear <= tb_clear;
    port_surface <= tb_desc[DESC_SURFACE_LSB +: 2];
    port_tile <= tb_desc[DESC_TILE_LSB +: DESC_TILE_WIDTH];
  end

  // descriptor checks
  logic       queue_write;
  logic [3:0] superblock_cleared;

  // an offending descriptor is queued like any other, because the sequencer halts on the next edge, long before
  // the descriptor can reach it
  assign queue_write = port_valid;
  assign port_error = port_valid && port_bad;

  for (genvar s = 0; s < 4; s++) begin : g_superblock
    assign superblock_cleared[s] = &port_clear[16*s +: 16];
  end

  // memory pointers
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic [6:0] stored_next;
  logic       read_allowed;
  logic       read_start;

  // the ready and the read start come from flops alone, which costs one entry and keeps the sequencer off both
  assign read_start = stored != 7'd0 && read_allowed;
  assign stored_next = stored + 7'(queue_write) - 7'(read_start);

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      tb_ready <= 1'b0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 6'd1;
      if (read_start)
        read_pointer <= read_pointer + 6'd1;
      stored <= stored_next;
      tb_ready <= configured && !halt && stored + 7'(port_valid) + 7'(tb_ready) < 7'd64;
    end

  // flags in one file, descriptor fields in the other
  logic [63:0] clear_read;
  logic [63:0] fields_read;

  fce_rf_64x64 clear_memory (
      .clk           (clk),
      .write_enable  (queue_write),
      .write_address (write_pointer),
      .write_data    (port_clear),
      .read_enable   (read_start),
      .read_address  (read_pointer),
      .read_data     (clear_read)
  );

  fce_rf_64x64 field_memory (
      .clk           (clk),
      .write_enable  (queue_write),
      .write_address (write_pointer),
      .write_data    ({34'd0, superblock_cleared, port_tile, port_surface}),
      .read_enable   (read_start),
      .read_address  (read_pointer),
      .read_data     (fields_read)
  );

  // oldest entry
  logic [93:0] head_data;
  logic        head_valid;
  logic        head_holding;

  fce_queue_head #(
      .WIDTH          (94),
      .BUFFER_ENTRIES (3),
      .START_ON_TAKE  (1'b0)
  ) head (
      .clk          (clk),
      .reset_n      (reset_n),
      .read_start   (read_start),
      .read_data    ({clear_read, fields_read[29:0]}),
      .read_allowed (read_allowed),
      .head_valid   (head_valid),
      .head_data    (head_data),
      .head_take    (tile_take),
      .holding      (head_holding)
  );

  assign tile_valid = head_valid;
  assign {tile_clear, tile_superblock_cleared, tile_number, tile_surface} = head_data;
  assign empty = stored == 7'd0 && !head_holding && !port_valid;

  // the spare bits of the field memory are written as zero and never used
  logic unused_fields;

  assign unused_fields = ^fields_read[63:30];

endmodule
