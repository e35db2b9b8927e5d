// Simulation model of the 256x64 SRAM macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] words [256];

  // A write replaces the word and leaves the read data as it was. The read
  // data also holds while the macro is not enabled.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

  // known controls on every access
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in}));
    end
  end

endmodule
