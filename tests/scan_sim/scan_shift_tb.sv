// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // Shift well past the longest chain, so that every comparison window holds the whole pattern
  localparam int PATTERN_BITS = 256;
  localparam int SLACK = 64;

  function automatic int longest();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] > longest) begin
        longest = LENGTH[k];
      end
    end
  endfunction

  localparam int CYCLES = longest() + SLACK + PATTERN_BITS;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  `include "dut.svh"

  always #5 shift_clock = ~shift_clock;

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "as sent";
  endfunction

  // Return whether chain k gives its pattern back after delay edges, inverted or not
  function automatic bit delivered(int k, int delay, bit inverted);
    for (int t = 0; t < PATTERN_BITS; t++) begin
      if (seen[k][t + delay - 1] != (pattern[k][t] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    failures = 0;

    // Fill each chain's pattern: a header of 1100 1010 0111 then a 16-bit LFSR seeded by the chain number
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr;
      logic [11:0] header;
      header = 12'b1100_1010_0111;
      lfsr = 16'hACE1 ^ 16'(k * 16'h1F35 + 1);
      for (int t = 0; t < CYCLES; t++) begin
        if (t < 12) begin
          pattern[k][t] = header[11 - t];
        end else begin
          pattern[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
    $display("scan: %0d chains, longest %0d, shifting %0d cycles at 10 ns", CHAINS, longest(), CYCLES);

    // Shift: drive on the falling edge, sample after the rising edge
    @(negedge shift_clock);
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
      end
    end

    // Find the delay of each chain and compare it with its length
    for (int k = 0; k < CHAINS; k++) begin
      int delay;
      bit inverted;
      delay = 0;
      inverted = 1'b0;
      for (int d = 1; d <= CYCLES - PATTERN_BITS + 1 && delay == 0; d++) begin
        for (int i = 0; i < 2; i++) begin
          if (delay == 0 && delivered(k, d, bit'(i))) begin
            delay = d;
            inverted = bit'(i);
          end
        end
      end
      if (delay == 0) begin
        $display("scan: chain %0d FAIL, pattern not seen at scan_out within %0d edges (length %0d)",
                 k, CYCLES - PATTERN_BITS + 1, LENGTH[k]);
        failures++;
      end else if (delay != LENGTH[k] || inverted != INVERTED[k]) begin
        $display("scan: chain %0d FAIL, pattern seen after %0d edges %s, expected %0d %s", k, delay,
                 polarity(inverted), LENGTH[k], polarity(INVERTED[k]));
        failures++;
      end else begin
        $display("scan: chain %0d pass, %0d bits seen after %0d edges %s", k, PATTERN_BITS, delay,
                 polarity(inverted));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
