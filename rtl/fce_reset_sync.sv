module fce_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n
);

  logic first;
  logic second;

  // asynchronous assertion, release on the second rising edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end

  // test mode hands rst_n straight to the domain so the flops stay controllable
  assign reset_n = test_mode ? rst_n : second;

endmodule
