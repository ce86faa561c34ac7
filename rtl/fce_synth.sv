module fce_synth
  import fce_pkg::*;
(
    // constant payload of a cleared subblock
    input  logic [1:0]  payload_format,
    input  logic [63:0] payload_color,
    output logic [63:0] payload_pattern,
    output logic        payload_wide,

    // header of one superblock
    input  logic [1:0]  header_format,
    input  logic [63:0] header_color,
    input  logic [15:0] header_cleared_mask,
    input  logic        header_all_cleared,
    input  logic [5:0]  header_lines,
    output header_t     header
);

  // the 4-byte payloads are given twice so that every format repeats every 8 bytes
  always_comb
    case (payload_format)
      FORMAT_8BPP:  payload_pattern = {8{payload_color[7:0]}};
      FORMAT_16BPP: payload_pattern = {4{payload_color[15:0]}};
      FORMAT_32BPP: payload_pattern = {2{payload_color[31:0]}};
      default:      payload_pattern = payload_color;
    endcase

  assign payload_wide = payload_format == FORMAT_64BPP;

  // header fields
  logic [4:0] lines_minus_one;

  assign lines_minus_one = 5'(header_lines - 6'd1);

  always_comb begin
    header = '0;
    header.color = header_color;
    header.format = header_format;
    header.cleared_mask = header_cleared_mask;
    header.all_cleared = header_all_cleared;
    header.lines_minus_one = header_all_cleared ? 5'd0 : lines_minus_one;
  end

endmodule
