// Tag count of the compactor

`timescale 1ns/1ps

// Counts that the bench reads back
package fde_unit_checks_pkg;
  bit compactor_bound = 0;
  int tags_in_flight = 0;
  int tags_peak = 0;
  longint tag_stall_cycles = 0;

  // lookups at the crossbar
  bit lookups_bound = 0;
  longint pair_cycles = 0;
  longint pair_followed = 0;

  // Start a new peak and stall count from the tags now in flight
  function automatic void restart_tag_count();
    tags_peak = tags_in_flight;
    tag_stall_cycles = 0;
  endfunction
endpackage

// The tag count comes from the unit's ports alone, so it does not trust the unit's own counter
module fde_compactor_checks #(
  parameter int TAGS = 32
) (
  input logic                    clk,
  input logic                    reset,
  input logic                    armed,
  input logic [2:0]              window_count,
  input logic [1:0]              send_valid,
  input logic [1:0]              retire_count
);
  import fde_unit_checks_pkg::*;

  initial compactor_bound = 1;

  // Count features sent and not yet retired
  always @(posedge clk) begin
    if (reset) begin
      tags_in_flight = 0;
    end else begin
      tags_in_flight += int'(send_valid[0]) + int'(send_valid[1]) - int'(retire_count);
      if (tags_in_flight > tags_peak) tags_peak = tags_in_flight;
      if (tags_in_flight == TAGS && window_count != '0) tag_stall_cycles++;
      if (armed)
        assert (tags_in_flight >= 0 && tags_in_flight <= TAGS)
          else $error("%0d features in flight, with %0d tags", tags_in_flight, TAGS);
    end
  end
endmodule
