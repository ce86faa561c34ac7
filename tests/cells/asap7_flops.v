// Flops of the kit, after the ff groups of its Liberty, for zero-delay
// simulation. The kit's own models are gate networks around UDPs, and with
// no clock-to-Q delay a flop can see its neighbour's new output on the same
// edge. Here every flop loads on a nonblocking assignment, so all of them
// sample before any output moves. An edge from or to X loads X.
`define flop(cell, edge, level) \
module cell (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge CLK) QN <= CLK === level ? !D : 1'bx; \
endmodule

`define scan_flop(cell, edge, level) \
module cell (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) QN <= CLK === level ? !(SE ? SI : D) : 1'bx; \
endmodule

// SETN low clears IQN, RESETN low presets it, and both low clear it
`define set_reset_flop(cell) \
module cell (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (SETN !== 1'b1) QN <= SETN === 1'b0 ? 1'b0 : 1'bx; \
    else if (RESETN !== 1'b1) QN <= RESETN === 1'b0 ? 1'b1 : 1'bx; \
    else QN <= CLK === 1'b1 ? !D : 1'bx; \
endmodule

`flop(DFFHQNx1_ASAP7_75t_R, posedge, 1'b1)
`flop(DFFLQNx1_ASAP7_75t_R, negedge, 1'b0)
`flop(DFFHQNx2_ASAP7_75t_R, posedge, 1'b1)
`flop(DFFLQNx2_ASAP7_75t_R, negedge, 1'b0)
`flop(DFFHQNx3_ASAP7_75t_R, posedge, 1'b1)
`flop(DFFLQNx3_ASAP7_75t_R, negedge, 1'b0)
`scan_flop(SDFHx1_ASAP7_75t_R, posedge, 1'b1)
`scan_flop(SDFLx1_ASAP7_75t_R, negedge, 1'b0)
`scan_flop(SDFHx2_ASAP7_75t_R, posedge, 1'b1)
`scan_flop(SDFLx2_ASAP7_75t_R, negedge, 1'b0)
`scan_flop(SDFHx3_ASAP7_75t_R, posedge, 1'b1)
`scan_flop(SDFLx3_ASAP7_75t_R, negedge, 1'b0)
`scan_flop(SDFHx4_ASAP7_75t_R, posedge, 1'b1)
`scan_flop(SDFLx4_ASAP7_75t_R, negedge, 1'b0)
`set_reset_flop(DFFASRHQNx1_ASAP7_75t_R)

`flop(DFFHQNx1_ASAP7_75t_L, posedge, 1'b1)
`flop(DFFLQNx1_ASAP7_75t_L, negedge, 1'b0)
`flop(DFFHQNx2_ASAP7_75t_L, posedge, 1'b1)
`flop(DFFLQNx2_ASAP7_75t_L, negedge, 1'b0)
`flop(DFFHQNx3_ASAP7_75t_L, posedge, 1'b1)
`flop(DFFLQNx3_ASAP7_75t_L, negedge, 1'b0)
`scan_flop(SDFHx1_ASAP7_75t_L, posedge, 1'b1)
`scan_flop(SDFLx1_ASAP7_75t_L, negedge, 1'b0)
`scan_flop(SDFHx2_ASAP7_75t_L, posedge, 1'b1)
`scan_flop(SDFLx2_ASAP7_75t_L, negedge, 1'b0)
`scan_flop(SDFHx3_ASAP7_75t_L, posedge, 1'b1)
`scan_flop(SDFLx3_ASAP7_75t_L, negedge, 1'b0)
`scan_flop(SDFHx4_ASAP7_75t_L, posedge, 1'b1)
`scan_flop(SDFLx4_ASAP7_75t_L, negedge, 1'b0)
`set_reset_flop(DFFASRHQNx1_ASAP7_75t_L)

`flop(DFFHQNx1_ASAP7_75t_SL, posedge, 1'b1)
`flop(DFFLQNx1_ASAP7_75t_SL, negedge, 1'b0)
`flop(DFFHQNx2_ASAP7_75t_SL, posedge, 1'b1)
`flop(DFFLQNx2_ASAP7_75t_SL, negedge, 1'b0)
`flop(DFFHQNx3_ASAP7_75t_SL, posedge, 1'b1)
`flop(DFFLQNx3_ASAP7_75t_SL, negedge, 1'b0)
`scan_flop(SDFHx1_ASAP7_75t_SL, posedge, 1'b1)
`scan_flop(SDFLx1_ASAP7_75t_SL, negedge, 1'b0)
`scan_flop(SDFHx2_ASAP7_75t_SL, posedge, 1'b1)
`scan_flop(SDFLx2_ASAP7_75t_SL, negedge, 1'b0)
`scan_flop(SDFHx3_ASAP7_75t_SL, posedge, 1'b1)
`scan_flop(SDFLx3_ASAP7_75t_SL, negedge, 1'b0)
`scan_flop(SDFHx4_ASAP7_75t_SL, posedge, 1'b1)
`scan_flop(SDFLx4_ASAP7_75t_SL, negedge, 1'b0)
`set_reset_flop(DFFASRHQNx1_ASAP7_75t_SL)
