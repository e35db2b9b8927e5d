// Front end
module fde_front_end
  import fde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // pixel stream
  input  logic [7:0]           pix_tdata,
  input  logic                 pix_tvalid,
  output logic                 pix_tready,
  input  logic                 pix_tlast,
  input  logic                 pix_tuser,

  // swath control
  input  logic                 run,
  input  logic                 flush,
  input  logic [11:0]          line_beats,
  input  logic                 fe_room,
  output logic                 swath_end,
  output logic                 flush_done,
  output logic                 fe_idle,
  output logic                 line_error,

  // lane results
  output logic                 lane_valid,
  output logic [8*CLASS_BITS-1:0]  lane_class,
  output logic [8*ORIENT_BITS-1:0] lane_orient,
  output logic [X_BITS-1:0]    lane_x,
  output logic [Y_BITS-1:0]    lane_y,

  // rule table access
  input  logic                 rule_req,
  input  logic                 rule_we,
  input  logic [7:0]           rule_addr,
  input  logic [7:0]           rule_lanes,
  input  logic [63:0]          rule_wdata,
  output logic                 rule_ack,
  output logic [63:0]          rule_rdata
);

  logic input_busy_next;
  logic event_valid;
  logic event_tail;
  logic [7:0] event_data;
  logic [10:0] event_beat;
  logic event_last_word;
  logic [7:0] event_next_word;
  logic [Y_BITS-1:0] event_line;
  logic [10:0] event_centre_beat;
  logic [Y_BITS-1:0] event_centre_line;
  logic event_centre_present;

  logic [31:0] previous_rows;

  logic window_valid;
  logic [29:0] window_inner;
  logic [59:0] window_rows_late;

  logic [7:0] lane_neighbours [8];
  logic [24:0] lane_window_late [8];
  logic [7:0] lane_ack;
  logic [63:0] lane_rdata [8];

  fde_pixel_input pixel_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .run(run),
    .flush(flush),
    .line_beats(line_beats),
    .fe_room(fe_room),
    .swath_end(swath_end),
    .flush_done(flush_done),
    .line_error(line_error),
    .busy_next(input_busy_next),
    .event_valid(event_valid),
    .event_tail(event_tail),
    .event_data(event_data),
    .event_beat(event_beat),
    .event_last_word(event_last_word),
    .event_next_word(event_next_word),
    .event_line(event_line),
    .event_centre_beat(event_centre_beat),
    .event_centre_line(event_centre_line),
    .event_centre_present(event_centre_present)
  );

  fde_line_buffer line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_tail(event_tail),
    .event_data(event_data),
    .event_beat(event_beat),
    .event_last_word(event_last_word),
    .event_next_word(event_next_word),
    .event_slot(event_line[1:0]),
    .previous_rows(previous_rows)
  );

  fde_window window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_beat(event_beat),
    .event_line(event_line),
    .event_centre_beat(event_centre_beat),
    .event_centre_line(event_centre_line),
    .event_centre_present(event_centre_present),
    .input_busy_next(input_busy_next),
    .previous_rows(previous_rows),
    .window_valid(window_valid),
    .window_inner(window_inner),
    .window_rows_late(window_rows_late),
    .lane_valid(lane_valid),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .fe_idle(fe_idle)
  );

  // lane i sees columns i to i + 4 of each row
  for (genvar i = 0; i < 8; i++) begin : g_lane
    for (genvar r = 0; r < 5; r++) begin : g_row
      assign lane_window_late[i][5*r +: 5] = window_rows_late[12*r + i +: 5];
    end

    assign lane_neighbours[i][2:0] = window_inner[10*0 + i +: 3];
    assign lane_neighbours[i][3] = window_inner[10*1 + i];
    assign lane_neighbours[i][4] = window_inner[10*1 + i + 2];
    assign lane_neighbours[i][7:5] = window_inner[10*2 + i +: 3];

    fde_rule_lane #(
      .LANE(i)
    ) rule_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .window_valid(window_valid),
      .neighbours(lane_neighbours[i]),
      .window_late(lane_window_late[i]),
      .feature_class(lane_class[CLASS_BITS*i +: CLASS_BITS]),
      .feature_orient(lane_orient[ORIENT_BITS*i +: ORIENT_BITS]),
      .rule_req(rule_req),
      .rule_we(rule_we),
      .rule_addr(rule_addr),
      .rule_lanes(rule_lanes),
      .rule_wdata(rule_wdata),
      .rule_ack(lane_ack[i]),
      .rule_rdata(lane_rdata[i])
    );
  end

  // only the lowest selected lane returns read data
  always_comb begin
    rule_rdata = '0;
    for (int i = 0; i < 8; i++) begin
      rule_rdata = rule_rdata | lane_rdata[i];
    end
  end

  assign rule_ack = |lane_ack;

endmodule
