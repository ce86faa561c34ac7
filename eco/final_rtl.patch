diff --git a/rtl/fce_alloc.sv b/rtl/fce_alloc.sv
index 13fb10f..d869672 100644
--- a/rtl/fce_alloc.sv
+++ b/rtl/fce_alloc.sv
@@ -79,8 +79,8 @@ module fce_alloc
   // answers in order
   localparam int WAITING_DEPTH = PENDING_ENTRIES + 8;
   localparam int WAITING_BITS = $clog2(WAITING_DEPTH);
-  // a bypass entry keeps the header line's low bits, as wide as the tile number
-  localparam int BYPASS_OFFSET_WIDTH = 24;
+  // a bypass entry keeps the header line's low bits, as wide as 4 * tile + plane
+  localparam int BYPASS_OFFSET_WIDTH = 26;
 
   typedef logic [LINE_WIDTH-1:0] line_t;
   typedef logic [8:0] slot_pointer_t;
@@ -798,7 +798,7 @@ module fce_alloc
 
   // Waiting-line table, one entry for each slot from send to alloc in ring order, with the slot tile's surface
   // and the low bits of its header line, as many as a bypass entry keeps. Every header line of a surface is its
-  // base plus a tile number below 2^24, so two lines of one surface are equal exactly where these bits are, and a
+  // base plus less than 2^26, so two lines of one surface are equal exactly where these bits are, and a
   // bypass entry hits only an entry of its own line. A slot granted while the table is full is left out. The table
   // then takes no slot until it is empty, takes the slots from waiting_from on, and is whole again once send
   // reaches waiting_from.
diff --git a/rtl/fce_front.sv b/rtl/fce_front.sv
index 7e67a3d..4dc7383 100644
--- a/rtl/fce_front.sv
+++ b/rtl/fce_front.sv
@@ -49,8 +49,11 @@ module fce_front
   logic [23:0] tile_number;
   logic [63:0] tile_clear;
   logic [3:0]  tile_superblock_cleared;
+  logic        tile_multisample;
   logic        tile_take;
   logic        tile_queue_empty;
+  logic [1:0]  multisample_ended;
+  logic        multisample_in_flight;
 
   fce_tile_queue tile_queue (
       .clk                     (clk),
@@ -62,11 +65,14 @@ module fce_front
       .configured              (configured),
       .halt                    (halt),
       .port_error              (tile_port_error),
+      .multisample_ended       (multisample_ended),
+      .multisample_in_flight   (multisample_in_flight),
       .tile_valid              (tile_valid),
       .tile_surface            (tile_surface),
       .tile_number             (tile_number),
       .tile_clear              (tile_clear),
       .tile_superblock_cleared (tile_superblock_cleared),
+      .tile_multisample        (tile_multisample),
       .tile_take               (tile_take),
       .empty                   (tile_queue_empty)
   );
@@ -76,30 +82,33 @@ module fce_front
   logic [255:0] beat_data;
   logic [5:0]   beat_bytes;
   logic [5:0]   beat_sub;
+  logic [1:0]   beat_plane;
   logic         beat_eop;
   logic         beat_take;
   logic         payload_queue_empty;
 
   fce_payload_queue payload_queue (
-      .clk        (clk),
-      .reset_n    (reset_n),
-      .cmp_valid  (cmp_valid),
-      .cmp_ready  (cmp_ready),
-      .cmp_data   (cmp_data),
-      .cmp_bytes  (cmp_bytes),
-      .cmp_sub    (cmp_sub),
-      .cmp_plane  (cmp_plane),
-      .cmp_eop    (cmp_eop),
-      .configured (configured),
-      .halt       (halt),
-      .port_error (beat_port_error),
-      .beat_valid (beat_valid),
-      .beat_data  (beat_data),
-      .beat_bytes (beat_bytes),
-      .beat_sub   (beat_sub),
-      .beat_eop   (beat_eop),
-      .beat_take  (beat_take),
-      .empty      (payload_queue_empty)
+      .clk                   (clk),
+      .reset_n               (reset_n),
+      .cmp_valid             (cmp_valid),
+      .cmp_ready             (cmp_ready),
+      .cmp_data              (cmp_data),
+      .cmp_bytes             (cmp_bytes),
+      .cmp_sub               (cmp_sub),
+      .cmp_plane             (cmp_plane),
+      .cmp_eop               (cmp_eop),
+      .configured            (configured),
+      .halt                  (halt),
+      .multisample_in_flight (multisample_in_flight),
+      .port_error            (beat_port_error),
+      .beat_valid            (beat_valid),
+      .beat_data             (beat_data),
+      .beat_bytes            (beat_bytes),
+      .beat_sub              (beat_sub),
+      .beat_plane            (beat_plane),
+      .beat_eop              (beat_eop),
+      .beat_take             (beat_take),
+      .empty                 (payload_queue_empty)
   );
 
   // sequencer
