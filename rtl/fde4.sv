// Four-bank derivative top level
module fde4 (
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
  // The chains are stitched in the layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // top level at four banks
  fde #(
    .BANKS(4)
  ) u_fde (
    .clk(clk),
    .rst_n(rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .load_tdata(load_tdata),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tlast(load_tlast),
    .dfct_tdata(dfct_tdata),
    .dfct_tvalid(dfct_tvalid),
    .dfct_tready(dfct_tready),
    .dfct_tlast(dfct_tlast),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
