// Rule lane
module fde_rule_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixels around the centre in row order, then the 5x5 window three cycles
  // later with bit 5 * (dy + 2) + (dx + 2)
  input  logic        window_valid,
  input  logic [7:0]  neighbours,
  input  logic [24:0] window_late,

  // result, four cycles after the window
  output logic [2:0]  feature_class,
  output logic [2:0]  feature_orient,

  // rule table access
  input  logic        rule_req,
  input  logic        rule_we,
  input  logic [7:0]  rule_addr,
  input  logic [7:0]  rule_lanes,
  input  logic [63:0] rule_wdata,
  output logic        rule_ack,
  output logic [63:0] rule_rdata
);

  logic reset_q;
  logic rule_start_q;

  logic [7:0] code;
  logic [15:0] ring;
  logic centre;
  logic selected;
  logic lowest;

  logic memory_enable_q;
  logic memory_write_q;
  logic [7:0] memory_address_q;
  logic [63:0] write_data_q;
  logic [63:0] read_data;
  logic [63:0] entry_q;
  logic write_data_clk;
  logic entry_clk;

  logic [7:5] lookup_q;
  logic [7:5] ack_q;
  logic [7:5] read_q;

  logic [2:0] entry_class;
  logic [2:0] entry_orient;
  logic [15:0] entry_pattern;
  logic [15:0] entry_care;
  logic entry_centre;
  logic hit;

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

  // eight-neighbour code, clockwise from (-1, -1)
  assign code[0] = neighbours[0];
  assign code[1] = neighbours[1];
  assign code[2] = neighbours[2];
  assign code[3] = neighbours[4];
  assign code[4] = neighbours[7];
  assign code[5] = neighbours[6];
  assign code[6] = neighbours[5];
  assign code[7] = neighbours[3];

  // outer ring, clockwise from (-2, -2)
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      ring[k] = window_late[5*0 + k];
    end
    for (int k = 0; k < 4; k++) begin
      ring[5 + k] = window_late[5*(1 + k) + 4];
    end
    for (int k = 0; k < 4; k++) begin
      ring[9 + k] = window_late[5*4 + 3 - k];
    end
    for (int k = 0; k < 3; k++) begin
      ring[13 + k] = window_late[5*(3 - k) + 0];
    end
  end

  assign centre = window_late[5*2 + 2];

  // Register the request near the lane. The access fields are held from
  // rule_req until rule_ack, so they are taken here a cycle later.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      rule_start_q <= 1'b0;
    end else begin
      rule_start_q <= rule_req;
    end
  end

  // lane selection for rule access
  assign selected = rule_lanes[LANE];
  if (LANE == 0) begin : g_lowest_first
    assign lowest = selected;
  end else begin : g_lowest_other
    assign lowest = selected && (rule_lanes[LANE-1:0] == '0);
  end

  // macro input registers; a rule access wins over a lookup
  always_ff @(posedge clk) begin
    if (reset_q) begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
    end else begin
      memory_enable_q <= rule_start_q ? selected : window_valid;
      memory_write_q <= rule_start_q && rule_we && selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rule_start_q) begin
      memory_address_q <= rule_addr;
    end else if (window_valid) begin
      memory_address_q <= code;
    end
  end

  fde_clock_gate write_data_gate (
    .clk(clk),
    .enable(rule_start_q && rule_we && selected),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= rule_wdata;
  end

  // rule table
  fde_sram_256x64 rule_memory (
    .clk(clk),
    .enable(memory_enable_q),
    .write(memory_write_q),
    .address(memory_address_q),
    .write_data(write_data_q),
    .read_data(read_data)
  );

  // operations in flight
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_q <= '0;
      ack_q <= '0;
      read_q <= '0;
    end else begin
      lookup_q <= {lookup_q[6:5], window_valid && !rule_start_q};
      ack_q <= {ack_q[6:5], rule_start_q};
      read_q <= {read_q[6:5], rule_start_q && !rule_we && lowest};
    end
  end

  // register the table entry
  fde_clock_gate entry_gate (
    .clk(clk),
    .enable(lookup_q[6] || read_q[6]),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= read_data;
  end

  // compare centre and ring under the care mask
  assign entry_class = entry_q[2:0];
  assign entry_orient = entry_q[5:3];
  assign entry_pattern = entry_q[21:6];
  assign entry_care = entry_q[37:22];
  assign entry_centre = entry_q[38];
  assign hit = (entry_class != 3'd0) && (centre == entry_centre) && (((ring ^ entry_pattern) & entry_care) == 16'd0);

  always_ff @(posedge clk) begin
    if (lookup_q[7] && hit) begin
      feature_class <= entry_class;
      feature_orient <= entry_orient;
    end else begin
      feature_class <= 3'd0;
      feature_orient <= 3'd0;
    end
  end

  // rule access answer
  assign rule_ack = ack_q[7];
  assign rule_rdata = entry_q & {64{read_q[7]}};

  // rule access only while no window is in the lane
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(rule_start_q && window_valid));
    end
  end

endmodule
