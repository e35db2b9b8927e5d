// Window
module fde_window
  import fde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // beat events
  input  logic              event_valid,
  input  logic [7:0]        event_data,
  input  logic [10:0]       event_beat,
  input  logic [Y_BITS-1:0] event_line,
  input  logic [10:0]       event_centre_beat,
  input  logic [Y_BITS-1:0] event_centre_line,
  input  logic              event_centre_present,
  input  logic              input_busy_next,

  // lines y-1 to y-4 from the line buffer
  input  logic [31:0]       previous_rows,

  // rows at dy = -1 to 1, columns 1 to 10, for the table address, and all
  // five rows of 12 pixels three cycles later, row r at dy = r - 2
  output logic              window_valid,
  output logic [29:0]       window_inner,
  output logic [59:0]       window_rows_late,

  // results
  output logic              lane_valid,
  output logic [X_BITS-1:0] lane_x,
  output logic [Y_BITS-1:0] lane_y,
  output logic              fe_idle
);

  logic reset_q;

  logic wait_valid_q;
  logic wait_first_q;
  logic [7:0] wait_data_q;
  logic [10:0] wait_centre_q;
  logic [Y_BITS-1:0] wait_centre_line_q;
  logic wait_centre_present_q;
  logic [Y_BITS-1:0] wait_line_q;
  logic wait_clk;

  logic build_valid_q;
  logic build_first_q;
  logic [7:0] build_data_q;
  logic [10:0] build_centre_q;
  logic [Y_BITS-1:0] build_centre_line_q;
  logic build_centre_present_q;
  logic [Y_BITS-1:0] build_line_q;
  logic build_clk;

  logic [4:0] row_present;
  logic [7:0] new_row [5];
  logic [9:0] history_q [5];
  logic [59:0] window_rows;
  logic [11:0] window_next [5];
  logic [9:0] history_next [5];
  logic window_clk;
  logic [10:0] window_beat_q;
  logic [Y_BITS-1:0] window_line_q;

  logic [3:0] event_q;
  logic [4:0] centre_q;
  logic [59:0] rows5_q;
  logic [59:0] rows6_q;
  logic [59:0] rows7_q;
  logic [2:0] late_clk;
  logic [10:0] beat5_q;
  logic [10:0] beat6_q;
  logic [10:0] beat7_q;
  logic [10:0] beat8_q;
  logic [Y_BITS-1:0] line5_q;
  logic [Y_BITS-1:0] line6_q;
  logic [Y_BITS-1:0] line7_q;
  logic [Y_BITS-1:0] line8_q;
  logic [3:0] position_clk;

  // register the reset
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // wait two cycles for the line buffer read registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      wait_valid_q <= 1'b0;
      build_valid_q <= 1'b0;
    end else begin
      wait_valid_q <= event_valid;
      build_valid_q <= wait_valid_q;
    end
  end

  fde_clock_gate wait_gate (
    .clk(clk),
    .enable(event_valid),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_first_q <= (event_beat == '0);
    wait_data_q <= event_data;
    wait_centre_q <= event_centre_beat;
    wait_centre_line_q <= event_centre_line;
    wait_centre_present_q <= event_centre_present;
    wait_line_q <= event_line;
  end

  fde_clock_gate build_gate (
    .clk(clk),
    .enable(wait_valid_q),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_first_q <= wait_first_q;
    build_data_q <= wait_data_q;
    build_centre_q <= wait_centre_q;
    build_centre_line_q <= wait_centre_line_q;
    build_centre_present_q <= wait_centre_present_q;
    build_line_q <= wait_line_q;
  end

  // rows of the swath only; row 4 is the incoming line y
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_present[r] = (build_line_q >= Y_BITS'(4 - r));
    end
    row_present[4] = 1'b1;
    for (int r = 0; r < 4; r++) begin
      new_row[r] = previous_rows[8*(3-r) +: 8] & {8{row_present[r]}};
    end
    new_row[4] = build_data_q;
  end

  // The first beat of a line closes the last window of the line before, whose
  // right columns lie outside the line.
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      if (build_first_q) begin
        window_next[r] = {2'b00, history_q[r]};
        history_next[r] = {new_row[r], 2'b00};
      end else begin
        window_next[r] = {new_row[r][1:0], history_q[r]};
        history_next[r] = {new_row[r], history_q[r][9:8]};
      end
    end
  end

  // window and history registers
  fde_clock_gate window_gate (
    .clk(clk),
    .enable(build_valid_q),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < 5; r++) begin
      history_q[r] <= history_next[r];
      window_rows[12*r +: 12] <= window_next[r];
    end
    window_beat_q <= build_centre_q;
    window_line_q <= build_centre_line_q;
  end

  // valid chains from the window register to the lane outputs
  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_q <= '0;
      centre_q <= '0;
    end else begin
      event_q <= {event_q[2:0], build_valid_q};
      centre_q <= {centre_q[3:0], build_valid_q && build_centre_present_q};
    end
  end

  assign window_valid = centre_q[0];

  for (genvar r = 1; r <= 3; r++) begin : g_inner
    assign window_inner[10*(r-1) +: 10] = window_rows[12*r + 1 +: 10];
  end

  // window for the compare, held until the table entry is read
  for (genvar k = 0; k < 3; k++) begin : g_late
    fde_clock_gate late_gate (
      .clk(clk),
      .enable(centre_q[k]),
      .test_enable(scan_en),
      .gated_clk(late_clk[k])
    );
  end

  always_ff @(posedge late_clk[0]) begin
    rows5_q <= window_rows;
  end

  always_ff @(posedge late_clk[1]) begin
    rows6_q <= rows5_q;
  end

  always_ff @(posedge late_clk[2]) begin
    rows7_q <= rows6_q;
  end

  assign window_rows_late = rows7_q;

  // position of each window
  for (genvar k = 0; k < 4; k++) begin : g_position
    fde_clock_gate position_gate (
      .clk(clk),
      .enable(centre_q[k]),
      .test_enable(scan_en),
      .gated_clk(position_clk[k])
    );
  end

  always_ff @(posedge position_clk[0]) begin
    beat5_q <= window_beat_q;
    line5_q <= window_line_q;
  end

  always_ff @(posedge position_clk[1]) begin
    beat6_q <= beat5_q;
    line6_q <= line5_q;
  end

  always_ff @(posedge position_clk[2]) begin
    beat7_q <= beat6_q;
    line7_q <= line6_q;
  end

  always_ff @(posedge position_clk[3]) begin
    beat8_q <= beat7_q;
    line8_q <= line7_q;
  end

  assign lane_valid = centre_q[4];
  assign lane_x = {beat8_q, 3'b000};
  assign lane_y = line8_q;

  // idle: nothing from the pin register to the lane outputs next cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fe_idle <= 1'b1;
    end else begin
      fe_idle <= !(input_busy_next || wait_valid_q || build_valid_q || (|event_q));
    end
  end

endmodule
