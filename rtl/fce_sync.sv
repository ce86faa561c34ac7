module fce_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk)
    if (!reset_n) begin
      first <= '0;
      synced <= '0;
    end else begin
      first <= data;
      synced <= first;
    end

endmodule
