// CSR block miter
module csr_miter #(
  // bad input: outputs alone, without the invariants
  parameter bit BAD = 1'b0
) (
  input  logic               rst_pin_n,
  input  logic               bus_rst_pin_n,
  input  logic [11:0]        csr_awaddr,
  input  logic               csr_awvalid,
  input  logic [31:0]        csr_wdata,
  input  logic [3:0]         csr_wstrb,
  input  logic               csr_wvalid,
  input  logic               csr_bready,
  input  logic [11:0]        csr_araddr,
  input  logic               csr_arvalid,
  input  logic               csr_rready,
  input  logic [2:0]         state,
  input  logic               status_done,
  input  logic               status_list_error,
  input  logic               status_line_error,
  input  logic               swath_active,
  input  logic               load_closing,
  input  logic               rule_ack,
  input  logic [63:0]        rule_rdata
);

  // Make the clocks and the reset stages
  // The bus clock is half the core clock and rises with it, and each reset
  // passes the two pin stages that the top gives it.
  logic clk;
  logic bus_clk;
  logic reset_stage1;
  logic reset_stage2;
  logic bus_reset_stage1;
  logic bus_reset_stage2;

  formal_clock_source u_clock (
    .clk(clk)
  );

  always_ff @(posedge clk) begin
    bus_clk <= !bus_clk;
    reset_stage1 <= rst_pin_n;
    reset_stage2 <= reset_stage1;
  end

  always_ff @(posedge bus_clk) begin
    bus_reset_stage1 <= bus_rst_pin_n;
    bus_reset_stage2 <= bus_reset_stage1;
  end

  // Hold each reset pin for its minimum length
  // The specification sets them (rst_n 8 clk cycles, bus_rst_n 4 bus_clk
  // cycles) for the requests between the two domains. Both blocks start from
  // all zeros, which is in reset.
  logic [3:0] reset_low_count = 4'd8;
  logic [2:0] bus_reset_low_count = 3'd4;

  always_ff @(posedge clk) begin
    if (rst_pin_n) begin
      reset_low_count <= '0;
    end else if (reset_low_count != 4'd8) begin
      reset_low_count <= reset_low_count + 4'd1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_rst_pin_n) begin
      bus_reset_low_count <= '0;
    end else if (bus_reset_low_count != 3'd4) begin
      bus_reset_low_count <= bus_reset_low_count + 3'd1;
    end
  end

  always_comb begin
    if (reset_low_count != 4'd0 && reset_low_count != 4'd8) begin
      assume (!rst_pin_n);
    end
    if (bus_reset_low_count != 3'd0 && bus_reset_low_count != 3'd4) begin
      assume (!bus_rst_pin_n);
    end
  end

  // Compare the CSR block with a changed copy
  typedef struct packed {
    logic csr_awready;
    logic csr_wready;
    logic [1:0] csr_bresp;
    logic csr_bvalid;
    logic csr_arready;
    logic [31:0] csr_rdata;
    logic [1:0] csr_rresp;
    logic csr_rvalid;
    logic csr_irq;
    logic enable;
    logic [11:0] line_beats;
    logic [15:0] swath_number;
    logic [2:0] status_clear;
    logic rule_busy;
    logic rule_req;
    logic rule_we;
    logic [7:0] rule_addr;
    logic [7:0] rule_lanes;
    logic [63:0] rule_wdata;
  } outputs_t;

  outputs_t out [2];

  fde_csr reference (
    .clk(clk), .rst_n(reset_stage2), .rst_first_n(reset_stage1), .bus_clk(bus_clk),
    .bus_rst_n(bus_reset_stage2), .csr_awaddr(csr_awaddr), .csr_awvalid(csr_awvalid),
    .csr_awready(out[0].csr_awready), .csr_wdata(csr_wdata), .csr_wstrb(csr_wstrb), .csr_wvalid(csr_wvalid),
    .csr_wready(out[0].csr_wready), .csr_bresp(out[0].csr_bresp), .csr_bvalid(out[0].csr_bvalid),
    .csr_bready(csr_bready), .csr_araddr(csr_araddr), .csr_arvalid(csr_arvalid),
    .csr_arready(out[0].csr_arready), .csr_rdata(out[0].csr_rdata), .csr_rresp(out[0].csr_rresp),
    .csr_rvalid(out[0].csr_rvalid), .csr_rready(csr_rready), .csr_irq(out[0].csr_irq),
    .enable(out[0].enable), .line_beats(out[0].line_beats), .swath_number(out[0].swath_number),
    .state(state), .status_done(status_done), .status_list_error(status_list_error),
    .status_line_error(status_line_error), .status_clear(out[0].status_clear), .swath_active(swath_active),
    .load_closing(load_closing), .rule_busy(out[0].rule_busy), .rule_req(out[0].rule_req),
    .rule_we(out[0].rule_we), .rule_addr(out[0].rule_addr), .rule_lanes(out[0].rule_lanes),
    .rule_wdata(out[0].rule_wdata), .rule_ack(rule_ack), .rule_rdata(rule_rdata)
  );

  fde_csr_changed changed (
    .clk(clk), .rst_n(reset_stage2), .rst_first_n(reset_stage1), .bus_clk(bus_clk),
    .bus_rst_n(bus_reset_stage2), .csr_awaddr(csr_awaddr), .csr_awvalid(csr_awvalid),
    .csr_awready(out[1].csr_awready), .csr_wdata(csr_wdata), .csr_wstrb(csr_wstrb), .csr_wvalid(csr_wvalid),
    .csr_wready(out[1].csr_wready), .csr_bresp(out[1].csr_bresp), .csr_bvalid(out[1].csr_bvalid),
    .csr_bready(csr_bready), .csr_araddr(csr_araddr), .csr_arvalid(csr_arvalid),
    .csr_arready(out[1].csr_arready), .csr_rdata(out[1].csr_rdata), .csr_rresp(out[1].csr_rresp),
    .csr_rvalid(out[1].csr_rvalid), .csr_rready(csr_rready), .csr_irq(out[1].csr_irq),
    .enable(out[1].enable), .line_beats(out[1].line_beats), .swath_number(out[1].swath_number),
    .state(state), .status_done(status_done), .status_list_error(status_list_error),
    .status_line_error(status_line_error), .status_clear(out[1].status_clear), .swath_active(swath_active),
    .load_closing(load_closing), .rule_busy(out[1].rule_busy), .rule_req(out[1].rule_req),
    .rule_we(out[1].rule_we), .rule_addr(out[1].rule_addr), .rule_lanes(out[1].rule_lanes),
    .rule_wdata(out[1].rule_wdata), .rule_ack(rule_ack), .rule_rdata(rule_rdata)
  );

  // Compare every output in every step
  always_comb begin
    assert (out[0] == out[1]);
  end

  // Record core_ready at the bus edges
  logic ready_seen_q;

  always_ff @(posedge bus_clk) begin
    ready_seen_q <= reference.core_ready;
  end

  // Keep the two in step
  // Every register is equal but rule_refused. Its copies differ only after a
  // clk reset, and then either no rule command waits, or the wait has seen
  // the clk domain out of service (rule_lost), or the clk side has yet to take
  // the command, which rewrites the flag before it answers, or the bus side
  // is in reset and will drop the wait.
`define SAME(name) assert (reference.name == changed.name)

  logic refused_apart;
  logic rule_pending;

  assign refused_apart = reference.u_handshake.rule_refused != changed.u_handshake.rule_refused;
  assign rule_pending = reference.u_registers.rule_toggle != reference.u_handshake.rule_ack_toggle;

  always_comb if (!BAD) begin
    `SAME(u_registers.reset_q);
    `SAME(u_registers.aw_full);
    `SAME(u_registers.w_full);
    `SAME(u_registers.csr_awready);
    `SAME(u_registers.csr_wready);
    `SAME(u_registers.write_index);
    `SAME(u_registers.write_value);
    `SAME(u_registers.csr_bvalid);
    `SAME(u_registers.write_error);
    `SAME(u_registers.rule_wait);
    `SAME(u_registers.rule_lost);
    `SAME(u_registers.rule_toggle);
    `SAME(u_registers.clear_toggle);
    `SAME(u_registers.clear_mask);
    `SAME(u_registers.rule_write);
    `SAME(u_registers.enable);
    `SAME(u_registers.line_beats);
    `SAME(u_registers.swath_number);
    `SAME(u_registers.irq_enable);
    `SAME(u_registers.rule_address);
    `SAME(u_registers.rule_lanes);
    `SAME(u_registers.rule_data);
    `SAME(u_registers.ar_full);
    `SAME(u_registers.csr_arready);
    `SAME(u_registers.read_index);
    `SAME(u_registers.csr_rvalid);
    `SAME(u_registers.read_error);
    `SAME(u_registers.csr_rdata);
    `SAME(u_registers.csr_irq);
    `SAME(u_handshake.reset_q);
    `SAME(u_handshake.clear_seen);
    `SAME(u_handshake.status_clear);
    `SAME(u_handshake.rule_busy);
    `SAME(u_handshake.rule_req);
    `SAME(u_handshake.rule_ack_toggle);
    `SAME(u_handshake.bus_lost);
    `SAME(u_handshake.rule_read_data);
    `SAME(u_handshake.request_value);
    `SAME(u_handshake.rule_we);
    `SAME(u_handshake.rule_addr);
    `SAME(u_handshake.rule_lanes_out);
    `SAME(u_handshake.rule_wdata);
    // the pin counts follow the reset stages
    assert (reset_low_count <= 4'd8 && bus_reset_low_count <= 3'd4);
    assert ((reset_low_count == 4'd0) == reset_stage1);
    if (reset_low_count == 4'd1) begin
      assert (reset_stage2);
    end
    if (reset_low_count >= 4'd2) begin
      assert (!reset_stage2);
    end
    assert ((bus_reset_low_count == 3'd0) == bus_reset_stage1);
    if (bus_reset_low_count == 3'd1) begin
      assert (bus_reset_stage2);
    end
    if (bus_reset_low_count >= 3'd2) begin
      assert (!bus_reset_stage2);
    end
    if (bus_reset_low_count >= 3'd3) begin
      assert (!reference.u_registers.reset_q);
    end
    // a command that waits without loss saw the clk domain ready at the last
    // bus edge, and by the time the clk side is in reset (and may answer)
    // that edge has seen it out of service
    if (reference.u_registers.rule_wait && !reference.u_registers.rule_lost) begin
      assert (ready_seen_q);
    end
    if (!reference.u_handshake.reset_q || (!reset_stage2 && bus_clk)) begin
      assert (!ready_seen_q);
    end
    if (refused_apart) begin
      assert (!reference.u_handshake.rule_busy);
      if (reference.u_registers.reset_q && !reference.u_registers.rule_wait) begin
        assert (!rule_pending);
      end
      assert (!reference.u_registers.rule_wait || reference.u_registers.rule_lost || rule_pending
              || !reference.u_registers.reset_q);
    end
  end

`undef SAME

  // Show the flags apart while a rule command waits for its answer
  always_comb begin
    cover (refused_apart && reference.u_registers.rule_wait && !reference.u_registers.rule_lost);
  end

endmodule
