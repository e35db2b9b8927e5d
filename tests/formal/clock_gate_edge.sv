// Clock gate model for the proofs
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // Hold the enable in a flop
  // The cell's latch is open while CLK is low, when GCLK is low anyway, so
  // GCLK shows only the enable held at the rising edge. A flop holds the same
  // value and leaves no loop through the latch once the clocks are turned into
  // logic. equal_clock_gate.sv proves that both give the same GCLK.
  always_ff @(posedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
