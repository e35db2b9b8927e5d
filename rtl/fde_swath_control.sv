// Swath control
module fde_swath_control
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // configuration registers (bus_clk flops)
  input  logic               enable,
  input  logic [11:0]        line_beats_register,
  input  logic [15:0]        swath_number_register,

  // list loader
  output logic               load_accept,
  input  logic               list_done,
  input  logic               list_error,

  // front end
  output logic               run,
  output logic               flush,
  output logic [11:0]        line_beats,
  input  logic               swath_end,
  input  logic               flush_done,
  input  logic               fe_idle,
  input  logic               line_error,

  // back end and banks
  input  logic               comp_idle,
  input  logic               xbar_idle,
  input  logic               coll_idle,
  input  logic [BANKS-1:0]   bank_busy,
  output logic [15:0]        swath_number,
  output logic               scan_go,
  input  logic               scan_finished,

  // rule access interlock
  input  logic               rule_busy,
  output logic               load_closing,
  output logic               swath_active,

  // status
  output logic [2:0]         state,
  output logic               status_done,
  output logic               status_list_error,
  output logic               status_line_error,
  input  logic [2:0]         status_clear
);

  localparam logic [2:0] LOAD = 3'd0;
  localparam logic [2:0] RUN = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] SCAN = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  // Quiet cycles that end DRAIN. Every item in flight shows in at least one
  // idle flag in every cycle except one: the last beat sits in lane_valid
  // after fe_idle has risen and before comp_idle has fallen. Every flag
  // passes the same input register here, so two quiet cycles in a row are
  // enough. Four leave room for a unit whose flag gains a register.
  localparam int DRAIN_QUIET = 4;
  localparam int QUIET_BITS = $clog2(DRAIN_QUIET);

  logic reset_q;
  logic list_ready;
  logic go_run;
  logic [2:0] state_next;
  logic fe_idle_q;
  logic comp_idle_q;
  logic xbar_idle_q;
  logic coll_idle_q;
  logic [BANKS-1:0] bank_busy_q;
  logic quiet;
  logic [QUIET_BITS-1:0] quiet_count;
  logic drained;

  // register the reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // register the idle flags
  always_ff @(posedge clk) begin
    fe_idle_q <= fe_idle;
    comp_idle_q <= comp_idle;
    xbar_idle_q <= xbar_idle;
    coll_idle_q <= coll_idle;
    bank_busy_q <= bank_busy;
  end

  assign quiet = fe_idle_q && comp_idle_q && xbar_idle_q && coll_idle_q && !(|bank_busy_q);
  assign drained = quiet && (quiet_count == QUIET_BITS'(DRAIN_QUIET - 1));

  // count quiet cycles in DRAIN
  always_ff @(posedge clk) begin
    if (!reset_q || state != DRAIN || !quiet) begin
      quiet_count <= '0;
    end else if (!drained) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // a rule access in progress holds the change to RUN
  assign load_closing = (state == LOAD) && (list_done || list_ready);
  assign go_run = load_closing && !rule_busy;

  // The list port opens in the first cycle out of reset, so accept is not
  // registered again here.
  assign load_accept = (state == LOAD) && !load_closing && enable;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (go_run) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (swath_end) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (scan_finished) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = LOAD;
      end
      default: begin
        state_next = LOAD;
      end
    endcase
  end

  // state and its decoded outputs
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state <= LOAD;
      list_ready <= 1'b0;
      run <= 1'b0;
      flush <= 1'b0;
      scan_go <= 1'b0;
      swath_active <= 1'b0;
    end else begin
      state <= state_next;
      list_ready <= load_closing && !go_run;
      run <= (state_next == RUN);
      flush <= (state_next == FLUSH);
      scan_go <= (state == DRAIN) && drained;
      swath_active <= (state_next == RUN) || (state_next == FLUSH) || (state_next == DRAIN);
    end
  end

  // configuration copy
  // The copy follows the registers through LOAD and holds from the change
  // to RUN on, which keeps the change to RUN off its enable path.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      line_beats <= 12'd2048;
      swath_number <= '0;
    end else if (state == LOAD) begin
      line_beats <= line_beats_register;
      swath_number <= swath_number_register;
    end
  end

  // sticky status; a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      status_done <= 1'b0;
      status_list_error <= 1'b0;
      status_line_error <= 1'b0;
    end else begin
      status_done <= (status_done && !status_clear[0]) || (state == DONE);
      status_list_error <= (status_list_error && !status_clear[1]) || list_error;
      status_line_error <= (status_line_error && !status_clear[2]) || line_error;
    end
  end

endmodule
