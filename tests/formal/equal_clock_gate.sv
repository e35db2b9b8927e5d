// Clock gate models compared
module equal_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable
);

  logic gated_cell;
  logic gated_edge;

  // Run the cell model and the flop model side by side
  // run.sh renames the flop model to clock_gate_edge, and for the bad input
  // moves its flop to the falling edge.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_cell)
  );

  clock_gate_edge u_edge (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_edge)
  );

  // Compare the gated clocks, and the held enables while the latch is shut
  always_comb begin
    assert (gated_cell == gated_edge);
    if (clk) begin
      assert (u_cell.enable_latched == u_edge.enable_held);
    end
  end

endmodule
