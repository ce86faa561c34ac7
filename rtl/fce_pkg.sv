package fce_pkg;

  // surface formats
  localparam logic [1:0] FORMAT_8BPP = 2'd0;
  localparam logic [1:0] FORMAT_16BPP = 2'd1;
  localparam logic [1:0] FORMAT_32BPP = 2'd2;
  localparam logic [1:0] FORMAT_64BPP = 2'd3;

  // descriptor fields
  localparam int DESC_SURFACE_LSB = 0;
  localparam int DESC_SAMPLES_LSB = 2;
  localparam int DESC_TILE_LSB = 8;
  localparam int DESC_TILE_WIDTH = 24;

  // a line is 64 bytes, a beat 32, so line addresses are address bits 39:6
  localparam int LINE_WIDTH = 34;
  localparam int RING_BEATS = 256;

  typedef struct packed {
    logic [LINE_WIDTH-1:0] header_base;
    logic [1:0]            format;
    logic [63:0]           color;
  } surface_t;

  // configuration as captured in the clk domain
  typedef struct packed {
    surface_t [3:0]        surface;
    logic [LINE_WIDTH-1:0] pool_base;
    logic [LINE_WIDTH-1:0] pool_size;
  } config_t;

  // header bits of one superblock, payload line address left for the allocator
  typedef struct packed {
    logic [63:0] color;
    logic [4:0]  reserved;
    logic        sample_uniform;
    logic [1:0]  format;
    logic [15:0] cleared_mask;
    logic        all_cleared;
    logic [4:0]  lines_minus_one;
    logic [LINE_WIDTH-1:0] payload_line;
  } header_t;

  // one entry per superblock from the packer to the allocator, or one for a fully cleared tile
  typedef struct packed {
    logic                  tile_cleared;
    logic                  last;
    logic [1:0]            surface;
    logic [1:0]            index;
    logic [5:0]            lines;
    logic [7:0]            ring_start;
    logic [LINE_WIDTH-1:0] header_line;
    header_t               header;
  } superblock_t;

endpackage
