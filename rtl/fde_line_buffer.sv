// Line buffer
module fde_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beat events
  input  logic        event_valid,
  input  logic        event_tail,
  input  logic [7:0]  event_data,
  input  logic [10:0] event_beat,
  input  logic        event_last_word,
  input  logic [7:0]  event_next_word,
  input  logic [1:0]  event_slot,

  // beat of lines y-1 to y-4, two cycles after the event
  output logic [31:0] previous_rows
);

  logic reset_q;

  logic beat;
  logic word_end;
  logic [55:0] collect_q;
  logic [63:0] write_data_q;
  logic [1:0] capture_slot_q;

  logic word_end_q;
  logic [1:0] write_slot_q;
  logic [7:0] write_word_q;
  logic [3:0] memory_enable_q;
  logic memory_write_q;
  logic [7:0] memory_address_q;
  logic capture_q;

  logic [63:0] read_data [4];
  logic [63:0] read_word_q [4];

  logic [2:0] column_q;
  logic [7:0] column_select_q;

  logic collect_clk;
  logic write_data_clk;
  logic read_word_clk;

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

  assign beat = event_valid && !event_tail;
  assign word_end = beat && (event_beat[2:0] == 3'd7);

  // collect the first seven beats of a word
  fde_clock_gate collect_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(scan_en),
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_q <= {event_data, collect_q[55:8]};
  end

  // word to write, held for eight beats
  fde_clock_gate write_data_gate (
    .clk(clk),
    .enable(word_end),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= {event_data, collect_q};
  end

  // The last beat of word w reads word w + 1 of every macro in the next
  // cycle and writes word w of this line into the macro of line y - 4 in
  // the cycle after. The read data is registered before that write.
  always_ff @(posedge clk) begin
    if (word_end) begin
      write_slot_q <= event_slot;
      write_word_q <= event_beat[10:3];
      capture_slot_q <= event_slot + {1'b0, event_last_word};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_end_q <= 1'b0;
      memory_enable_q <= '0;
      memory_write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      word_end_q <= word_end;
      capture_q <= word_end_q;
      if (word_end) begin
        memory_enable_q <= 4'b1111;
        memory_write_q <= 1'b0;
      end else if (word_end_q) begin
        memory_enable_q <= 4'b0001 << write_slot_q;
        memory_write_q <= 1'b1;
      end else begin
        memory_enable_q <= '0;
        memory_write_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      memory_address_q <= event_next_word;
    end else if (word_end_q) begin
      memory_address_q <= write_word_q;
    end
  end

  // line macros
  for (genvar m = 0; m < 4; m++) begin : g_line
    fde_sram_256x64 line_memory (
      .clk(clk),
      .enable(memory_enable_q[m]),
      .write(memory_write_q),
      .address(memory_address_q),
      .write_data(write_data_q),
      .read_data(read_data[m])
    );
  end

  // read registers, word d - 1 from line y - d of the next word's line
  fde_clock_gate read_word_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    for (int d = 1; d <= 4; d++) begin
      read_word_q[d-1] <= read_data[2'(capture_slot_q - 2'(d))];
    end
  end

  // delay the column to the read registers
  always_ff @(posedge clk) begin
    column_q <= event_beat[2:0];
    column_select_q <= 8'b0000_0001 << column_q;
  end

  // select the beat's byte of each line
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      previous_rows[8*d +: 8] = '0;
      for (int k = 0; k < 8; k++) begin
        previous_rows[8*d +: 8] = previous_rows[8*d +: 8] | (read_word_q[d][8*k +: 8] & {8{column_select_q[k]}});
      end
    end
  end

  // single-port use
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(word_end && word_end_q));
    end
  end

endmodule