@@ -125,6 +134,7 @@ module fce_front
   logic [LINE_WIDTH-1:0] record_header_line;
   logic [1:0]            record_format;
   logic [63:0]           record_color;
+  logic                  record_multisample;
   logic                  packer_freeze;
   logic                  packer_pending_low;
   logic                  packer_padding;
@@ -142,12 +152,14 @@ module fce_front
       .tile_number               (tile_number),
       .tile_clear                (tile_clear),
       .tile_superblock_cleared   (tile_superblock_cleared),
+      .tile_multisample          (tile_multisample),
       .tile_take                 (tile_take),
       .tile_queue_empty          (tile_queue_empty),
       .beat_valid                (beat_valid),
       .beat_data                 (beat_data),
       .beat_bytes                (beat_bytes),
       .beat_sub                  (beat_sub),
+      .beat_plane                (beat_plane),
       .beat_eop                  (beat_eop),
       .beat_take                 (beat_take),
       .payload_queue_empty       (payload_queue_empty),
@@ -173,6 +185,7 @@ module fce_front
       .record_header_line        (record_header_line),
       .record_format             (record_format),
       .record_color              (record_color),
+      .record_multisample        (record_multisample),
       .packer_freeze             (packer_freeze),
       .packer_pending_low        (packer_pending_low),
       .packer_padding            (packer_padding),
@@ -180,6 +193,7 @@ module fce_front
       .packer_idle               (packer_idle),
       .tile_port_error           (tile_port_error),
       .beat_port_error           (beat_port_error),
+      .multisample_ended         (multisample_ended),
       .halt                      (halt),
       .halted                    (halted),
       .event_protocol            (event_protocol),
@@ -191,6 +205,7 @@ module fce_front
   logic [63:0] header_color;
   logic [15:0] header_cleared_mask;
   logic        header_all_cleared;
+  logic        header_multisample;
   logic [5:0]  header_lines;
   header_t     header;
 
@@ -203,6 +218,7 @@ module fce_front
       .header_color        (header_color),
       .header_cleared_mask (header_cleared_mask),
       .header_all_cleared  (header_all_cleared),
+      .header_multisample  (header_multisample),
       .header_lines        (header_lines),
       .header              (header)
   );
@@ -229,6 +245,7 @@ module fce_front
       .record_header_line        (record_header_line),
       .record_format             (record_format),
       .record_color              (record_color),
+      .record_multisample        (record_multisample),
       .freeze                    (packer_freeze),
       .pending_low               (packer_pending_low),
       .padding                   (packer_padding),
@@ -238,6 +255,7 @@ module fce_front
       .header_color              (header_color),
       .header_cleared_mask       (header_cleared_mask),
       .header_all_cleared        (header_all_cleared),
+      .header_multisample        (header_multisample),
       .header_lines              (header_lines),
       .header                    (header),
       .sb_valid                  (sb_valid),
diff --git a/rtl/fce_packer.sv b/rtl/fce_packer.sv
index 55b3763..e055392 100644
--- a/rtl/fce_packer.sv
+++ b/rtl/fce_packer.sv
@@ -25,6 +25,7 @@ module fce_packer
     input  logic [LINE_WIDTH-1:0] record_header_line,
     input  logic [1:0]            record_format,
     input  logic [63:0]           record_color,
