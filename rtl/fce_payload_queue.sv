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

  // Port register, loaded in every cycle so that it stays on the ungated
  // clock. The queue writes its beat one cycle later and keeps room for it.
  logic         port_valid;
  logic         port_bad;
  logic [255:0] port_data;
  logic [4:0]   port_bytes;
  logic [5:0]   port_sub;
  logic         port_eop;

  always_ff @(posedge clk)
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= cmp_valid && cmp_ready;

  always_ff @(posedge clk) begin
    port_bad <= cmp_plane != 2'd0
             || cmp_bytes == 6'd0
             || cmp_bytes > 6'd32
             || (!cmp_eop && cmp_bytes != 6'd32);
    port_data <= cmp_data;
    port_bytes <= cmp_bytes[4:0];
    port_sub <= cmp_sub;
    port_eop <= cmp_eop;
  end

  // beat checks, the fifth beat counted here so that the port stops on the next edge
  logic       queue_write;
  logic [2:0] payload_beats;

  // an offending beat is queued like any other, because the sequencer halts on the next edge, long before the
  // beat can reach it
  assign queue_write = port_valid;
  assign port_error = port_valid && (port_bad || payload_beats == 3'd4);

  always_ff @(posedge clk)
    if (!reset_n)
      payload_beats <= 3'd0;
    else if (queue_write)
      payload_beats <= port_eop ? 3'd0 : payload_beats + 3'd1;

  // memory pointers
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic       read_allowed;
  logic       read_start;

  // the ready leaves out a read in the same cycle, which costs one entry and keeps the sequencer off its path
  assign read_start = stored != 8'd0 && read_allowed;
  assign stored_next = stored + 8'(queue_write) - 8'(read_start);

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      cmp_ready <= 1'b0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 7'd1;
      if (read_start)
        read_pointer <= read_pointer + 7'd1;
      stored <= stored_next;
      cmp_ready <= configured && !halt && stored + 8'(port_valid) + 8'(cmp_ready) < 8'd128;
    end

  // data in four register files
  logic [255:0] data_read;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    fce_rf_128x64 memory (
        .clk           (clk),
        .write_enable  (queue_write),
        .write_address (write_pointer),
        .write_data    (port_data[64*m +: 64]),
        .read_enable   (read_start),
        .read_address  (read_pointer),
        .read_data     (data_read[64*m +: 64])
    );
  end

  // sideband in flops, 32 bytes stored as 0
  logic [SIDEBAND-1:0] sideband [128];
  logic [SIDEBAND-1:0] sideband_read;

  always_ff @(posedge clk)
    if (queue_write)
      sideband[write_pointer] <= {port_bytes, port_sub, port_eop};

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
  assign empty = stored == 8'd0 && !head_holding && !port_valid;

endmodule
