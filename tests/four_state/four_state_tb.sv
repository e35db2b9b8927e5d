// Four-state reset testbench of the top level
`timescale 1ps/1ps

// Take fde at sixteen banks unless a file read before this one names another level
`ifndef FOUR_STATE_TOP
`define FOUR_STATE_TOP fde
`endif
`ifndef FOUR_STATE_BANKS
`define FOUR_STATE_BANKS 16
`endif

module four_state_tb;

  localparam int BANKS = `FOUR_STATE_BANKS;
  localparam int HALF_PERIOD_PS = 357;
  localparam int LINE_BEATS = 64;
  localparam int LINES = 4;
  localparam int SWATH_LIMIT = 40000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LINE_BEATS = 12'h008;
  localparam logic [11:0] ADDR_SWATH = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_RULE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_RULE_DATA0 = 12'h024;
  localparam logic [11:0] ADDR_RULE_DATA1 = 12'h028;
  localparam logic [11:0] ADDR_RULE_CMD = 12'h02C;

  logic clk;
  logic bus_clk;
  logic rst_n;
  logic bus_rst_n;
  logic [7:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tready;
  logic pix_tlast;
  logic pix_tuser;
  logic [127:0] load_tdata;
  logic load_tvalid;
  logic load_tready;
  logic load_tlast;
  logic [63:0] dfct_tdata;
  logic dfct_tvalid;
  logic dfct_tready;
  logic dfct_tlast;
  logic [11:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready;
  logic [11:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready;
  logic csr_irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `FOUR_STATE_TOP dut (.*);

  // Make both clocks in one process, so that every bus_clk edge falls in the same step as a clk edge
  initial begin
    clk = 1'b0;
    bus_clk = 1'b0;
    forever begin
      #HALF_PERIOD_PS;
      clk = 1'b1;
      bus_clk = ~bus_clk;
      #HALF_PERIOD_PS;
      clk = 1'b0;
    end
  end

  // Check the control outputs on every falling clk edge once the resets have reached the ports
  // The clk domain's ports are checked from the fifth clk edge and the bus domain's from the fifth bus_clk edge,
  // since a reset takes effect at the ports in the fourth cycle after its pin falls.
  int clk_edges = 0;
  int bus_edges = 0;
  int checked = 0;
  int unknown = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge bus_clk) bus_edges++;

  int unknown_cycles [string];
  int first_unknown [string];
  int last_unknown [string];

  task automatic check_known(string name, logic [1:0] value, bit active);
    if (active && $isunknown(value)) begin
      unknown++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = clk_edges;
        $display("four_state: FAIL %s is unknown at clk edge %0d", name, clk_edges);
      end
      unknown_cycles[name]++;
      last_unknown[name] = clk_edges;
    end
  endtask

  always @(negedge clk) begin
    bit core;
    bit bus;
    core = clk_edges >= 5;
    bus = bus_edges >= 5;
    check_known("pix_tready", 2'(pix_tready), core);
    check_known("load_tready", 2'(load_tready), core);
    check_known("dfct_tvalid", 2'(dfct_tvalid), core);
    check_known("dfct_tlast", 2'(dfct_tlast), core);
    check_known("csr_awready", 2'(csr_awready), bus);
    check_known("csr_wready", 2'(csr_wready), bus);
    check_known("csr_bvalid", 2'(csr_bvalid), bus);
    check_known("csr_bresp", csr_bresp, bus);
    check_known("csr_arready", 2'(csr_arready), bus);
    check_known("csr_rvalid", 2'(csr_rvalid), bus);
    check_known("csr_rresp", csr_rresp, bus);
    check_known("csr_irq", 2'(csr_irq), bus);
    if (core) begin
      checked++;
    end
  end

  // Take records with a ready that drops now and then
  // The ready for the next rising edge is set here, so a record is taken when valid is also high now.
  int records = 0;
  int swath_ends = 0;
  always @(negedge clk) begin
    dfct_tready = (rst_n === 1'b1) && ($urandom_range(3) != 0);
    if (dfct_tvalid === 1'b1 && dfct_tready === 1'b1) begin
      records++;
      if (dfct_tlast === 1'b1) begin
        swath_ends++;
      end
    end
  end

  // Wait to the falling clk edge just before a rising bus_clk edge
  task automatic before_bus_edge();
    do @(negedge clk); while (bus_clk !== 1'b0);
  endtask

  int bus_accesses = 0;
  int lost_accesses = 0;

  task automatic lost(string what);
    lost_accesses++;
    unknown++;
    if (lost_accesses <= 3) begin
      $display("four_state: FAIL %s got no response", what);
    end
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    before_bus_edge();
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    address_taken = 0;
    data_taken = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      address_fire = csr_awvalid === 1'b1 && csr_awready === 1'b1;
      data_fire = csr_wvalid === 1'b1 && csr_wready === 1'b1;
      response_fire = address_taken && data_taken && csr_bvalid === 1'b1;
      response = csr_bresp;
      before_bus_edge();
      if (address_fire) begin
        address_taken = 1;
        csr_awvalid = 1'b0;
        csr_awaddr = 'x;
      end
      if (data_fire) begin
        data_taken = 1;
        csr_wvalid = 1'b0;
        csr_wdata = 'x;
        csr_wstrb = 'x;
      end
      if (response_fire) begin
        csr_bready = 1'b0;
        bus_accesses++;
        return;
      end
    end
    lost($sformatf("write to %03h", address));
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit address_fire;
    bit data_fire;
    before_bus_edge();
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    address_taken = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      address_fire = csr_arvalid === 1'b1 && csr_arready === 1'b1;
      data_fire = address_taken && csr_rvalid === 1'b1;
      data = csr_rdata;
      response = csr_rresp;
      before_bus_edge();
      if (address_fire) begin
        address_taken = 1;
        csr_arvalid = 1'b0;
        csr_araddr = 'x;
      end
      if (data_fire) begin
        csr_rready = 1'b0;
        bus_accesses++;
        return;
      end
    end
    lost($sformatf("read of %03h", address));
  endtask

  // Write every rule entry of every lane, all without a feature but code 0, which gives class 1 on a set centre pixel
  // The tables keep no reset value, so a swath needs them written.
  task automatic load_rules();
    logic [1:0] response;
    int refused;
    refused = 0;
    csr_write(ADDR_RULE_DATA0, 32'd0, response);
    csr_write(ADDR_RULE_DATA1, 32'd0, response);
    for (int code = 1; code < 256 && lost_accesses == 0; code++) begin
      csr_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'(code)}, response);
      csr_write(ADDR_RULE_CMD, 32'd1, response);
      refused += (response != 2'b00);
    end
    csr_write(ADDR_RULE_DATA0, 32'd1, response);
    csr_write(ADDR_RULE_DATA1, 32'h0000_0040, response);
    csr_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'd0}, response);
    csr_write(ADDR_RULE_CMD, 32'd1, response);
    refused += (response != 2'b00);
    $display("four_state: rule tables written, %0d commands refused", refused);
  endtask

  // Send list words; a word past tlast_at is not sent
  task automatic send_list(int words, int tlast_at);
    int k;
    int cycles;
    k = 0;
    cycles = 0;
    @(negedge clk);
    while (k < words && cycles < 4 * words + 100) begin
      bit fire;
      cycles++;
      load_tvalid = 1'b1;
      load_tlast = (k == tlast_at);
      load_tdata = '0;
      // Put one class 1 entry in every 512th word, so that the swath ends with missing-feature records
      if (k % 512 == 7) begin
        load_tdata[2:0] = 3'd1;
      end
      fire = load_tready === 1'b1;
      @(negedge clk);
      if (fire) begin
        k++;
      end
      if (k > tlast_at) begin
        break;
      end
    end
    load_tvalid = 1'b0;
    load_tlast = 'x;
    load_tdata = 'x;
    if (k < words && k <= tlast_at) begin
      $display("four_state: FAIL only %0d of %0d list words taken", k, words);
      unknown++;
    end
  endtask

  task automatic send_pixels(int lines);
    int beats;
    int sent;
    beats = lines * LINE_BEATS;
    sent = 0;
    @(negedge clk);
    for (int cycle = 0; cycle < 20 * beats && sent < beats; cycle++) begin
      bit fire;
      pix_tvalid = ($urandom_range(4) != 0);
      pix_tdata = pix_tvalid ? 8'($urandom) : 'x;
      pix_tlast = pix_tvalid ? (sent % LINE_BEATS == LINE_BEATS - 1) : 1'bx;
      pix_tuser = pix_tvalid ? (sent == beats - 1) : 1'bx;
      fire = pix_tvalid && pix_tready === 1'b1;
      @(negedge clk);
      if (fire) begin
        sent++;
      end
    end
    pix_tvalid = 1'b0;
    pix_tdata = 'x;
    pix_tlast = 'x;
    pix_tuser = 'x;
    if (sent != beats) begin
      $display("four_state: FAIL only %0d of %0d pixel beats taken", sent, beats);
      unknown++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int waited;

    // Start with every data input unknown, the valid inputs low and both resets asserted
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    pix_tvalid = 1'b0;
    pix_tdata = 'x;
    pix_tlast = 'x;
    pix_tuser = 'x;
    load_tvalid = 1'b0;
    load_tdata = 'x;
    load_tlast = 'x;
    csr_awvalid = 1'b0;
    csr_awaddr = 'x;
    csr_wvalid = 1'b0;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    csr_rready = 1'b0;

    // Hold each reset for its minimum length: 8 clk cycles and 4 bus_clk cycles
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge bus_clk);
        @(negedge clk);
        bus_rst_n = 1'b1;
      end
    join
    $display("four_state: resets released at clk edge %0d (rst_n) and bus_clk edge %0d", clk_edges, bus_edges);
    repeat (8) @(negedge clk);

    // Configure, with one refused write and one unlisted address
    csr_read(ADDR_ID, data, response);
    $display("four_state: ID %08h, response %0d", data, response);
    csr_write(ADDR_LINE_BEATS, 32'd63, response);
    $display("four_state: LINE_BEATS of 63 gave response %0d", response);
    csr_write(ADDR_LINE_BEATS, LINE_BEATS, response);
    csr_write(ADDR_SWATH, 32'd5, response);
    csr_write(ADDR_IRQ_ENABLE, 32'h0000_000B, response);
    csr_write(ADDR_CTRL, 32'd1, response);
    csr_read(12'h3F0, data, response);
    csr_write(ADDR_RULE_CMD, 32'd0, response);
    load_rules();

    // Send a list cut short by tlast, which sets LIST_ERROR and the interrupt
    send_list(20, 19);
    repeat (20) @(negedge clk);
    csr_read(ADDR_STATUS, data, response);
    $display("four_state: STATUS %08h after a short list, irq %b", data, csr_irq);
    csr_write(ADDR_STATUS, 32'h0000_000B, response);

    // Send a whole list and one swath of pixels, then wait for the end-of-swath record
    send_list(BANKS * 256, BANKS * 256 - 1);
    $display("four_state: list of %0d words sent by clk edge %0d", BANKS * 256, clk_edges);
    send_pixels(LINES);
    $display("four_state: %0d lines of pixels sent by clk edge %0d", LINES, clk_edges);
    waited = 0;
    while (swath_ends == 0 && waited < SWATH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (swath_ends == 0) begin
      $display("four_state: FAIL no end-of-swath record after %0d cycles", SWATH_LIMIT);
      unknown++;
    end
    repeat (20) @(negedge clk);
    csr_read(ADDR_STATUS, data, response);
    $display("four_state: STATUS %08h at the end, irq %b", data, csr_irq);

    foreach (unknown_cycles[name]) begin
      $display("four_state: %s unknown in %0d cycles, from clk edge %0d to %0d", name, unknown_cycles[name],
               first_unknown[name], last_unknown[name]);
    end
    $display("four_state: %0d cycles checked, %0d CSR accesses, %0d lost, %0d records, %0d swath ends, %0d unknown values",
             checked, bus_accesses, lost_accesses, records, swath_ends, unknown);
    if (unknown == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