+    input  logic                  record_multisample,
 
     // state to the sequencer
     output logic                  freeze,
@@ -38,6 +39,7 @@ module fce_packer
     output logic [63:0]           header_color,
     output logic [15:0]           header_cleared_mask,
     output logic                  header_all_cleared,
+    output logic                  header_multisample,
     output logic [5:0]            header_lines,
     input  header_t               header,
 
@@ -434,6 +436,7 @@ module fce_packer
   logic [LINE_WIDTH-1:0] tile_header_line [TILE_RECORDS];
   logic [1:0]            tile_format [TILE_RECORDS];
   logic [63:0]           tile_color [TILE_RECORDS];
+  logic                  tile_multisample [TILE_RECORDS];
   logic [2:0]            tile_count;
   logic [1:0]            tile_head;
   logic [1:0]            tile_tail;
@@ -452,6 +455,7 @@ module fce_packer
       tile_header_line[tile_tail] <= record_header_line;
       tile_format[tile_tail] <= record_format;
       tile_color[tile_tail] <= record_color;
+      tile_multisample[tile_tail] <= record_multisample;
     end
 
   always_ff @(posedge clk)
@@ -525,6 +529,7 @@ module fce_packer
   assign header_color = tile_color[tile_head];
   assign header_cleared_mask = tile_clear[tile_head][16*out_index +: 16];
   assign header_all_cleared = !emit_payload;
+  assign header_multisample = tile_multisample[tile_head];
   assign header_lines = emit_payload ? 6'(10'(end_beat - first_beat) >> 1) : 6'd0;
 
   always_ff @(posedge clk)
