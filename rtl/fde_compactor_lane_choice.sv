// Compactor lane choice
module fde_compactor_lane_choice (
  input  logic [7:0] pending,
  output logic [7:0] first,
  output logic [7:0] second
);

  logic [7:0] rest;

  // Serve the lowest lanes first
  always_comb begin
    first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pending[i]) begin
        first = 8'(1 << i);
      end
    end
    rest = pending & ~first;
    second = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rest[i]) begin
        second = 8'(1 << i);
      end
    end
  end

endmodule
