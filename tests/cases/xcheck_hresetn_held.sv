// hresetn is never asserted, so the AHB side keeps its power-up X
module xcheck_hresetn_held;
  initial force xcheck_tb.hresetn = 1'b1;
endmodule
