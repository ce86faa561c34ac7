package fce_model_pkg;

  // FCE_PENDING_ENTRIES builds the bench and the design at another size
`ifdef FCE_PENDING_ENTRIES
  localparam int PENDING_ENTRIES = `FCE_PENDING_ENTRIES;
`else
  localparam int PENDING_ENTRIES = 26;
`endif
  localparam int TURNAROUND = 3;

  typedef logic [33:0] line_t;
  typedef logic [511:0] line_data_t;

  typedef struct packed {
    logic [33:0] header_base;
    logic [1:0]  format;
    logic [63:0] color;
  } surface_t;

  // one compressor beat as the driver presents it
  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic [5:0]   sub;
    logic [1:0]   plane;
    logic         eop;
  } beat_t;

  typedef beat_t beat_queue_t[$];
  typedef byte unsigned byte_queue_t[$];

  class fce_tile;
    logic [63:0] desc;
    logic [63:0] clear;
    byte unsigned bytes[$];
    int unsigned size[64];
    int unsigned offset[64];

    line_t header_line;
    int payload_writes;
    int payload_sent;
    int payload_open;
    bit accepted;
    longint accepted_cycle;
    longint header_cycle;
    bit done;

    function new(logic [63:0] desc_value, logic [63:0] clear_value);
      desc = desc_value;
      clear = clear_value;
      foreach (size[n]) begin
        size[n] = 0;
        offset[n] = 0;
      end
      header_line = '0;
      payload_writes = 0;
      payload_sent = 0;
      payload_open = 0;
      accepted = 0;
      accepted_cycle = -1;
      header_cycle = -1;
      done = 0;
    endfunction

    function int unsigned surface_index();
      return int'(desc[1:0]);
    endfunction

    function logic [23:0] tile_number();
      return desc[31:8];
    endfunction

    function bit fully_cleared();
      return &clear;
    endfunction

    // payloads are appended in subblock order
    function void add_payload(int n, int unsigned count);
      offset[n] = bytes.size();
      size[n] = count;
      for (int i = 0; i < count; i++) begin
        bytes.push_back(8'($urandom));
      end
    endfunction

    function beat_queue_t beats();
      beat_queue_t list;
      for (int n = 0; n < 64; n++) begin
        int unsigned left;
        int unsigned position;
        if (clear[n]) continue;
        left = size[n];
        position = offset[n];
        while (left > 0) begin
          beat_t beat;
          int unsigned count;
          count = (left > 32) ? 32 : left;
          for (int i = 0; i < 8; i++) begin
            beat.data[32*i +: 32] = $urandom;
          end
          for (int i = 0; i < count; i++) begin
            beat.data[8*i +: 8] = bytes[position + i];
          end
          beat.bytes = 6'(count);
          beat.sub = 6'(n);
          beat.plane = 2'd0;
          left -= count;
          position += count;
          beat.eop = (left == 0);
          list.push_back(beat);
        end
      end
      return list;
    endfunction

  endclass

  class fce_write;
    line_t line;
    line_data_t data;
    line_data_t alternate;
    bit has_alternate;
    bit unchecked;
    bit header;
    fce_tile tile;
    int gate;
    bit blocked;

    function new(line_t line_value, line_data_t data_value, bit header_value, fce_tile tile_value);
      line = line_value;
      data = data_value;
      alternate = '0;
      has_alternate = 0;
      unchecked = 0;
      header = header_value;
      tile = tile_value;
      gate = 0;
      blocked = 0;
    endfunction
  endclass

  // a superblock's run as the allocator must take it
  class fce_run;
    line_t head_before;
    longint need;
    fce_write writes[$];
  endclass

  function automatic byte_queue_t constant_payload(logic [1:0] format, logic [63:0] color);
    byte_queue_t list;
    case (format)
      2'd0: for (int i = 0; i < 4; i++) list.push_back(color[7:0]);
      2'd1: for (int i = 0; i < 2; i++) begin
        list.push_back(color[7:0]);
        list.push_back(color[15:8]);
      end
      2'd2: for (int i = 0; i < 4; i++) list.push_back(color[8*i +: 8]);
      default: for (int i = 0; i < 8; i++) list.push_back(color[8*i +: 8]);
    endcase
    return list;
  endfunction

  function automatic logic [127:0] header_value(line_t payload_line, int lines, bit all_cleared,
                                                logic [15:0] mask, logic [1:0] format, logic [63:0] color);
    logic [127:0] value;
    value = '0;
    value[33:0] = payload_line;
    value[38:34] = all_cleared ? 5'd0 : 5'(lines - 1);
    value[39] = all_cleared;
    value[55:40] = mask;
    value[57:56] = format;
    value[58] = 1'b0;
    value[63:59] = 5'd0;
    value[127:64] = color;
    return value;
  endfunction

  class fce_model;
    surface_t surface[4];
    line_t pool_base;
    line_t pool_size;
    line_t head;
    line_t release_line;
    bit head_known;
    int release_version;

    fce_write payload_queue[$];
    fce_write header_queue[$];
    fce_run blocked[$];
    fce_tile tiles[$];

    line_data_t image[line_t];
    bit dont_care[line_t];
    bit head_seen[line_t];

    int tiles_added;
    int tiles_accepted;
    int tiles_done;
    int beats_expected;

    function new();
      foreach (surface[s]) surface[s] = '0;
      pool_base = '0;
      pool_size = '0;
      head = '0;
      release_line = '0;
      head_known = 0;
      release_version = 0;
      tiles_added = 0;
      tiles_accepted = 0;
      tiles_done = 0;
      beats_expected = 0;
    endfunction

    function void configure(surface_t surfaces[4], line_t base, line_t size);
      foreach (surface[s]) surface[s] = surfaces[s];
      pool_base = base;
      pool_size = size;
    endfunction

    function void load_head(line_t value);
      head = value;
      head_known = 1;
      head_seen[value] = 1;
    endfunction

    function longint free_lines(line_t from);
      longint distance;
      if (pool_size == 0) return 0;
      distance = longint'(release_line) - longint'(from) - 1;
      while (distance < 0) distance += longint'(pool_size);
      return distance;
    endfunction

    function bit run_fits(fce_run run);
      return run.need <= free_lines(run.head_before);
    endfunction

    // a new release lets blocked runs go in allocation order
    function void commit_release(line_t value);
      release_line = value;
      release_version++;
      while (blocked.size() > 0 && run_fits(blocked[0])) begin
        foreach (blocked[0].writes[i]) begin
          blocked[0].writes[i].gate = release_version;
          blocked[0].writes[i].blocked = 0;
        end
        void'(blocked.pop_front());
      end
    endfunction

    // where the allocator stands while runs wait for a release
    function line_t allocator_head();
      return blocked.size() > 0 ? blocked[0].head_before : head;
    endfunction


    function byte_queue_t superblock_bytes(fce_tile tile, int index);
      byte_queue_t list;
      byte_queue_t fill;
      surface_t surf;
      surf = surface[tile.surface_index()];
      fill = constant_payload(surf.format, surf.color);
      for (int i = 0; i < 16; i++) begin
        int n;
        n = 16 * index + i;
        if (tile.clear[n]) begin
          foreach (fill[j]) list.push_back(fill[j]);
        end else begin
          for (int j = 0; j < tile.size[n]; j++) list.push_back(tile.bytes[tile.offset[n] + j]);
        end
      end
      return list;
    endfunction

    function int superblock_lines(fce_tile tile, int index);
      byte_queue_t list;
      if (&tile.clear[16*index +: 16]) return 0;
      list = superblock_bytes(tile, index);
      return (list.size() + 63) / 64;
    endfunction

    function void expect_line(fce_write write);
      image[write.line] = write.data;
      dont_care.delete(write.line);
      beats_expected += 2;
    endfunction

    function void forget(line_t line);
      image.delete(line);
      dont_care[line] = 1;
    endfunction

    function void add_tile(fce_tile tile);
      add_tile_alternate(tile, 0, '0);
    endfunction

    // a fully cleared tile whose header may carry either of two surface settings
    function void add_tile_alternate(fce_tile tile, bit has_alternate, surface_t alternate);
      surface_t surf;
      line_data_t header_data;
      line_data_t alternate_data;
      fce_write header;
      surf = surface[tile.surface_index()];
      tiles_added++;
      tile.header_line = surf.header_base + line_t'(tile.tile_number());
      header_data = '0;
      alternate_data = '0;
      for (int index = 0; index < 4; index++) begin
        logic [15:0] mask;
        mask = tile.clear[16*index +: 16];
        if (&mask) begin
          header_data[128*index +: 128] = header_value('0, 0, 1, mask, surf.format, surf.color);
          alternate_data[128*index +: 128] = header_value('0, 0, 1, mask, alternate.format, alternate.color);
        end else begin
          byte_queue_t list;
          int lines;
          line_t start;
          logic [34:0] pool_end;
          logic [34:0] run_end;
          fce_run run;
          list = superblock_bytes(tile, index);
          lines = (list.size() + 63) / 64;
          // a pool may end at the top of the address space, so its end takes one more bit
          pool_end = 35'(pool_base) + 35'(pool_size);
          run_end = 35'(head) + 35'(lines);
          run = new();
          run.head_before = head;
          if (run_end <= pool_end) begin
            start = head;
            run.need = lines;
            head = (run_end == pool_end) ? pool_base : head + line_t'(lines);
          end else begin
            start = pool_base;
            run.need = longint'(pool_end - 35'(head)) + lines;
            head = pool_base + line_t'(lines);
          end
          head_seen[head] = 1;
          for (int line = 0; line < lines; line++) begin
            line_data_t data;
            fce_write write;
            data = '0;
            for (int j = 0; j < 64; j++) begin
              if (64 * line + j < list.size()) data[8*j +: 8] = list[64 * line + j];
            end
            write = new(start + line_t'(line), data, 0, tile);
            write.gate = release_version;
            run.writes.push_back(write);
            payload_queue.push_back(write);
            expect_line(write);
          end
          if (blocked.size() > 0 || !run_fits(run)) begin
            foreach (run.writes[i]) run.writes[i].blocked = 1;
            blocked.push_back(run);
          end
          tile.payload_writes += lines;
          header_data[128*index +: 128] = header_value(start, lines, 0, mask, surf.format, surf.color);
        end
      end
      tile.payload_open = tile.payload_writes;
      header = new(tile.header_line, header_data, 1, tile);
      header.gate = release_version;
      if (has_alternate && tile.fully_cleared()) begin
        header.alternate = alternate_data;
        header.has_alternate = 1;
      end
      header_queue.push_back(header);
      expect_line(header);
      if (header.has_alternate) forget(header.line);
      tiles.push_back(tile);
    endfunction

    // rst_n drops every tile, payload and pending write of the clk domain
    function void drop_all();
      foreach (payload_queue[i]) forget(payload_queue[i].line);
      foreach (header_queue[i]) forget(header_queue[i].line);
      payload_queue.delete();
      header_queue.delete();
      blocked.delete();
      tiles.delete();
      tiles_accepted = 0;
      tiles_done = 0;
      tiles_added = 0;
      head_known = 0;
      head_seen.delete();
    endfunction

    // Header lines of tiles with payload are written in tile order, and so are those of fully cleared tiles. A
    // fully cleared tile's line may go ahead of the waiting lines of earlier tiles with payload, except an earlier
    // write to its own line. The result names the rule that the header write at index breaks, and is empty where
    // it may go now.
    function string header_order(int index);
      fce_write later;
      later = header_queue[index];
      for (int i = 0; i < index; i++) begin
        fce_write earlier;
        earlier = header_queue[i];
        if (!later.tile.fully_cleared())
          return $sformatf("header line %h of a tile with payload went ahead of header line %h", later.line,
                           earlier.line);
        if (earlier.tile.fully_cleared())
          return $sformatf("header line %h went ahead of header line %h, both of fully cleared tiles", later.line,
                           earlier.line);
        if (earlier.line == later.line)
          return $sformatf("header line %h of a fully cleared tile went ahead of an earlier write to it", later.line);
      end
      return "";
    endfunction

    function bit all_written();
      return payload_queue.size() == 0 && header_queue.size() == 0 && tiles_done == tiles_added;
    endfunction

    function bit in_pool(line_t line);
      return line >= pool_base && 35'(line) < 35'(pool_base) + 35'(pool_size);
    endfunction
  endclass

endpackage
