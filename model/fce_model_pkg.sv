package fce_model_pkg;

  localparam int PENDING_ENTRIES = 26;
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
    int unsigned size[4][64];
    int unsigned offset[4][64];

    // a 4x tile with a payload is written as four plane tiles, each with its own header line and slot
    fce_tile planes[$];
    fce_tile parent;
    int plane;

    line_t header_line;
    int payload_writes;
    int payload_sent;
    int payload_open;
    bit accepted;
    bit done;

    function new(logic [63:0] desc_value, logic [63:0] clear_value);
      desc = desc_value;
      clear = clear_value;
      foreach (size[p, n]) begin
        size[p][n] = 0;
        offset[p][n] = 0;
      end
      parent = null;
      plane = 0;
      header_line = '0;
      payload_writes = 0;
      payload_sent = 0;
      payload_open = 0;
      accepted = 0;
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

    function bit multisample();
      return desc[3:2] == 2'd1;
    endfunction

    function int sample_count();
      return multisample() ? 4 : 1;
    endfunction

    // planes that the sequencer walks, none for a fully cleared tile
    function int passes();
      return fully_cleared() ? 0 : sample_count();
    endfunction

    function int header_lines();
      return (multisample() && !fully_cleared()) ? 4 : 1;
    endfunction

    // a 4x tile takes the same size in every plane unless the planes are given one by one
    function void add_payload(int n, int unsigned count);
      for (int p = 0; p < sample_count(); p++) add_plane_payload(p, n, count);
    endfunction

    function void add_plane_payload(int p, int n, int unsigned count);
      offset[p][n] = bytes.size();
      size[p][n] = count;
      for (int i = 0; i < count; i++) begin
        bytes.push_back(8'($urandom));
      end
    endfunction

    function int payload_beats(int p, int n);
      return clear[n] ? 0 : int'((size[p][n] + 31) / 32);
    endfunction

    // planes one after the other, each in subblock order
    function beat_queue_t beats();
      beat_queue_t list;
      for (int p = 0; p < passes(); p++) begin
        beat_queue_t part;
        part = plane_beats(p);
        foreach (part[i]) list.push_back(part[i]);
      end
      return list;
    endfunction

    function beat_queue_t plane_beats(int p);
      beat_queue_t list;
      for (int n = 0; n < 64; n++) begin
        int unsigned left;
        int unsigned position;
        if (clear[n]) continue;
        left = size[p][n];
        position = offset[p][n];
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
          beat.plane = 2'(p);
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
                                                logic [15:0] mask, logic [1:0] format, logic [63:0] color,
                                                bit sample_uniform = 0);
    logic [127:0] value;
    value = '0;
    value[33:0] = payload_line;
    value[38:34] = all_cleared ? 5'd0 : 5'(lines - 1);
    value[39] = all_cleared;
    value[55:40] = mask;
    value[57:56] = format;
    value[58] = sample_uniform;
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


    function byte_queue_t superblock_bytes(fce_tile tile, int index, int p = 0);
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
          for (int j = 0; j < tile.size[p][n]; j++) list.push_back(tile.bytes[tile.offset[p][n] + j]);
        end
      end
      return list;
    endfunction

    function int superblock_lines(fce_tile tile, int index, int p = 0);
      byte_queue_t list;
      if (&tile.clear[16*index +: 16]) return 0;
      list = superblock_bytes(tile, index, p);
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

    // a run of the payload's lines at the pool pointer, in allocation order
    function line_t place_run(fce_tile owner, byte_queue_t list, output int lines);
      line_t start;
      line_t pool_end;
      fce_run run;
      lines = (list.size() + 63) / 64;
      pool_end = pool_base + pool_size;
      run = new();
      run.head_before = head;
      if (head + line_t'(lines) <= pool_end) begin
        start = head;
        run.need = lines;
        head = (head + line_t'(lines) == pool_end) ? pool_base : head + line_t'(lines);
      end else begin
        start = pool_base;
        run.need = longint'(pool_end - head) + lines;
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
        write = new(start + line_t'(line), data, 0, owner);
        write.gate = release_version;
        run.writes.push_back(write);
        payload_queue.push_back(write);
        expect_line(write);
      end
      if (blocked.size() > 0 || !run_fits(run)) begin
        foreach (run.writes[i]) run.writes[i].blocked = 1;
        blocked.push_back(run);
      end
      owner.payload_writes += lines;
      return start;
    endfunction

    // A fully cleared tile may carry either of two surface settings in its header. A 4x tile with a payload
    // becomes four plane tiles, whose runs are taken plane by plane and superblock by superblock.
    function void add_tile_alternate(fce_tile tile, bit has_alternate, surface_t alternate);
      surface_t surf;
      line_t first_line;
      surf = surface[tile.surface_index()];
      tiles_added += tile.header_lines();
      if (tile.multisample()) first_line = surf.header_base + 4 * line_t'(tile.tile_number());
      else first_line = surf.header_base + line_t'(tile.tile_number());
      if (tile.header_lines() == 1) begin
        tile.header_line = first_line;
        add_header_line(tile, tile, 0, surf, has_alternate, alternate);
      end else begin
        tile.header_line = first_line;
        for (int p = 0; p < 4; p++) begin
          fce_tile plane_tile;
          plane_tile = new(tile.desc, tile.clear);
          plane_tile.parent = tile;
          plane_tile.plane = p;
          plane_tile.header_line = first_line + line_t'(p);
          tile.planes.push_back(plane_tile);
          add_header_line(plane_tile, tile, p, surf, 0, alternate);
        end
      end
    endfunction

    function void add_header_line(fce_tile owner, fce_tile source, int p, surface_t surf, bit has_alternate,
                                  surface_t alternate);
      line_data_t header_data;
      line_data_t alternate_data;
      fce_write header;
      header_data = '0;
      alternate_data = '0;
      for (int index = 0; index < 4; index++) begin
        logic [15:0] mask;
        mask = source.clear[16*index +: 16];
        if (&mask) begin
          header_data[128*index +: 128] = header_value('0, 0, 1, mask, surf.format, surf.color, source.multisample());
          alternate_data[128*index +: 128] = header_value('0, 0, 1, mask, alternate.format, alternate.color,
                                                          source.multisample());
        end else begin
          int lines;
          line_t start;
          start = place_run(owner, superblock_bytes(source, index, p), lines);
          header_data[128*index +: 128] = header_value(start, lines, 0, mask, surf.format, surf.color);
        end
      end
      owner.payload_open = owner.payload_writes;
      header = new(owner.header_line, header_data, 1, owner);
      header.gate = release_version;
      if (has_alternate && source.fully_cleared()) begin
        header.alternate = alternate_data;
        header.has_alternate = 1;
      end
      header_queue.push_back(header);
      expect_line(header);
      if (header.has_alternate) forget(header.line);
      tiles.push_back(owner);
    endfunction

    // The edge by which a stream error at beat k of the plane p payload of subblock n is detected, counted from
    // the beat's transfer: 5 + A + C. A is the tile's beats ahead of it, earlier planes included. C is the
    // sequencer's cycles without a beat: the entry, constant chunks that take no beat, and padding cycles. Where
    // the packer's merge register decides whether a cleared run takes the next beat or whether a padding cycle
    // follows, the bound takes the longer case.
    function int detect_bound(fce_tile tile, int p, int n, int k);
      int beats_ahead;
      int cycles;
      int fill;
      int per_chunk;
      fill = (surface[tile.surface_index()].format == 2'd3) ? 8 : 4;
      per_chunk = 32 / fill;
      beats_ahead = 0;
      cycles = 1;
      for (int q = 0; q <= p; q++) begin
        for (int index = 0; index < 4; index++) begin
          int position;
          int chunk_start;
          int chunk_end;
          int merged_start;
          int alone_start;
          bit after_beat;
          int i;
          if (&tile.clear[16*index +: 16]) continue;
          position = 0;
          chunk_start = 0;
          chunk_end = 0;
          merged_start = 0;
          alone_start = -1;
          after_beat = 0;
          i = 0;
          while (i < 16) begin
            int m;
            m = 16 * index + i;
            if (tile.clear[m]) begin
              int run;
              int take;
              run = 0;
              while (i + run < 16 && tile.clear[m + run]) run++;
              alone_start = -1;
              if (after_beat) begin
                take = (run < per_chunk) ? run : per_chunk;
                position += take * fill;
                chunk_end = position;
                run -= take;
                i += take;
              end
              while (run > 0) begin
                take = (run < per_chunk) ? run : per_chunk;
                chunk_start = position;
                alone_start = position;
                position += take * fill;
                chunk_end = position;
                run -= take;
                i += take;
                cycles++;
              end
              merged_start = chunk_start;
              after_beat = 0;
            end else begin
              int left;
              if (q == p && m == n) return 5 + beats_ahead + k + cycles;
              left = tile.size[q][m];
              for (int b = 0; b < tile.payload_beats(q, m); b++) begin
                int count;
                count = (left > 32) ? 32 : left;

                // a cleared chunk alone may take the first beat after it
                merged_start = (b == 0 && alone_start >= 0) ? alone_start : position;
                chunk_start = position;
                position += count;
                chunk_end = position;
                left -= count;
                beats_ahead++;
              end
              alone_start = -1;
              after_beat = 1;
              i++;
            end
          end

          // the close: a last chunk across a line end, or one that ends in the lower half of a line
          if (chunk_start / 64 != (chunk_end - 1) / 64 || merged_start / 64 != (chunk_end - 1) / 64
              || (chunk_end % 64 > 0 && chunk_end % 64 <= 32))
            cycles++;
        end
      end
      return 5 + beats_ahead + cycles;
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

    function bit all_written();
      return payload_queue.size() == 0 && header_queue.size() == 0 && tiles_done == tiles_added;
    endfunction

    function bit in_pool(line_t line);
      return line >= pool_base && line < pool_base + pool_size;
    endfunction
  endclass

endpackage
