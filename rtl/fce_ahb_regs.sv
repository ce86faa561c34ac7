module fce_ahb_regs
  import fce_pkg::*;
(
    input  logic                  hclk,
    input  logic                  hresetn,

    // ahb-lite slave
    input  logic                  hsel,
    input  logic [7:0]            haddr,
    input  logic [1:0]            htrans,
    input  logic                  hwrite,
    input  logic [2:0]            hsize,
    input  logic [31:0]           hwdata,
    input  logic                  hready,
    output logic                  hreadyout,
    output logic                  hresp,
    output logic [31:0]           hrdata,
    output logic                  irq,

    // commit
    output logic                  commit,
    output logic                  commit_load_head,
    output config_t               register_config,
    output logic [LINE_WIDTH-1:0] register_head,
    output logic [LINE_WIDTH-1:0] register_release,
    input  logic                  commit_busy,

    // status
    input  logic                  status_unconfigured,
    input  logic                  status_halted,
    input  logic                  status_pool_stall,
    input  logic                  status_idle,
    input  logic                  status_clk_in_reset,
    input  logic [LINE_WIDTH-1:0] status_head,
    input  logic [4:0]            event_set
);

  // word numbers
  localparam logic [5:0] WORD_POOL = 6'h20;
  localparam logic [5:0] WORD_COMMIT = 6'h28;
  localparam logic [5:0] WORD_STATUS = 6'h29;
  localparam logic [5:0] WORD_EVENTS = 6'h2A;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h2B;
  localparam logic [5:0] WORD_HEAD_LO = 6'h2C;
  localparam logic [5:0] WORD_HEAD_HI = 6'h2D;

  // pool line registers after the four surface headers
  localparam int POOL_BASE = 4;
  localparam int POOL_SIZE = 5;
  localparam int POOL_HEAD = 6;
  localparam int POOL_RELEASE = 7;

  // low registers hold address bits 31:6 of a line, high registers bits 39:32
  function automatic logic [25:0] merge_low(input logic [25:0] old_value, input logic [25:0] new_value,
                                            input logic [25:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  function automatic logic [7:0] merge_high(input logic [7:0] old_value, input logic [7:0] new_value,
                                            input logic [7:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  function automatic logic [31:0] merge_word(input logic [31:0] old_value, input logic [31:0] new_value,
                                             input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // address phase
  logic       transfer;
  logic [5:0] word;
  logic [3:0] lanes;
  logic       held_write;

  assign transfer = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign word = haddr[7:2];

  assign lanes = hsize == 3'd0 ? 4'b0001 << haddr[1:0]
               : hsize == 3'd1 ? {haddr[1], haddr[1], !haddr[1], !haddr[1]}
               : 4'b1111;

  // configuration and COMMIT writes wait while a commit is outstanding
  assign held_write = hwrite && word <= WORD_COMMIT;

  // data phase
  logic       data_write;
  logic [5:0] data_word;
  logic [3:0] data_lanes;
  logic       write;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      hreadyout <= 1'b1;
      data_write <= 1'b0;
      data_word <= '0;
      data_lanes <= '0;
    end else if (hreadyout) begin
      hreadyout <= !(transfer && held_write && (commit_busy || commit));
      data_write <= transfer && hwrite;
      data_word <= word;
      data_lanes <= lanes;
    end else begin
      hreadyout <= !commit_busy;
    end

  assign write = data_write && hreadyout;
  assign hresp = 1'b0;

  // registers
  logic [31:0]                write_mask;
  logic [7:0][LINE_WIDTH-1:0] line_register;
  logic [3:0][1:0]            format;
  logic [3:0][63:0]           color;
  logic [4:0]                 irq_enable;
  logic [4:0]                 events;

  logic [7:0][LINE_WIDTH-1:0] line_next;
  logic [3:0][1:0]            format_next;
  logic [3:0][63:0]           color_next;
  logic [4:0]                 irq_enable_next;
  logic [4:0]                 events_next;
  logic [4:0]                 events_cleared;
  logic [63:0]                written;

  assign write_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};
  assign written = write ? 64'd1 << data_word : '0;

  for (genvar s = 0; s < 4; s++) begin : surface_write
    assign line_next[s][25:0] = written[8*s] ? merge_low(line_register[s][25:0], hwdata[31:6], write_mask[31:6])
                                             : line_register[s][25:0];
    assign line_next[s][33:26] = written[8*s+1] ? merge_high(line_register[s][33:26], hwdata[7:0], write_mask[7:0])
                                                : line_register[s][33:26];
    assign format_next[s] = written[8*s+2] ? (format[s] & ~write_mask[1:0]) | (hwdata[1:0] & write_mask[1:0])
                                           : format[s];
    assign color_next[s][31:0] = written[8*s+3] ? merge_word(color[s][31:0], hwdata, write_mask)
                                                : color[s][31:0];
    assign color_next[s][63:32] = written[8*s+4] ? merge_word(color[s][63:32], hwdata, write_mask)
                                                 : color[s][63:32];
  end

  for (genvar p = 0; p < 4; p++) begin : pool_write
    assign line_next[POOL_BASE+p][25:0] = written[WORD_POOL+2*p]
                                        ? merge_low(line_register[POOL_BASE+p][25:0], hwdata[31:6], write_mask[31:6])
                                        : line_register[POOL_BASE+p][25:0];
    assign line_next[POOL_BASE+p][33:26] = written[WORD_POOL+2*p+1]
                                         ? merge_high(line_register[POOL_BASE+p][33:26], hwdata[7:0], write_mask[7:0])
                                         : line_register[POOL_BASE+p][33:26];
  end

  assign irq_enable_next = written[WORD_IRQ_ENABLE] ? (irq_enable & ~write_mask[4:0]) | (hwdata[4:0] & write_mask[4:0])
                                                    : irq_enable;

  // a new event wins over a clear in the same cycle
  assign events_cleared = written[WORD_EVENTS] ? hwdata[4:0] & write_mask[4:0] : '0;
  assign events_next = (events & ~events_cleared) | event_set;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      line_register <= '0;
      format <= '0;
      color <= '0;
      irq_enable <= '0;
      events <= '0;
      irq <= 1'b0;
    end else begin
      line_register <= line_next;
      format <= format_next;
      color <= color_next;
      irq_enable <= irq_enable_next;
      events <= events_next;
      irq <= |(events_next & irq_enable_next);
    end

  // commit
  assign commit = written[WORD_COMMIT] && data_lanes[0] && hwdata[0];
  assign commit_load_head = hwdata[1];

  assign register_config = {line_register[3], format[3], color[3],
                            line_register[2], format[2], color[2],
                            line_register[1], format[1], color[1],
                            line_register[0], format[0], color[0],
                            line_register[POOL_BASE], line_register[POOL_SIZE]};
  assign register_head = line_register[POOL_HEAD];
  assign register_release = line_register[POOL_RELEASE];

  // read data comes from the next values, so a read right after a write returns the new contents
  logic                  busy_next;
  logic [1:0]            surface;
  logic [2:0]            field;
  logic [2:0]            read_line;
  logic [LINE_WIDTH-1:0] read_line_value;
  logic [31:0]           read_low;
  logic [31:0]           read_high;
  logic [1:0]            read_format;
  logic [63:0]           read_color;
  logic [31:0]           read_color_low;
  logic [31:0]           read_color_high;
  logic                  read_surface;
  logic                  read_pool;
  logic                  read_pool_high;
  logic [31:0]           read_value;

  assign busy_next = commit_busy || commit;
  assign surface = word[4:3];
  assign field = word[2:0];
  assign read_line = word[5] ? 3'(POOL_BASE) + {1'b0, word[2:1]} : {1'b0, surface};
  assign read_line_value = word[5] && surface == 2'd1 ? status_head : line_next[read_line];
  assign read_low = {read_line_value[25:0], 6'd0};
  assign read_high = {24'd0, read_line_value[33:26]};
  assign read_format = format_next[surface];
  assign read_color = color_next[surface];
  assign read_color_low = read_color[31:0];
  assign read_color_high = read_color[63:32];
  assign read_surface = !word[5];
  assign read_pool = word[5] && surface == 2'd0;
  assign read_pool_high = word[0];

  always_comb begin
    read_value = '0;
    if (read_surface)
      case (field)
        3'd0:    read_value = read_low;
        3'd1:    read_value = read_high;
        3'd2:    read_value = {30'd0, read_format};
        3'd3:    read_value = read_color_low;
        3'd4:    read_value = read_color_high;
        default: read_value = '0;
      endcase
    else if (read_pool)
      read_value = read_pool_high ? read_high : read_low;
    else
      case (word)
        WORD_COMMIT:     read_value = {31'd0, busy_next};
        WORD_STATUS:     read_value = {26'd0, status_clk_in_reset, status_idle, status_pool_stall, status_halted,
                                       status_unconfigured, busy_next};
        WORD_EVENTS:     read_value = {27'd0, events_next};
        WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable_next};
        WORD_HEAD_LO:    read_value = read_low;
        WORD_HEAD_HI:    read_value = read_high;
        default:         read_value = '0;
      endcase
  end

  always_ff @(posedge hclk)
    if (!hresetn)
      hrdata <= '0;
    else if (transfer && !hwrite)
      hrdata <= read_value;

endmodule
