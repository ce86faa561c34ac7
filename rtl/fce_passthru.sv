module fce_passthru (
    input  logic         clk,
    input  logic [551:0] l2rtn_in,
    output logic [551:0] l2rtn_out
);

  logic [551:0] stage;

  // no reset, so the neighbour's traffic passes during either reset
  always_ff @(posedge clk) begin
    stage <= l2rtn_in;
    l2rtn_out <= stage;
  end

endmodule
