// Swath control miter
module swath_miter
  import fde_pkg::*;
#(
  parameter int BANKS = 16,
  // bad input: a drop also where the crossbar's idle flag was high
  parameter bit BAD = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [11:0]        line_beats_register,
  input  logic [15:0]        swath_number_register,
  input  logic               list_done,
  input  logic               list_error,
  input  logic               swath_end,
  input  logic               flush_done,
  input  logic               fe_idle,
  input  logic               line_error,
  input  logic               comp_idle,
  input  logic               xbar_idle,
  input  logic               coll_idle,
  input  logic [BANKS-1:0]   bank_busy,
  input  logic [BANKS-1:0]   busy_drop,
  input  logic               scan_finished,
  input  logic               rule_busy,
  input  logic [2:0]         status_clear
);

  // Bound the busy drops
  // A copy of the swath control sees a bank's busy bit low where the
  // reference sees it high, within the bounds that bank_miter proves for the
  // bank without the input and queue term, with the crossbar's idle flag low
  // in the cycle before as crossbar_miter proves it. The swath control starts
  // from all zeros, which is in reset, so the reset history starts low.
  logic xbar_idle_q = 1'b0;
  logic rst_n_q = 1'b0;
  logic rst_n_q2 = 1'b0;
  logic [BANKS-1:0] busy_drop_q = '0;
  logic [BANKS-1:0] busy_drop_q2 = '0;

  always_ff @(posedge clk) begin
    xbar_idle_q <= xbar_idle;
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
    busy_drop_q <= busy_drop;
    busy_drop_q2 <= busy_drop_q;
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      if (busy_drop[k]) begin
        assume (bank_busy[k]);
        if (!BAD) begin
          assume (!xbar_idle_q);
        end
      end
      if (busy_drop_q[k]) begin
        assume ((bank_busy[k] && !busy_drop[k]) || !rst_n_q2);
      end
    end
  end

  // Compare the swath control with the copy
  typedef struct packed {
    logic load_accept;
    logic run;
    logic flush;
    logic [11:0] line_beats;
    logic [15:0] swath_number;
    logic scan_go;
    logic load_closing;
    logic swath_active;
    logic [2:0] state;
    logic status_done;
    logic status_list_error;
    logic status_line_error;
  } outputs_t;

  outputs_t out [2];

  fde_swath_control #(
    .BANKS(BANKS)
  ) reference (
    .clk(clk), .rst_n(rst_n), .enable(enable), .line_beats_register(line_beats_register),
    .swath_number_register(swath_number_register), .load_accept(out[0].load_accept), .list_done(list_done),
    .list_error(list_error), .run(out[0].run), .flush(out[0].flush), .line_beats(out[0].line_beats),
    .swath_end(swath_end), .flush_done(flush_done), .fe_idle(fe_idle), .line_error(line_error),
    .comp_idle(comp_idle), .xbar_idle(xbar_idle), .coll_idle(coll_idle), .bank_busy(bank_busy),
    .swath_number(out[0].swath_number), .scan_go(out[0].scan_go), .scan_finished(scan_finished),
    .rule_busy(rule_busy), .load_closing(out[0].load_closing), .swath_active(out[0].swath_active),
    .state(out[0].state), .status_done(out[0].status_done), .status_list_error(out[0].status_list_error),
    .status_line_error(out[0].status_line_error), .status_clear(status_clear)
  );

  fde_swath_control_changed #(
    .BANKS(BANKS)
  ) changed (
    .clk(clk), .rst_n(rst_n), .enable(enable), .line_beats_register(line_beats_register),
    .swath_number_register(swath_number_register), .load_accept(out[1].load_accept), .list_done(list_done),
    .list_error(list_error), .run(out[1].run), .flush(out[1].flush), .line_beats(out[1].line_beats),
    .swath_end(swath_end), .flush_done(flush_done), .fe_idle(fe_idle), .line_error(line_error),
    .comp_idle(comp_idle), .xbar_idle(xbar_idle), .coll_idle(coll_idle), .bank_busy(bank_busy & ~busy_drop),
    .swath_number(out[1].swath_number), .scan_go(out[1].scan_go), .scan_finished(scan_finished),
    .rule_busy(rule_busy), .load_closing(out[1].load_closing), .swath_active(out[1].swath_active),
    .state(out[1].state), .status_done(out[1].status_done), .status_list_error(out[1].status_list_error),
    .status_line_error(out[1].status_line_error), .status_clear(status_clear)
  );

  // Compare every output in every cycle
  always_comb begin
    assert (out[0] == out[1]);
  end

  // Keep the two in step
  // The quiet count of the copy may be one where the reference's is zero, two
  // cycles after a drop that made a quiet cycle.
  always_comb begin
    if (!BAD) begin
      assert (reference.reset_q == changed.reset_q);
      assert (reference.reset_q == rst_n_q);
      assert (reference.state == changed.state);
      assert (reference.list_ready == changed.list_ready);
      assert (reference.fe_idle_q == changed.fe_idle_q);
      assert (reference.comp_idle_q == changed.comp_idle_q);
      assert (reference.xbar_idle_q == changed.xbar_idle_q);
      assert (reference.xbar_idle_q == xbar_idle_q);
      assert (reference.coll_idle_q == changed.coll_idle_q);
      assert (changed.bank_busy_q == (reference.bank_busy_q & ~busy_drop_q));
      if (reference.quiet_count != changed.quiet_count) begin
        assert (reference.quiet_count == '0 && changed.quiet_count == 2'd1 && busy_drop_q2 != '0);
      end
    end
  end

  // Show a quiet cycle made in DRAIN
  always_comb begin
    cover (reference.state == 3'd3 && changed.quiet && !reference.quiet);
  end

endmodule
