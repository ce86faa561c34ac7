module fce_payload_queue (
    input  logic         clk,
    input  logic         reset_n,

    // compressor port
    input  logic         cmp_valid,
    output logic         cmp_ready,
    input  logic [255:0] cmp_data,
    input  logic [5:0]   cmp_bytes,
    input  logic [5:0]   cmp_sub,
    input  logic [1:0]   cmp_plane,
    input  logic         cmp_eop,

    // state that holds the port off
    input  logic         configured,
    input  logic         halt,
    output logic         port_error,

    // oldest beat, to the sequencer
    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic [5:0]   beat_bytes,
    output logic [5:0]   beat_sub,
    output logic         beat_eop,
    input  logic         beat_take,
    output logic         empty
);

  localparam int SIDEBAND = 12;

  // beat checks, the fifth beat counted here so that the port stops on the next edge
  logic       transfer;
  logic       beat_bad;
  logic [2:0] payload_beats;

  // an offending beat is queued like any other, because the sequencer halts on the next edge, long before the
  // beat can reach it
  assign transfer = cmp_valid && cmp_ready;
  assign beat_bad = cmp_plane != 2'd0
                 || cmp_bytes == 6'd0
                 || cmp_bytes > 6'd32
                 || (!cmp_eop && cmp_bytes != 6'd32)
                 || payload_beats == 3'd4;
  assign port_error = transfer && beat_bad;

  always_ff @(posedge clk)
    if (!reset_n)
      payload_beats <= 3'd0;
    else if (transfer)
      payload_beats <= cmp_eop ? 3'd0 : payload_beats + 3'd1;

  // memory pointers
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic       read_allowed;
  logic       read_start;

  // the ready leaves out a read in the same cycle, which costs one entry and keeps the sequencer off its path
  assign read_start = stored != 8'd0 && read_allowed;
  assign stored_next = stored + 8'(transfer) - 8'(read_start);

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      cmp_ready <= 1'b0;
    end else begin
      if (transfer)
        write_pointer <= write_pointer + 7'd1;
      if (read_start)
        read_pointer <= read_pointer + 7'd1;
      stored <= stored_next;
      cmp_ready <= configured && !halt && stored + 8'(transfer) < 8'd128;
    end

  // data in four register files
  logic [255:0] data_read;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    fce_rf_128x64 memory (
        .clk           (clk),
        .write_enable  (transfer),
        .write_address (write_pointer),
        .write_data    (cmp_data[64*m +: 64]),
        .read_enable   (read_start),
        .read_address  (read_pointer),
        .read_data     (data_read[64*m +: 64])
    );
  end

  // sideband in flops, 32 bytes stored as 0
  logic [SIDEBAND-1:0] sideband [128];
  logic [SIDEBAND-1:0] sideband_read;

  always_ff @(posedge clk)
    if (transfer)
      sideband[write_pointer] <= {cmp_bytes[4:0], cmp_sub, cmp_eop};

  // read with the macro so that both reach the landing register together
  always_ff @(posedge clk)
    if (read_start)
      sideband_read <= sideband[read_pointer];

  // oldest entry
  logic [256+SIDEBAND-1:0] head_data;
  logic                    head_holding;
  logic [4:0]              head_bytes;

  fce_queue_head #(
      .WIDTH          (256 + SIDEBAND),
      .BUFFER_ENTRIES (2),
      .START_ON_TAKE  (1'b1)
  ) head (
      .clk          (clk),
      .reset_n      (reset_n),
      .read_start   (read_start),
      .read_data    ({data_read, sideband_read}),
      .read_allowed (read_allowed),
      .head_valid   (beat_valid),
      .head_data    (head_data),
      .head_take    (beat_take),
      .holding      (head_holding)
  );

  assign {beat_data, head_bytes, beat_sub, beat_eop} = head_data;
  assign beat_bytes = {head_bytes == 5'd0, head_bytes};
  assign empty = stored == 8'd0 && !head_holding;

endmodule
