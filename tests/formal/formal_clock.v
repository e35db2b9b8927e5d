// Clock source for the proofs
module formal_clock_source (
  output reg clk
);

  initial clk = 1'b0;

  // Toggle in every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
