// Sualocin-FDE top level
module fde
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_clk,
  input  logic         bus_rst_n,

  // pixel stream
  input  logic [7:0]   pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tlast,
  input  logic         pix_tuser,

  // list load stream
  input  logic [127:0] load_tdata,
  input  logic         load_tvalid,
  output logic         load_tready,
  input  logic         load_tlast,

  // defect records
  output logic [63:0]  dfct_tdata,
  output logic         dfct_tvalid,
  input  logic         dfct_tready,
  output logic         dfct_tlast,

  // AXI4-Lite slave
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,

  // scan
  input  logic         scan_en,
  // The chains are stitched after synthesis, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // pin reset stages
  logic reset_stage1;
  logic reset_stage2;
  logic bus_reset_stage1;
  logic bus_reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  always_ff @(posedge bus_clk) begin
    bus_reset_stage1 <= bus_rst_n;
    bus_reset_stage2 <= bus_reset_stage1;
  end

  // swath control and configuration
  logic enable;
  logic [11:0] line_beats_register;
  logic [15:0] swath_number_register;
  logic [11:0] line_beats;
  logic [15:0] swath_number;
  logic run;
  logic flush;
  logic scan_go;
  logic scan_finished;
  logic load_accept;
  logic list_done;
  logic list_error;
  logic rule_busy;
  logic load_closing;
  logic swath_active;
  logic [2:0] swath_state;
  logic status_done;
  logic status_list_error;
  logic status_line_error;
  logic [2:0] status_clear;

  // front end
  logic fe_room;
  logic swath_end;
  logic flush_done;
  logic fe_idle;
  logic line_error;
  logic lane_valid;
  logic [8*CLASS_BITS-1:0] lane_class;
  logic [8*ORIENT_BITS-1:0] lane_orient;
  logic [X_BITS-1:0] lane_x;
  logic [Y_BITS-1:0] lane_y;
  logic rule_req;
  logic rule_we;
  logic [7:0] rule_addr;
  logic [7:0] rule_lanes;
  logic [63:0] rule_wdata;
  logic rule_ack;
  logic [63:0] rule_rdata;

  // compactor to crossbar and record collector
  logic [1:0] send_valid;
  logic [1:0][TAG_BITS-1:0] send_tag;
  logic [1:0][X_BITS-1:0] send_x;
  logic [1:0][Y_BITS-1:0] send_y;
  logic [1:0][CLASS_BITS-1:0] send_class;
  logic [1:0][ORIENT_BITS-1:0] send_orient;
  logic [1:0][3:0] send_used;
  logic [1:0][3:0][3:0] send_bank;
  logic [1:0] retire_count;
  logic comp_idle;
  logic xbar_idle;
  logic coll_idle;

  // bank spine
  logic [2*BANKS-1:0] bank_lk_valid;
  logic [2*LK_BITS*BANKS-1:0] bank_lk_data;
  logic [BANKS-1:0] bank_take;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_oc_valid;
  logic [TAG_BITS*BANKS-1:0] bank_oc_tag;
  logic [2*BANKS-1:0] bank_oc_index;
  logic [BANKS-1:0] bank_oc_hit;
  logic [BANKS-1:0] bank_res_valid;
  logic [BANKS-1:0] bank_res_commit;
  logic [BANKS-1:0] bank_ld_we;
  logic [7:0] ld_word;
  logic [127:0] ld_data;
  logic [BANKS-1:0] bank_scan_start;
  logic [BANKS-1:0] bank_scan_done;
  logic [BANKS-1:0] bank_rec_valid;
  logic [BANKS-1:0] bank_rec_ready;
  logic [REC_BITS*BANKS-1:0] bank_rec_data;
  // The bank chains join the top chains when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  fde_front_end u_front_end (
    .clk(clk),
    .rst_n(reset_stage2),
    .scan_en(scan_en),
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
    .fe_idle(fe_idle),
    .line_error(line_error),
    .lane_valid(lane_valid),
    .lane_class(lane_class),
    .lane_orient(lane_orient),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .rule_req(rule_req),
    .rule_we(rule_we),
    .rule_addr(rule_addr),
    .rule_lanes(rule_lanes),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata)
  );

  fde_compactor #(
    .BANKS(BANKS)
  ) u_compactor (
    .clk(clk),
    .rst_n(reset_stage2),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_class(lane_class),
    .lane_orient(lane_orient),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .fe_room(fe_room),
    .bank_take(bank_take),
    .retire_count(retire_count),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_orient(send_orient),
    .send_used(send_used),
    .send_bank(send_bank),
    .comp_idle(comp_idle)
  );

  fde_crossbar #(
    .BANKS(BANKS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(reset_stage2),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_used(send_used),
    .send_bank(send_bank),
    .bank_lk_valid(bank_lk_valid),
    .bank_lk_data(bank_lk_data),
    .xbar_idle(xbar_idle)
  );

  fde_record_collector #(
    .BANKS(BANKS)
  ) u_collector (
    .clk(clk),
    .rst_n(reset_stage2),
    .scan_en(scan_en),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_orient(send_orient),
    .send_used(send_used),
    .retire_count(retire_count),
    .bank_oc_valid(bank_oc_valid),
    .bank_oc_tag(bank_oc_tag),
    .bank_oc_index(bank_oc_index),
    .bank_oc_hit(bank_oc_hit),
    .bank_res_valid(bank_res_valid),
    .bank_res_commit(bank_res_commit),
    .bank_rec_valid(bank_rec_valid),
    .bank_rec_ready(bank_rec_ready),
    .bank_rec_data(bank_rec_data),
    .bank_scan_start(bank_scan_start),
    .bank_scan_done(bank_scan_done),
    .swath_number(swath_number),
    .scan_go(scan_go),
    .scan_finished(scan_finished),
    .coll_idle(coll_idle),
    .dfct_tdata(dfct_tdata),
    .dfct_tvalid(dfct_tvalid),
    .dfct_tready(dfct_tready),
    .dfct_tlast(dfct_tlast)
  );

  fde_list_loader #(
    .BANKS(BANKS)
  ) u_list_loader (
    .clk(clk),
    .rst_n(reset_stage2),
    .load_tdata(load_tdata),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tlast(load_tlast),
    .accept(load_accept),
    .list_done(list_done),
    .list_error(list_error),
    .bank_ld_we(bank_ld_we),
    .ld_word(ld_word),
    .ld_data(ld_data)
  );

  fde_swath_control #(
    .BANKS(BANKS)
  ) u_swath_control (
    .clk(clk),
    .rst_n(reset_stage2),
    .enable(enable),
    .line_beats_register(line_beats_register),
    .swath_number_register(swath_number_register),
    .load_accept(load_accept),
    .list_done(list_done),
    .list_error(list_error),
    .run(run),
    .flush(flush),
    .line_beats(line_beats),
    .swath_end(swath_end),
    .flush_done(flush_done),
    .fe_idle(fe_idle),
    .line_error(line_error),
    .comp_idle(comp_idle),
    .xbar_idle(xbar_idle),
    .coll_idle(coll_idle),
    .bank_busy(bank_busy),
    .swath_number(swath_number),
    .scan_go(scan_go),
    .scan_finished(scan_finished),
    .rule_busy(rule_busy),
    .load_closing(load_closing),
    .swath_active(swath_active),
    .state(swath_state),
    .status_done(status_done),
    .status_list_error(status_list_error),
    .status_line_error(status_line_error),
    .status_clear(status_clear)
  );

  fde_csr #(
    .BANKS(BANKS)
  ) u_csr (
    .clk(clk),
    .rst_n(reset_stage2),
    .rst_first_n(reset_stage1),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_reset_stage2),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_irq(csr_irq),
    .enable(enable),
    .line_beats(line_beats_register),
    .swath_number(swath_number_register),
    .state(swath_state),
    .status_done(status_done),
    .status_list_error(status_list_error),
    .status_line_error(status_line_error),
    .status_clear(status_clear),
    .swath_active(swath_active),
    .load_closing(load_closing),
    .rule_busy(rule_busy),
    .rule_req(rule_req),
    .rule_we(rule_we),
    .rule_addr(rule_addr),
    .rule_lanes(rule_lanes),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata)
  );

  // match banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    fde_bank u_bank (
      .clk(clk),
      .rst_n(reset_stage2),
      .lk_valid(bank_lk_valid[2*k +: 2]),
      .lk_data(bank_lk_data[2*LK_BITS*k +: 2*LK_BITS]),
      .take(bank_take[k]),
      .busy(bank_busy[k]),
      .oc_valid(bank_oc_valid[k]),
      .oc_tag(bank_oc_tag[TAG_BITS*k +: TAG_BITS]),
      .oc_index(bank_oc_index[2*k +: 2]),
      .oc_hit(bank_oc_hit[k]),
      .res_valid(bank_res_valid[k]),
      .res_commit(bank_res_commit[k]),
      .ld_we(bank_ld_we[k]),
      .ld_word(ld_word),
      .ld_data(ld_data),
      .scan_start(bank_scan_start[k]),
      .scan_done(bank_scan_done[k]),
      .rec_valid(bank_rec_valid[k]),
      .rec_ready(bank_rec_ready[k]),
      .rec_data(bank_rec_data[REC_BITS*k +: REC_BITS]),
      .scan_en(scan_en),
      .scan_in(1'b0),
      .scan_out(bank_scan_out[k])
    );
  end

  assign scan_out = '0;

endmodule
