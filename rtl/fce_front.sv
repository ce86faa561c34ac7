module fce_front
  import fce_pkg::*;
(
    input  logic          clk,
    input  logic          reset_n,

    // tile buffer
    input  logic          tb_valid,
    output logic          tb_ready,
    input  logic [63:0]   tb_desc,
    input  logic [63:0]   tb_clear,

    // compressor
    input  logic          cmp_valid,
    output logic          cmp_ready,
    input  logic [255:0]  cmp_data,
    input  logic [5:0]    cmp_bytes,
    input  logic [5:0]    cmp_sub,
    input  logic [1:0]    cmp_plane,
    input  logic          cmp_eop,

    // superblock queue
    output logic          sb_valid,
    input  logic          sb_ready,
    output superblock_t   sb,

    // packing ring read
    input  logic          ring_read,
    input  logic [7:0]    ring_read_index,
    output logic [255:0]  ring_read_data,

    // configuration
    input  config_t       active_config,
    input  logic          config_update_request,
    output logic          config_update_accept,
    input  logic          configured,

    // status
    output logic          halted,
    output logic          event_protocol,
    output logic          front_idle
);

  // queues
  logic        halt;
  logic        tile_port_error;
  logic        tile_valid;
  logic [1:0]  tile_surface;
  logic [23:0] tile_number;
  logic [63:0] tile_clear;
  logic [3:0]  tile_superblock_cleared;
  logic        tile_take;
  logic        tile_queue_empty;

  fce_tile_queue tile_queue (
      .clk                     (clk),
      .reset_n                 (reset_n),
      .tb_valid                (tb_valid),
      .tb_ready                (tb_ready),
      .tb_desc                 (tb_desc),
      .tb_clear                (tb_clear),
      .configured              (configured),
      .halt                    (halt),
      .port_error              (tile_port_error),
      .tile_valid              (tile_valid),
      .tile_surface            (tile_surface),
      .tile_number             (tile_number),
      .tile_clear              (tile_clear),
      .tile_superblock_cleared (tile_superblock_cleared),
      .tile_take               (tile_take),
      .empty                   (tile_queue_empty)
  );

  logic         beat_port_error;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic [5:0]   beat_sub;
  logic         beat_eop;
  logic         beat_take;
  logic         payload_queue_empty;

  fce_payload_queue payload_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .cmp_valid  (cmp_valid),
      .cmp_ready  (cmp_ready),
      .cmp_data   (cmp_data),
      .cmp_bytes  (cmp_bytes),
      .cmp_sub    (cmp_sub),
      .cmp_plane  (cmp_plane),
      .cmp_eop    (cmp_eop),
      .configured (configured),
      .halt       (halt),
      .port_error (beat_port_error),
      .beat_valid (beat_valid),
      .beat_data  (beat_data),
      .beat_bytes (beat_bytes),
      .beat_sub   (beat_sub),
      .beat_eop   (beat_eop),
      .beat_take  (beat_take),
      .empty      (payload_queue_empty)
  );

  // sequencer
  logic [1:0]            synth_format;
  logic [63:0]           synth_color;
  logic [63:0]           synth_pattern;
  logic                  synth_wide;
  logic                  chunk_send;
  logic                  chunk_beat;
  logic [255:0]          chunk_beat_data;
  logic [5:0]            chunk_beat_bytes;
  logic                  chunk_last;
  logic                  chunk_run_first;
  logic [5:0]            chunk_lead_bytes;
  logic                  chunk_trail;
  logic [5:0]            chunk_trail_bytes;
  logic [63:0]           chunk_pattern;
  logic                  record_push;
  logic                  record_tile_cleared;
  logic [1:0]            record_surface;
  logic [3:0]            record_superblock_cleared;
  logic [63:0]           record_clear;
  logic [LINE_WIDTH-1:0] record_header_line;
  logic [1:0]            record_format;
  logic [63:0]           record_color;
  logic                  packer_freeze;
  logic                  packer_pending_low;
  logic                  packer_padding;
  logic                  packer_tile_room;
  logic                  packer_idle;

  fce_tile_seq tile_seq (
      .clk                       (clk),
      .reset_n                   (reset_n),
      .active_config             (active_config),
      .config_update_request     (config_update_request),
      .config_update_accept      (config_update_accept),
      .tile_valid                (tile_valid),
      .tile_surface              (tile_surface),
      .tile_number               (tile_number),
      .tile_clear                (tile_clear),
      .tile_superblock_cleared   (tile_superblock_cleared),
      .tile_take                 (tile_take),
      .tile_queue_empty          (tile_queue_empty),
      .beat_valid                (beat_valid),
      .beat_data                 (beat_data),
      .beat_bytes                (beat_bytes),
      .beat_sub                  (beat_sub),
      .beat_eop                  (beat_eop),
      .beat_take                 (beat_take),
      .payload_queue_empty       (payload_queue_empty),
      .synth_format              (synth_format),
      .synth_color               (synth_color),
      .synth_pattern             (synth_pattern),
      .synth_wide                (synth_wide),
      .chunk_send               (chunk_send),
      .chunk_beat                (chunk_beat),
      .chunk_beat_data           (chunk_beat_data),
      .chunk_beat_bytes          (chunk_beat_bytes),
      .chunk_last                (chunk_last),
      .chunk_run_first           (chunk_run_first),
      .chunk_lead_bytes          (chunk_lead_bytes),
      .chunk_trail               (chunk_trail),
      .chunk_trail_bytes         (chunk_trail_bytes),
      .chunk_pattern             (chunk_pattern),
      .record_push               (record_push),
      .record_tile_cleared       (record_tile_cleared),
      .record_surface            (record_surface),
      .record_superblock_cleared (record_superblock_cleared),
      .record_clear              (record_clear),
      .record_header_line        (record_header_line),
      .record_format             (record_format),
      .record_color              (record_color),
      .packer_freeze             (packer_freeze),
      .packer_pending_low        (packer_pending_low),
      .packer_padding            (packer_padding),
      .packer_tile_room          (packer_tile_room),
      .packer_idle               (packer_idle),
      .tile_port_error           (tile_port_error),
      .beat_port_error           (beat_port_error),
      .halt                      (halt),
      .halted                    (halted),
      .event_protocol            (event_protocol),
      .front_idle                (front_idle)
  );

  // constant payloads and headers
  logic [1:0]  header_format;
  logic [63:0] header_color;
  logic [15:0] header_cleared_mask;
  logic        header_all_cleared;
  logic [5:0]  header_lines;
  header_t     header;

  fce_synth synth (
      .payload_format      (synth_format),
      .payload_color       (synth_color),
      .payload_pattern     (synth_pattern),
      .payload_wide        (synth_wide),
      .header_format       (header_format),
      .header_color        (header_color),
      .header_cleared_mask (header_cleared_mask),
      .header_all_cleared  (header_all_cleared),
      .header_lines        (header_lines),
      .header              (header)
  );

  // packer and packing ring
  fce_packer packer (
      .clk                       (clk),
      .reset_n                   (reset_n),
      .chunk_send               (chunk_send),
      .chunk_beat                (chunk_beat),
      .chunk_beat_data           (chunk_beat_data),
      .chunk_beat_bytes          (chunk_beat_bytes),
      .chunk_last                (chunk_last),
      .chunk_run_first           (chunk_run_first),
      .chunk_lead_bytes          (chunk_lead_bytes),
      .chunk_trail               (chunk_trail),
      .chunk_trail_bytes         (chunk_trail_bytes),
      .chunk_pattern             (chunk_pattern),
      .record_push               (record_push),
      .record_tile_cleared       (record_tile_cleared),
      .record_surface            (record_surface),
      .record_superblock_cleared (record_superblock_cleared),
      .record_clear              (record_clear),
      .record_header_line        (record_header_line),
      .record_format             (record_format),
      .record_color              (record_color),
      .freeze                    (packer_freeze),
      .pending_low               (packer_pending_low),
      .padding                   (packer_padding),
      .tile_room                 (packer_tile_room),
      .idle                      (packer_idle),
      .header_format             (header_format),
      .header_color              (header_color),
      .header_cleared_mask       (header_cleared_mask),
      .header_all_cleared        (header_all_cleared),
      .header_lines              (header_lines),
      .header                    (header),
      .sb_valid                  (sb_valid),
      .sb_ready                  (sb_ready),
      .sb                        (sb),
      .ring_read                 (ring_read),
      .ring_read_index           (ring_read_index),
      .ring_read_data            (ring_read_data)
  );

endmodule
