module fce_reset_sync #(
    parameter bit INTERFACE_COPIES = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n,
    output logic west_reset_n,
    output logic east_reset_n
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

  // One copy for the logic and one for each interface's reset gates, all
  // behind the resolved second stage so that every copy releases on the third
  // edge. They are kept apart because a merged copy could not stand beside
  // both interfaces.
  logic core_stage;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_stage <= 1'b0;
    else
      core_stage <= second;

  // test mode hands rst_n straight to the domain so the flops stay controllable
  assign reset_n = test_mode ? rst_n : core_stage;

  // interface copies
  if (INTERFACE_COPIES) begin : interfaces
    logic west_stage;
    logic east_stage;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        west_stage <= 1'b0;
      else
        west_stage <= second;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        east_stage <= 1'b0;
      else
        east_stage <= second;

    assign west_reset_n = test_mode ? rst_n : west_stage;
    assign east_reset_n = test_mode ? rst_n : east_stage;
  end else begin : no_interfaces
    assign west_reset_n = reset_n;
    assign east_reset_n = reset_n;
  end

endmodule
