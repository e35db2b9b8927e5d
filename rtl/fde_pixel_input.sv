// Pixel input
module fde_pixel_input
  import fde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // pixel stream
  input  logic [7:0]        pix_tdata,
  input  logic              pix_tvalid,
  output logic              pix_tready,
  input  logic              pix_tlast,
  input  logic              pix_tuser,

  // swath control
  input  logic              run,
  input  logic              flush,
  input  logic [11:0]       line_beats,
  input  logic              fe_room,
  output logic              swath_end,
  output logic              flush_done,
  output logic              line_error,
  output logic              busy_next,

  // beat events
  output logic              event_valid,
  output logic              event_tail,
  output logic [7:0]        event_data,
  output logic [10:0]       event_beat,
  output logic              event_last_word,
  output logic [7:0]        event_next_word,
  output logic [Y_BITS-1:0] event_line,
  output logic [10:0]       event_centre_beat,
  output logic [Y_BITS-1:0] event_centre_line,
  output logic              event_centre_present
);

  logic reset_q;

  logic [7:0] data_q;
  logic valid_q;
  logic last_q;
  logic user_q;
  logic ready_q;
  logic ready_seen_q;
  logic ready_next;
  logic taken;

  logic run_q;
  logic run_held_q;
  logic flush_q;
  logic run_start;
  logic [11:0] line_last_q;
  logic ended_q;
  logic flushed_q;
  logic [1:0] flush_lines;
  logic [10:0] beat_count;

  logic skid_valid_q;
  logic [7:0] skid_data_q;
  logic skid_last_q;

  logic pin_event;
  logic skid_store;
  logic skid_event;
  logic flush_ready;
  logic flush_event;
  logic tail_event;
  logic stream_event;
  logic beat_event;
  logic any_event;
  logic skid_selected;
  logic [7:0] stream_data;
  logic stream_last;
  logic at_last_beat;
  logic in_last_word;
  logic end_now;

  logic event_last_beat;
  logic [Y_BITS-1:0] centre_count;

  // register the reset
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // Hold the checks off until a whole reset
  // Only these two get start values, so that a random start state cannot arm the checks. Until the reset reaches this
  // unit, its reset register holds what the reset pipeline started with, so only a run of four reset cycles, longer
  // than that pipeline, arms them. They feed only assertions.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run_q = 3'd0;
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      reset_run_q <= 3'd0;
    end else if (reset_run_q != 3'd4) begin
      reset_run_q <= reset_run_q + 3'd1;
    end
    if (reset_q && reset_run_q == 3'd3) begin
      reset_seen_q <= 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    data_q <= pix_tdata;
    last_q <= pix_tlast;
    user_q <= pix_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q <= pix_tvalid;
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
    end
  end

  assign pix_tready = ready_q;
  assign taken = valid_q && ready_seen_q;

  // swath state, registered here because the swath control lies far away
  always_ff @(posedge clk) begin
    if (reset_q) begin
      run_q <= 1'b0;
      run_held_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      run_q <= run;
      run_held_q <= run_q;
      flush_q <= flush;
    end
  end

  assign run_start = run_q && !run_held_q;

  always_ff @(posedge clk) begin
    line_last_q <= line_beats - 12'd1;
  end

  // event sources
  // A beat taken after the swath's last beat goes to the skid register. It
  // re-enters as the first beat of the next RUN, once line_last_q holds the
  // new line length, and pix_tready stays low until it has.
  assign pin_event = taken && !ended_q;
  assign skid_store = taken && ended_q;
  assign skid_event = run_q && run_held_q && !ended_q && skid_valid_q && fe_room;
  assign flush_ready = flush_q && !flushed_q && fe_room;
  assign flush_event = flush_ready && (flush_lines != 2'd2);
  assign tail_event = flush_ready && (flush_lines == 2'd2);
  assign stream_event = pin_event || skid_event;
  assign beat_event = stream_event || flush_event;
  assign any_event = beat_event || tail_event;

  // The data fields of the event register load every cycle, selected by
  // registers alone, so run and fe_room reach only the valid bit, ready and
  // the beat count.
  assign skid_selected = skid_valid_q && !ended_q;
  assign stream_data = skid_selected ? skid_data_q : data_q;
  assign stream_last = skid_selected ? skid_last_q : last_q;

  // position in the line
  assign at_last_beat = ({1'b0, beat_count} == line_last_q);
  assign in_last_word = ({1'b0, beat_count[10:3]} == line_last_q[11:3]);

  // A skid beat is the first of its line, so only a pin beat ends a swath.
  assign end_now = pin_event && at_last_beat && user_q;

  // count beats and flush lines
  always_ff @(posedge clk) begin
    if (reset_q || run_start) begin
      beat_count <= '0;
      flush_lines <= '0;
    end else if (beat_event) begin
      if (at_last_beat) begin
        beat_count <= '0;
        if (flush_event) begin
          flush_lines <= flush_lines + 1'b1;
        end
      end else begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // swath end and flush state
  always_ff @(posedge clk) begin
    if (reset_q || run_start) begin
      ended_q <= 1'b0;
    end else if (end_now) begin
      ended_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || !flush_q) begin
      flushed_q <= 1'b0;
    end else if (tail_event) begin
      flushed_q <= 1'b1;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      skid_valid_q <= 1'b0;
    end else if (skid_store) begin
      skid_valid_q <= 1'b1;
    end else if (skid_event) begin
      skid_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_store) begin
      skid_data_q <= data_q;
      skid_last_q <= last_q;
    end
  end

  // ready for the next cycle
  assign ready_next = run_q && run_held_q && !ended_q && !end_now && !skid_valid_q && fe_room;

  // event register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= any_event;
    end
  end

  always_ff @(posedge clk) begin
    event_tail <= (flush_lines == 2'd2);
    event_data <= (skid_selected || (taken && !ended_q)) ? stream_data : 8'h00;
    event_beat <= beat_count;
    event_last_beat <= at_last_beat;
    event_last_word <= in_last_word;
    event_next_word <= in_last_word ? 8'd0 : beat_count[10:3] + 8'd1;
  end

  // Lines are counted behind the event register, from registered flags only.
  // centre_count runs two lines behind, and each window is centred on the
  // event before its own.
  always_ff @(posedge clk) begin
    if (reset_q || run_start) begin
      event_line <= '0;
      centre_count <= '1 - 1'b1;
      event_centre_present <= 1'b0;
    end else if (event_valid && !event_tail) begin
      if (event_last_beat) begin
        event_line <= event_line + 1'b1;
        centre_count <= centre_count + 1'b1;
      end
      event_centre_present <= (event_line[Y_BITS-1:1] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && !event_tail) begin
      event_centre_beat <= event_beat;
      event_centre_line <= centre_count;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (reset_q) begin
      swath_end <= 1'b0;
      flush_done <= 1'b0;
      line_error <= 1'b0;
    end else begin
      swath_end <= end_now;
      flush_done <= tail_event;
      line_error <= stream_event && (stream_last != at_last_beat);
    end
  end

  // A beat can enter the pin register next cycle while pix_tready is high.
  assign busy_next = ready_q || any_event || event_valid;

  // one source at a time
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(pin_event && (skid_event || flush_ready)));
      assert (!(skid_store && skid_valid_q));
    end
  end

endmodule
