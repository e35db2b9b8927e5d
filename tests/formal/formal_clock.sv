// Clock source for the proofs, as a black box to the SystemVerilog reader
(* blackbox *)
module formal_clock_source (
  output logic clk
);
endmodule
