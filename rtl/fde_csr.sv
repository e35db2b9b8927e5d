// CSR block
module fde_csr
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_first_n,
  input  logic               bus_clk,
  input  logic               bus_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]        csr_awaddr,
  input  logic               csr_awvalid,
  output logic               csr_awready,
  input  logic [31:0]        csr_wdata,
  input  logic [3:0]         csr_wstrb,
  input  logic               csr_wvalid,
  output logic               csr_wready,
  output logic [1:0]         csr_bresp,
  output logic               csr_bvalid,
  input  logic               csr_bready,
  input  logic [11:0]        csr_araddr,
  input  logic               csr_arvalid,
  output logic               csr_arready,
  output logic [31:0]        csr_rdata,
  output logic [1:0]         csr_rresp,
  output logic               csr_rvalid,
  input  logic               csr_rready,
  output logic               csr_irq,

  // configuration registers
  output logic               enable,
  output logic [11:0]        line_beats,
  output logic [15:0]        swath_number,

  // swath control
  input  logic [2:0]         state,
  input  logic               status_done,
  input  logic               status_list_error,
  input  logic               status_line_error,
  output logic [2:0]         status_clear,
  input  logic               swath_active,
  input  logic               load_closing,
  output logic               rule_busy,

  // rule tables
  output logic               rule_req,
  output logic               rule_we,
  output logic [7:0]         rule_addr,
  output logic [7:0]         rule_lanes,
  output logic [63:0]        rule_wdata,
  input  logic               rule_ack,
  input  logic [63:0]        rule_rdata
);

  logic bus_ready;
  logic core_ready;
  logic clear_toggle;
  logic [2:0] clear_mask;
  logic rule_toggle;
  logic rule_write;
  logic [7:0] rule_address;
  logic [7:0] rule_lane_mask;
  logic [63:0] rule_data;
  logic rule_ack_toggle;
  logic rule_refused;
  logic [63:0] rule_read_data;

  // bus_clk side
  fde_csr_registers #(
    .BANKS(BANKS)
  ) u_registers (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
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
    .bus_ready(bus_ready),
    .enable(enable),
    .line_beats(line_beats),
    .swath_number(swath_number),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .rule_toggle(rule_toggle),
    .rule_write(rule_write),
    .rule_address(rule_address),
    .rule_lanes(rule_lane_mask),
    .rule_data(rule_data),
    .core_ready(core_ready),
    .state(state),
    .status_done(status_done),
    .status_list_error(status_list_error),
    .status_line_error(status_line_error),
    .rule_ack_toggle(rule_ack_toggle),
    .rule_refused(rule_refused),
    .rule_read_data(rule_read_data)
  );

  // clk side
  fde_csr_handshake u_handshake (
    .clk(clk),
    .rst_n(rst_n),
    .rst_first_n(rst_first_n),
    .bus_ready(bus_ready),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .rule_toggle(rule_toggle),
    .rule_write(rule_write),
    .rule_address(rule_address),
    .rule_lanes(rule_lane_mask),
    .rule_data(rule_data),
    .core_ready(core_ready),
    .rule_ack_toggle(rule_ack_toggle),
    .rule_refused(rule_refused),
    .rule_read_data(rule_read_data),
    .swath_active(swath_active),
    .load_closing(load_closing),
    .rule_busy(rule_busy),
    .status_clear(status_clear),
    .rule_req(rule_req),
    .rule_we(rule_we),
    .rule_addr(rule_addr),
    .rule_lanes_out(rule_lanes),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata)
  );

endmodule
