// Feature compactor
module fde_compactor
  import fde_pkg::*;
#(
  parameter int BANKS = 16,
  parameter int BEAT_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lane results
  input  logic                          lane_valid,
  input  logic [8*CLASS_BITS-1:0]       lane_class,
  input  logic [8*ORIENT_BITS-1:0]      lane_orient,
  input  logic [X_BITS-1:0]             lane_x,
  input  logic [Y_BITS-1:0]             lane_y,
  output logic                          fe_room,

  // bank takes and tag retirements
  input  logic [BANKS-1:0]              bank_take,
  input  logic [1:0]                    retire_count,

  // features sent
  output logic [1:0]                    send_valid,
  output logic [1:0][TAG_BITS-1:0]      send_tag,
  output logic [1:0][X_BITS-1:0]        send_x,
  output logic [1:0][Y_BITS-1:0]        send_y,
  output logic [1:0][CLASS_BITS-1:0]    send_class,
  output logic [1:0][ORIENT_BITS-1:0]   send_orient,
  output logic [1:0][3:0]               send_used,
  output logic [1:0][3:0][3:0]          send_bank,

  output logic                          comp_idle
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int POINTER_BITS = $clog2(BEAT_DEPTH);
  localparam int WINDOW = 4;
  localparam int BEAT_X_BITS = X_BITS - 3;
  localparam int COUNT_LIMIT = STOP_THRESHOLD + 1;

  typedef struct packed {
    logic [8*ORIENT_BITS-1:0] orient;
    logic [8*CLASS_BITS-1:0] class_id;
    logic [BEAT_X_BITS-1:0] beat_x;
    logic [Y_BITS-1:0] y;
  } beat_t;

  typedef struct packed {
    logic [BANKS-1:0] need;
    logic [3:0][3:0] bank;
    logic [3:0] used;
    logic [ORIENT_BITS-1:0] orient;
    logic [CLASS_BITS-1:0] class_id;
    logic [X_BITS-1:0] x;
    logic [Y_BITS-1:0] y;
  } feature_t;

  function automatic logic [BANKS-1:0] bank_bit(input logic [BANK_BITS-1:0] bank);
    bank_bit = '0;
    bank_bit[bank] = 1'b1;
  endfunction

  // Register the reset
  logic reset_q;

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

  // Register the lane results of beats with a feature
  logic [7:0] lane_present;
  logic in_valid_q;
  beat_t in_beat_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_present[i] = (lane_class[CLASS_BITS*i +: CLASS_BITS] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= lane_valid && (lane_present != '0);
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q.orient <= lane_orient;
    in_beat_q.class_id <= lane_class;
    in_beat_q.beat_x <= lane_x[X_BITS-1:3];
    in_beat_q.y <= lane_y;
  end

  // Beat FIFO
  beat_t fifo_data [BEAT_DEPTH];
  beat_t fifo_head;
  logic [7:0] head_present;
  logic [POINTER_BITS-1:0] fifo_write_q;
  logic [POINTER_BITS-1:0] fifo_read_q;
  logic [POINTER_BITS:0] fifo_count_q;
  logic [POINTER_BITS:0] fifo_count_next;
  logic fifo_empty;
  logic fifo_full;
  logic head_load;
  logic fe_room_q;

  function automatic logic [POINTER_BITS-1:0] fifo_next(input logic [POINTER_BITS-1:0] index);
    fifo_next = (index == POINTER_BITS'(BEAT_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign fifo_empty = (fifo_count_q == '0);
  assign fifo_full = (fifo_count_q == (POINTER_BITS+1)'(BEAT_DEPTH));
  assign fifo_count_next = fifo_count_q + {{POINTER_BITS{1'b0}}, in_valid_q} - {{POINTER_BITS{1'b0}}, head_load};
  assign fifo_head = fifo_data[fifo_read_q];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_present[i] = (fifo_head.class_id[CLASS_BITS*i +: CLASS_BITS] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_next;
      if (in_valid_q) begin
        fifo_write_q <= fifo_next(fifo_write_q);
      end
      if (head_load) begin
        fifo_read_q <= fifo_next(fifo_read_q);
      end
    end
  end

  // Clock each entry only when it is written
  for (genvar e = 0; e < BEAT_DEPTH; e++) begin : g_fifo
    logic entry_clock;
    beat_t entry_q;

    fde_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid_q && (fifo_write_q == POINTER_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= in_beat_q;
    end

    assign fifo_data[e] = entry_q;
  end

  // Keep one entry more than FE_BEATS free, for the beat in the input register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fe_room_q <= 1'b0;
    end else begin
      fe_room_q <= (BEAT_DEPTH - int'(fifo_count_next)) >= (FE_BEATS + 1);
    end
  end

  assign fe_room = fe_room_q;

  // Lookup geometry of the beat at the FIFO head
  logic [CX_BITS-1:0] beat_cx;
  logic [CY_BITS-1:0] beat_cy;
  logic [CX_BITS-1:0] side_cx;
  logic [CY_BITS-1:0] vertical_cy;
  logic to_left;
  logic to_right;
  logic beat_vertical;
  logic [3:0][3:0] beat_bank;
  logic [7:0] beat_side_lanes;
  logic [3:0][BANKS-1:0] beat_bank_bit;
  logic [BANKS-1:0] need_base;
  logic [BANKS-1:0] need_side;

  always_comb begin
    beat_cx = fifo_head.beat_x[BEAT_X_BITS-1:1];
    beat_cy = fifo_head.y[Y_BITS-1:4];
    to_left = !fifo_head.beat_x[0] && (beat_cx != '0);
    to_right = fifo_head.beat_x[0] && (beat_cx != '1);
    beat_vertical = ((fifo_head.y[3:0] <= 4'd1) && (beat_cy != '0))
                 || ((fifo_head.y[3:0] >= 4'd14) && (beat_cy != '1));
    side_cx = fifo_head.beat_x[0] ? beat_cx + 1'b1 : beat_cx - 1'b1;
    vertical_cy = fifo_head.y[3] ? beat_cy + 1'b1 : beat_cy - 1'b1;
    beat_bank[0] = bank_of(beat_cx, beat_cy, BANK_BITS);
    beat_bank[1] = bank_of(side_cx, beat_cy, BANK_BITS);
    beat_bank[2] = bank_of(beat_cx, vertical_cy, BANK_BITS);
    beat_bank[3] = bank_of(side_cx, vertical_cy, BANK_BITS);
    beat_side_lanes = to_left ? 8'h03 : (to_right ? 8'hc0 : 8'h00);
    for (int i = 0; i < 4; i++) begin
      beat_bank_bit[i] = bank_bit(beat_bank[i][BANK_BITS-1:0]);
    end
    need_base = beat_bank_bit[0] | (beat_vertical ? beat_bank_bit[2] : '0);
    need_side = beat_bank_bit[1] | (beat_vertical ? beat_bank_bit[3] : '0);
  end

  // Head beat register
  logic head_valid_q;
  logic [8*CLASS_BITS-1:0] head_class_q;
  logic [8*ORIENT_BITS-1:0] head_orient_q;
  logic [BEAT_X_BITS-1:0] head_beat_x_q;
  logic [Y_BITS-1:0] head_y_q;
  logic [7:0] head_pending_q;
  logic [3:0][3:0] head_bank_q;
  logic [7:0] head_side_lanes_q;
  logic head_vertical_q;
  logic [BANKS-1:0] head_need_base_q;
  logic [BANKS-1:0] head_need_side_q;

  // Lane choice
  logic [7:0] first_lane;
  logic [7:0] second_lane;
  logic [1:0][7:0] chosen_lane;
  logic [2:0] window_count_q;
  logic take_first;
  logic take_second;
  logic [7:0] pending_next;
  logic head_done;

  fde_compactor_lane_choice u_lane_choice (
    .pending(head_pending_q),
    .first(first_lane),
    .second(second_lane)
  );

  assign chosen_lane[0] = first_lane;
  assign chosen_lane[1] = second_lane;

  // Take up to two features into the window, against its room at the start of the cycle
  assign take_first = head_valid_q && (first_lane != '0) && (window_count_q <= 3'(WINDOW - 1));
  assign take_second = take_first && (second_lane != '0) && (window_count_q <= 3'(WINDOW - 2));
  assign pending_next = head_pending_q & ~(take_first ? first_lane : 8'h00) & ~(take_second ? second_lane : 8'h00);
  assign head_done = !head_valid_q || (pending_next == '0);
  assign head_load = head_done && !fifo_empty;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid_q <= 1'b0;
      head_pending_q <= '0;
    end else if (head_done) begin
      head_valid_q <= !fifo_empty;
      head_pending_q <= fifo_empty ? 8'h00 : head_present;
    end else begin
      head_pending_q <= pending_next;
    end
  end

  logic head_clock;

  fde_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_class_q <= fifo_head.class_id;
    head_orient_q <= fifo_head.orient;
    head_beat_x_q <= fifo_head.beat_x;
    head_y_q <= fifo_head.y;
    head_bank_q <= beat_bank;
    head_side_lanes_q <= beat_side_lanes;
    head_vertical_q <= beat_vertical;
    head_need_base_q <= need_base;
    head_need_side_q <= need_side;
  end

  // Features of the chosen lanes
  feature_t new_feature [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [2:0] lane_number;
      logic side;
      lane_number = '0;
      new_feature[f].class_id = '0;
      new_feature[f].orient = '0;
      for (int i = 0; i < 8; i++) begin
        if (chosen_lane[f][i]) begin
          lane_number = 3'(i);
          new_feature[f].class_id = head_class_q[CLASS_BITS*i +: CLASS_BITS];
          new_feature[f].orient = head_orient_q[ORIENT_BITS*i +: ORIENT_BITS];
        end
      end
      side = ((chosen_lane[f] & head_side_lanes_q) != '0);
      new_feature[f].x = {head_beat_x_q, lane_number};
      new_feature[f].y = head_y_q;
      new_feature[f].used = {side && head_vertical_q, head_vertical_q, side, 1'b1};
      new_feature[f].bank = head_bank_q;
      new_feature[f].need = head_need_base_q | (side ? head_need_side_q : '0);
    end
  end

  // Feature window
  feature_t window_data [WINDOW];
  logic [1:0] window_head_q;
  logic [1:0] window_tail;

  assign window_tail = window_head_q + window_count_q[1:0];

  for (genvar p = 0; p < WINDOW; p++) begin : g_window
    logic write_first;
    logic write_second;
    logic entry_clock;
    feature_t entry_q;

    assign write_first = take_first && (window_tail == 2'(p));
    assign write_second = take_second && ((window_tail + 2'd1) == 2'(p));

    fde_clock_gate u_gate (
      .clk(clk),
      .enable(write_first || write_second),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_first ? new_feature[0] : new_feature[1];
    end

    assign window_data[p] = entry_q;
  end

  // Stop rule
  logic [BANKS-1:0][2:0] bank_count_q;
  logic [BANKS-1:0] take_q;
  logic [BANKS-1:0] below;
  feature_t candidate [2];
  logic clear_first;
  logic clear_second;
  logic slots_fit;
  logic [TAG_BITS:0] tags_used_q;
  logic [TAG_BITS-1:0] tag_next_q;
  logic tag_for_first;
  logic tag_for_second;
  logic send_first;
  logic send_second;
  logic [1:0] send_count;

  assign candidate[0] = window_data[window_head_q];
  assign candidate[1] = window_data[window_head_q + 2'd1];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      below[k] = (bank_count_q[k] < 3'(STOP_THRESHOLD));
    end
  end

  // Only at 4 banks can two lookups of one feature share a bank (own and vertical, side and diagonal)
  logic [1:0][BANKS-1:0] need_twice;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      need_twice[f] = '0;
      if (BANKS == 4) begin
        for (int i = 0; i < 2; i++) begin
          if (candidate[f].used[i + 2] && (candidate[f].bank[i] == candidate[f].bank[i + 2])) begin
            need_twice[f] = need_twice[f] | bank_bit(candidate[f].bank[i][BANK_BITS-1:0]);
          end
        end
      end
    end
  end

  assign clear_first = ((candidate[0].need & ~below) == '0);
  assign clear_second = ((candidate[1].need & ~below) == '0);
  assign slots_fit = ((need_twice[0] & candidate[1].need) == '0)
                  && ((need_twice[1] & candidate[0].need) == '0);
  assign tag_for_first = (tags_used_q <= (TAG_BITS+1)'(TAGS - 1));
  assign tag_for_second = (tags_used_q <= (TAG_BITS+1)'(TAGS - 2));

  assign send_first = (window_count_q != '0) && clear_first && tag_for_first;
  assign send_second = send_first && (window_count_q >= 3'd2) && clear_second && slots_fit && tag_for_second;
  assign send_count = {1'b0, send_first} + {1'b0, send_second};

  // Window pointers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_head_q <= '0;
      window_count_q <= '0;
    end else begin
      window_head_q <= window_head_q + send_count;
      window_count_q <= window_count_q - {1'b0, send_count} + {2'b00, take_first} + {2'b00, take_second};
    end
  end

  // Lookups sent and not yet taken, for each bank
  always_ff @(posedge clk) begin
    if (reset_q) begin
      take_q <= '0;
    end else begin
      take_q <= bank_take;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_count_q <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        logic [2:0] add_first;
        logic [2:0] add_second;
        add_first = send_first ? {1'b0, need_twice[0][k], candidate[0].need[k] && !need_twice[0][k]} : 3'd0;
        add_second = send_second ? {1'b0, need_twice[1][k], candidate[1].need[k] && !need_twice[1][k]} : 3'd0;
        bank_count_q[k] <= bank_count_q[k] + add_first + add_second - {2'b00, take_q[k]};
      end
    end
  end

  // Tags, counted free as their retirement arrives
  // Take the registered count straight into the sum. One more register here kept 31 tags counted at two
  // features a clock, one more than a pair of sends allows, so sending stalled about every 15 cycles.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      tags_used_q <= '0;
      tag_next_q <= '0;
    end else begin
      tags_used_q <= tags_used_q + {{(TAG_BITS-1){1'b0}}, send_count} - {{(TAG_BITS-1){1'b0}}, retire_count};
      tag_next_q <= tag_next_q + {{(TAG_BITS-2){1'b0}}, send_count};
    end
  end

  // Output register
  logic [1:0] send_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      send_valid_q <= '0;
    end else begin
      send_valid_q <= {send_second, send_first};
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      send_tag[f] <= tag_next_q + TAG_BITS'(f);
      send_x[f] <= candidate[f].x;
      send_y[f] <= candidate[f].y;
      send_class[f] <= candidate[f].class_id;
      send_orient[f] <= candidate[f].orient;
      send_used[f] <= candidate[f].used;
      send_bank[f] <= candidate[f].bank;
    end
  end

  assign send_valid = send_valid_q;

  // Idle
  logic comp_idle_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      comp_idle_q <= 1'b1;
    end else begin
      comp_idle_q <= !in_valid_q && fifo_empty && !head_valid_q && (window_count_q == '0) && (send_valid_q == '0);
    end
  end

  assign comp_idle = comp_idle_q;

  // Checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(in_valid_q && fifo_full && !head_load));
      assert (!(lane_valid && (lane_x[2:0] != 3'd0)));
      assert (!(head_valid_q && (head_pending_q == '0)));
      assert (fifo_read_q <= POINTER_BITS'(BEAT_DEPTH - 1));
      assert (!in_valid_q || (fifo_write_q <= POINTER_BITS'(BEAT_DEPTH - 1)));
      assert (tags_used_q <= (TAG_BITS+1)'(TAGS));
      assert ({{(TAG_BITS-1){1'b0}}, retire_count} <= tags_used_q);
      for (int k = 0; k < BANKS; k++) begin
        assert (bank_count_q[k] <= 3'(COUNT_LIMIT));
        assert (!(take_q[k] && (bank_count_q[k] == '0)));
      end
    end
  end

endmodule
