// Lookup crossbar
module fde_crossbar
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // features from the compactor output register
  input  logic [1:0]                    send_valid,
  input  logic [1:0][TAG_BITS-1:0]      send_tag,
  input  logic [1:0][X_BITS-1:0]        send_x,
  input  logic [1:0][Y_BITS-1:0]        send_y,
  input  logic [1:0][CLASS_BITS-1:0]    send_class,
  input  logic [1:0][3:0]               send_used,
  input  logic [1:0][3:0][3:0]          send_bank,

  // bank inputs
  output logic [2*BANKS-1:0]            bank_lk_valid,
  output logic [2*LK_BITS*BANKS-1:0]    bank_lk_data,

  output logic                          xbar_idle
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LOOKUPS = 8;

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

  // Target cells of both features, lookups in slot order
  logic [LOOKUPS-1:0] root_valid;
  logic [3:0] root_bank [LOOKUPS];
  logic [LOOKUPS-1:0] root_slot;
  logic [CX_BITS-1:0] target_cx [LOOKUPS];
  logic [CY_BITS-1:0] target_cy [LOOKUPS];
  logic [1:0][CY_BITS-1:0] vertical_cy;
  logic [1:0][5:0] own_rx;
  logic [1:0][5:0] side_rx;
  logic [1:0][5:0] own_ry;
  logic [1:0][5:0] vertical_ry;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [3:0] x_low;
      logic [3:0] y_low;
      logic [CY_BITS-1:0] cy;
      x_low = send_x[f][3:0];
      y_low = send_y[f][3:0];
      cy = send_y[f][Y_BITS-1:4];
      vertical_cy[f] = y_low[3] ? cy + 1'b1 : cy - 1'b1;
      // Toward a neighbour the offset is x[3:0] + 16 or x[3:0] - 16, which only sets the upper two bits
      own_rx[f] = {2'b00, x_low};
      side_rx[f] = {x_low[3], 1'b1, x_low};
      own_ry[f] = {2'b00, y_low};
      vertical_ry[f] = {y_low[3], 1'b1, y_low};
    end
    for (int j = 0; j < LOOKUPS; j++) begin
      logic [CX_BITS-1:0] cx;
      cx = send_x[j / 4][X_BITS-1:4];
      root_valid[j] = send_valid[j / 4] && send_used[j / 4][j % 4];
      root_bank[j] = send_bank[j / 4][j % 4];
      // index bit 0 selects the horizontal neighbour and bit 1 the vertical one
      if ((j % 2) == 1) begin
        target_cx[j] = send_x[j / 4][3] ? cx + 1'b1 : cx - 1'b1;
      end else begin
        target_cx[j] = cx;
      end
      if ((j % 4) >= 2) begin
        target_cy[j] = vertical_cy[j / 4];
      end else begin
        target_cy[j] = send_y[j / 4][Y_BITS-1:4];
      end
    end
  end

  // Slot 1 goes to a lookup that has an earlier lookup of the cycle in its bank
  always_comb begin
    for (int j = 0; j < LOOKUPS; j++) begin
      root_slot[j] = 1'b0;
      for (int e = 0; e < j; e++) begin
        if (root_valid[e] && (root_bank[e] == root_bank[j])) begin
          root_slot[j] = 1'b1;
        end
      end
    end
  end

  // Decode the tap selects before the root register, so that the column taps
  // at the far end of the spine wires only mux. At 8 and 16 banks the lookups
  // of one feature lie in four banks, so slot 1 holds only the second feature's.
  localparam int SLOT1_FIRST = (BANKS == 4) ? 0 : 4;

  logic [BANKS-1:0][1:0][LOOKUPS-1:0] tap_select;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < LOOKUPS; j++) begin
          tap_select[k][s][j] = root_valid[j]
                             && (root_bank[j][BANK_BITS-1:0] == BANK_BITS'(k))
                             && (root_slot[j] == s[0])
                             && (s == 0 || j >= SLOT1_FIRST);
        end
      end
    end
  end

  // Root register: tap selects and words of each lookup, the rest once a feature
  logic [BANKS-1:0][LOOKUPS-1:0] root_first_q;
  logic [BANKS-1:0][LOOKUPS-SLOT1_FIRST-1:0] root_second_q;
  logic [LOOKUPS-1:0][15:0] root_words_q;
  logic [1:0][CLASS_BITS-1:0] root_class_q;
  logic [1:0][TAG_BITS-1:0] root_tag_q;
  logic [1:0] root_multi_q;
  logic [1:0][CY_BITS-1:0] root_cy_q;
  logic [1:0][CY_BITS-1:0] root_vertical_cy_q;
  logic [1:0][5:0] root_rx_q;
  logic [1:0][5:0] root_side_rx_q;
  logic [1:0][5:0] root_ry_q;
  logic [1:0][5:0] root_vertical_ry_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      root_first_q <= '0;
      root_second_q <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        root_first_q[k] <= tap_select[k][0];
        root_second_q[k] <= tap_select[k][1][LOOKUPS-1:SLOT1_FIRST];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LOOKUPS; j++) begin
      root_words_q[j] <= {alternate_word(target_cx[j], target_cy[j], BANK_BITS),
                          home_word(target_cx[j], target_cy[j], BANK_BITS)};
    end
    for (int f = 0; f < 2; f++) begin
      root_class_q[f] <= send_class[f];
      root_tag_q[f] <= send_tag[f];
      root_multi_q[f] <= (send_used[f][3:1] != 3'b000);
      root_cy_q[f] <= send_y[f][Y_BITS-1:4];
      root_vertical_cy_q[f] <= vertical_cy[f];
      root_rx_q[f] <= own_rx[f];
      root_side_rx_q[f] <= side_rx[f];
      root_ry_q[f] <= own_ry[f];
      root_vertical_ry_q[f] <= vertical_ry[f];
    end
  end

  // Column tap register of each bank
  logic [BANKS-1:0][1:0][LOOKUPS-1:0] root_select;
  logic [BANKS-1:0][1:0] tap_valid_q;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      root_select[k][0] = root_first_q[k];
      root_select[k][1] = '0;
      root_select[k][1][LOOKUPS-1:SLOT1_FIRST] = root_second_q[k];
    end
  end

  logic [BANKS-1:0][1:0][LK_BITS-1:0] tap_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tap_valid_q <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        for (int s = 0; s < 2; s++) begin
          tap_valid_q[k][s] <= (root_select[k][s] != '0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      for (int s = 0; s < 2; s++) begin
        logic [LOOKUPS-1:0] select;
        logic [15:0] words;
        logic f;
        logic side;
        logic vertical;
        lookup_t lookup;
        select = root_select[k][s];
        words = '0;
        for (int j = 0; j < LOOKUPS; j++) begin
          words = words | (select[j] ? root_words_q[j] : 16'h0000);
        end
        f = (select[7:4] != 4'b0000);
        side = select[1] || select[3] || select[5] || select[7];
        vertical = select[2] || select[3] || select[6] || select[7];
        lookup.word1 = words[7:0];
        lookup.word2 = words[15:8];
        lookup.cy = vertical ? root_vertical_cy_q[f] : root_cy_q[f];
        lookup.rx = side ? root_side_rx_q[f] : root_rx_q[f];
        lookup.ry = vertical ? root_vertical_ry_q[f] : root_ry_q[f];
        lookup.class_id = root_class_q[f];
        lookup.tag = root_tag_q[f];
        lookup.index = {vertical, side};
        lookup.multi = root_multi_q[f];
        tap_data_q[k][s] <= lookup;
      end
    end
  end

  assign bank_lk_valid = tap_valid_q;
  assign bank_lk_data = tap_data_q;

  // Idle
  logic xbar_idle_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      xbar_idle_q <= 1'b1;
    end else begin
      xbar_idle_q <= (root_first_q == '0) && (root_second_q == '0) && (tap_valid_q == '0);
    end
  end

  assign xbar_idle = xbar_idle_q;

  // Checks: each lookup in its own bank, at most two a bank, slot 1 as above
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      for (int j = 0; j < LOOKUPS; j++) begin
        if (root_valid[j]) begin
          assert (root_bank[j] == bank_of(target_cx[j], target_cy[j], BANK_BITS));
          assert (!(root_slot[j] && j < SLOT1_FIRST));
        end
        for (int e = 0; e < j; e++) begin
          assert (!(root_valid[j] && root_valid[e] && root_slot[e] && (root_bank[e] == root_bank[j])));
        end
      end
    end
  end

endmodule
