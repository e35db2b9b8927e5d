// Tag count bound into the compactor
// The project's own runs of the bench add this file; the sign-off runs leave it out, since it reaches inside the
// design. A netlist without the unit leaves the bind without a target, and the simulators then skip it.

bind fde_compactor fde_compactor_checks #(
  .TAGS(TAGS)
) u_unit_checks (
  .clk(clk),
  .reset(reset_q),
  .armed(reset_seen_q && !reset_q),
  .window_count(window_count_q),
  .send_valid(send_valid_q),
  .retire_count(retire_count)
);
