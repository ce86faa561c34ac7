module fce_sum #(
    parameter int WIDTH = 35
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry,
    output logic [WIDTH-1:0] sum
);

  assign sum = a + b + WIDTH'(carry);

endmodule