diff --git a/rtl/fce_payload_queue.sv b/rtl/fce_payload_queue.sv
index 008063a..fa61962 100644
--- a/rtl/fce_payload_queue.sv
+++ b/rtl/fce_payload_queue.sv
@@ -14,6 +14,7 @@ module fce_payload_queue (
     // state that holds the port off
     input  logic         configured,
     input  logic         halt,
+    input  logic         multisample_in_flight,
     output logic         port_error,
 
     // oldest beat, to the sequencer
@@ -21,12 +22,13 @@ module fce_payload_queue (
     output logic [255:0] beat_data,
     output logic [5:0]   beat_bytes,
     output logic [5:0]   beat_sub,
+    output logic [1:0]   beat_plane,
     output logic         beat_eop,
     input  logic         beat_take,
     output logic         empty
 );
 
-  localparam int SIDEBAND = 12;
+  localparam int SIDEBAND = 14;
 
   // Port register, loaded in every cycle so that it stays on the ungated
   // clock. The queue writes its beat one cycle later and keeps room for it.
@@ -35,6 +37,7 @@ module fce_payload_queue (
   logic [255:0] port_data;
   logic [4:0]   port_bytes;
   logic [5:0]   port_sub;
+  logic [1:0]   port_plane;
   logic         port_eop;
 
   always_ff @(posedge clk)
@@ -44,24 +47,28 @@ module fce_payload_queue (
       port_valid <= cmp_valid && cmp_ready;
 
   always_ff @(posedge clk) begin
-    port_bad <= cmp_plane != 2'd0
-             || cmp_bytes == 6'd0
+    port_bad <= cmp_bytes == 6'd0
              || cmp_bytes > 6'd32
              || (!cmp_eop && cmp_bytes != 6'd32);
     port_data <= cmp_data;
     port_bytes <= cmp_bytes[4:0];
     port_sub <= cmp_sub;
+    port_plane <= cmp_plane;
     port_eop <= cmp_eop;
   end
 
   // beat checks, the fifth beat counted here so that the port stops on the next edge
   logic       queue_write;
   logic [2:0] payload_beats;
+  logic       plane_bad;
+
+  // while a 4x tile is in flight the port cannot tell which tile a beat belongs to, so the sequencer checks its plane
+  assign plane_bad = port_plane != 2'd0 && !multisample_in_flight;
 
   // an offending beat is queued like any other, because the sequencer halts on the next edge, long before the
   // beat can reach it
   assign queue_write = port_valid;
-  assign port_error = port_valid && (port_bad || payload_beats == 3'd4);
+  assign port_error = port_valid && (port_bad || plane_bad || payload_beats == 3'd4);
 
   always_ff @(posedge clk)
     if (!reset_n)
@@ -117,7 +124,7 @@ module fce_payload_queue (
 
   always_ff @(posedge clk)
     if (queue_write)
-      sideband[write_pointer] <= {port_bytes, port_sub, port_eop};
+      sideband[write_pointer] <= {port_bytes, port_sub, port_plane, port_eop};
 
   // read with the macro so that both reach the landing register together
   always_ff @(posedge clk)
@@ -145,7 +152,7 @@ module fce_payload_queue (
       .holding      (head_holding)
   );
 
-  assign {beat_data, head_bytes, beat_sub, beat_eop} = head_data;
+  assign {beat_data, head_bytes, beat_sub, beat_plane, beat_eop} = head_data;
   assign beat_bytes = {head_bytes == 5'd0, head_bytes};
   assign empty = stored == 8'd0 && !head_holding && !port_valid;
 
diff --git a/rtl/fce_synth.sv b/rtl/fce_synth.sv
index 41980c8..80e1a50 100644
--- a/rtl/fce_synth.sv
+++ b/rtl/fce_synth.sv
@@ -12,6 +12,7 @@ module fce_synth
     input  logic [63:0] header_color,
     input  logic [15:0] header_cleared_mask,
     input  logic        header_all_cleared,
+    input  logic        header_multisample,
     input  logic [5:0]  header_lines,
     output header_t     header
 );
@@ -38,6 +39,7 @@ module fce_synth
     header.format = header_format;
     header.cleared_mask = header_cleared_mask;
     header.all_cleared = header_all_cleared;
+    header.sample_uniform = header_multisample && header_all_cleared;
     header.lines_minus_one = header_all_cleared ? 5'd0 : lines_minus_one;
   end
 
diff --git a/rtl/fce_tile_queue.sv b/rtl/fce_tile_queue.sv
index acd2d97..b7e2f13 100644
--- a/rtl/fce_tile_queue.sv
+++ b/rtl/fce_tile_queue.sv
@@ -15,12 +15,17 @@ module fce_tile_queue
     input  logic        halt,
     output logic        port_error,
 
+    // 4x tiles between the port and the end of their last plane
+    input  logic [1:0]  multisample_ended,
+    output logic        multisample_in_flight,
+
     // oldest tile, to the sequencer
     output logic        tile_valid,
     output logic [1:0]  tile_surface,
     output logic [23:0] tile_number,
     output logic [63:0] tile_clear,
     output logic [3:0]  tile_superblock_cleared,
+    output logic        tile_multisample,
     input  logic        tile_take,
     output logic        empty
 );
@@ -32,6 +37,7 @@ module fce_tile_queue
   logic [63:0] port_clear;
   logic [1:0]  port_surface;
   logic [23:0] port_tile;
+  logic        port_multisample;
 
   always_ff @(posedge clk)
     if (!reset_n)
@@ -40,12 +46,13 @@ module fce_tile_queue
       port_valid <= tb_valid && tb_ready;
 
   always_ff @(posedge clk) begin
-    port_bad <= tb_desc[DESC_SAMPLES_LSB +: 2] != 2'd0
+    port_bad <= tb_desc[DESC_SAMPLES_LSB +: 2] > 2'd1
              || tb_desc[7:4] != 4'd0
              || tb_desc[63:DESC_TILE_LSB+DESC_TILE_WIDTH] != '0;
     port_clear <= tb_clear;
     port_surface <= tb_desc[DESC_SURFACE_LSB +: 2];
     port_tile <= tb_desc[DESC_TILE_LSB +: DESC_TILE_WIDTH];
+    port_multisample <= tb_desc[DESC_SAMPLES_LSB +: 2] == 2'd1;
   end
 
   // descriptor checks
@@ -106,26 +113,26 @@ module fce_tile_queue
       .clk           (clk),
       .write_enable  (queue_write),
       .write_address (write_pointer),
-      .write_data    ({34'd0, superblock_cleared, port_tile, port_surface}),
+      .write_data    ({33'd0, port_multisample, superblock_cleared, port_tile, port_surface}),
       .read_enable   (read_start),
       .read_address  (read_pointer),
       .read_data     (fields_read)
   );
 
   // oldest entry
-  logic [93:0] head_data;
+  logic [94:0] head_data;
   logic        head_valid;
   logic        head_holding;
 
   fce_queue_head #(
-      .WIDTH          (94),
+      .WIDTH          (95),
       .BUFFER_ENTRIES (3),
       .START_ON_TAKE  (1'b0)
   ) head (
       .clk          (clk),
       .reset_n      (reset_n),
       .read_start   (read_start),
-      .read_data    ({clear_read, fields_read[29:0]}),
+      .read_data    ({clear_read, fields_read[30:0]}),
       .read_allowed (read_allowed),
       .head_valid   (head_valid),
       .head_data    (head_data),
@@ -134,12 +141,24 @@ module fce_tile_queue
   );
 
   assign tile_valid = head_valid;
-  assign {tile_clear, tile_superblock_cleared, tile_number, tile_surface} = head_data;
+  assign {tile_clear, tile_multisample, tile_superblock_cleared, tile_number, tile_surface} = head_data;
   assign empty = stored == 7'd0 && !head_holding && !port_valid;
 
   // the spare bits of the field memory are written as zero and never used
   logic unused_fields;
 
-  assign unused_fields = ^fields_read[63:30];
+  assign unused_fields = ^fields_read[63:31];
+
+  // The count rises as a 4x descriptor leaves the port register and falls when the sequencer ends the tile. A
+  // beat's plane check reads only this count and the port register, so it keeps the edge of the other beat checks.
+  logic [6:0] multisample_tiles;
+
+  always_ff @(posedge clk)
+    if (!reset_n)
+      multisample_tiles <= 7'd0;
+    else
+      multisample_tiles <= multisample_tiles + 7'(queue_write && port_multisample) - 7'(multisample_ended);
+
+  assign multisample_in_flight = multisample_tiles != 7'd0 || (port_valid && port_multisample);
 
 endmodule
diff --git a/rtl/fce_tile_seq.sv b/rtl/fce_tile_seq.sv
index c553253..c9da0de 100644
--- a/rtl/fce_tile_seq.sv
+++ b/rtl/fce_tile_seq.sv
@@ -15,6 +15,7 @@ module fce_tile_seq
     input  logic [23:0]           tile_number,
     input  logic [63:0]           tile_clear,
     input  logic [3:0]            tile_superblock_cleared,
+    input  logic                  tile_multisample,
     output logic                  tile_take,
     input  logic                  tile_queue_empty,
 
@@ -23,6 +24,7 @@ module fce_tile_seq
     input  logic [255:0]          beat_data,
     input  logic [5:0]            beat_bytes,
     input  logic [5:0]            beat_sub,
+    input  logic [1:0]            beat_plane,
     input  logic                  beat_eop,
     output logic                  beat_take,
     input  logic                  payload_queue_empty,
@@ -54,6 +56,7 @@ module fce_tile_seq
     output logic [LINE_WIDTH-1:0] record_header_line,
     output logic [1:0]            record_format,
     output logic [63:0]           record_color,
+    output logic                  record_multisample,
 
     // packer state
     input  logic                  packer_freeze,
@@ -65,6 +68,7 @@ module fce_tile_seq
     // protocol errors and status
     input  logic                  tile_port_error,
     input  logic                  beat_port_error,
+    output logic [1:0]            multisample_ended,
     output logic                  halt,
     output logic                  halted,
     output logic                  event_protocol,
@@ -141,6 +145,10 @@ module fce_tile_seq
   logic        wide;
   run_t        run;
 
+  // a 4x tile is walked once for each sample plane, and stays at the head of the tile queue until its last pass enters
+  logic        multisample;
+  logic [1:0]  plane;
+
   // chunk choice
   logic chunk_open;
   logic current_cleared;
@@ -170,7 +178,8 @@ module fce_tile_seq
 
   assign attach_position = position + run.now;
   assign sub_error = (take_beat && beat_sub != {superblock, position})
-                  || (attach_beat && beat_sub != {superblock, attach_position});
+                  || (attach_beat && beat_sub != {superblock, attach_position})
+                  || (beat_take && beat_plane != plane);
 
   assign superblock_done = (take_cleared && attach_beat && beat_eop && run.end_now_beat)
                         || (take_cleared && !(attach_beat && beat_eop) && run.end_now)
@@ -206,6 +215,7 @@ module fce_tile_seq
   logic       entry_ready;
   logic       entry;
   logic       entry_cleared;
+  logic [1:0] entry_plane;
   logic [1:0] first_superblock;
 
   always_comb
@@ -216,12 +226,14 @@ module fce_tile_seq
       default: surface = active_config.surface[3];
     endcase
 
+  // An entry while a tile is active comes with its last chunk, so the pass that enters follows from registers. Passes
+  // 1 to 3 do not wait for a configuration update, which itself waits for the end of the tile.
+  assign entry_plane = active && multisample ? plane + 2'd1 : plane;
   assign entry_ready = tile_valid
                     && !halted
                     && !packer_freeze
                     && packer_tile_room
-                    && !config_update_request
-                    && !config_update_accept;
+                    && (entry_plane != 2'd0 || (!config_update_request && !config_update_accept));
   assign entry = entry_ready && (!active || tile_done);
   assign entry_cleared = &tile_superblock_cleared;
 
@@ -232,7 +244,7 @@ module fce_tile_seq
         first_superblock = 2'(s);
   end
 
-  assign tile_take = entry;
+  assign tile_take = entry && (!tile_multisample || entry_cleared || entry_plane == 2'd3);
   assign synth_format = surface.format;
   assign synth_color = surface.color;
 
@@ -246,9 +258,11 @@ module fce_tile_seq
   assign record_tile_cleared = entry_cleared;
   assign record_superblock_cleared = tile_superblock_cleared;
   assign record_clear = tile_clear;
-  assign record_header_line = surface.header_base + LINE_WIDTH'(tile_number);
+  assign record_header_line = surface.header_base
+                            + (tile_multisample ? LINE_WIDTH'({tile_number, entry_plane}) : LINE_WIDTH'(tile_number));
   assign record_format = surface.format;
   assign record_color = surface.color;
+  assign record_multisample = tile_multisample;
 
   // every way the window can move, each with its runs worked out ahead of the choice
   logic [15:0] entry_window;
@@ -353,6 +367,21 @@ module fce_tile_seq
          | pick_run(select_hold, run);
   end
 
+  // plane count, back to 0 after the last chunk of plane 3
+  always_ff @(posedge clk)
+    if (!reset_n) begin
+      multisample <= 1'b0;
+      plane <= 2'd0;
+    end else begin
+      if (entry)
+        multisample <= tile_multisample;
+      if (chunk_send && tile_done)
+        plane <= plane + 2'(multisample);
+    end
+
+  assign multisample_ended = 2'(chunk_send && tile_done && multisample && plane == 2'd3)
+                           + 2'(entry && entry_cleared && tile_multisample);
+
   always_ff @(posedge clk)
     if (select_entry) begin
       clear <= tile_clear;
@@ -370,7 +399,7 @@ module fce_tile_seq
     if (!reset_n)
       config_update_accept <= 1'b0;
     else
-      config_update_accept <= config_update_request && !config_update_accept && (!active || halted);
+      config_update_accept <= config_update_request && !config_update_accept && ((!active && plane == 2'd0) || halted);
 
   // protocol errors, sticky until reset
   logic error_now;
