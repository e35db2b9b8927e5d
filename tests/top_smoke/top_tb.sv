// Top-level smoke testbench
`timescale 1ps / 1ps

module top_tb #(
  parameter int BANKS = 16
);
  import fde_pkg::*;

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORDS = BANKS * 256;
  localparam int LINE_BEATS = 64;
  localparam int LINES = 8;

  logic clk = 0;
  logic bus_clk = 0;
  logic rst_n = 0;
  logic bus_rst_n = 0;

  // rising edges of bus_clk fall on every other rising edge of clk
  always #357 clk = ~clk;

  initial begin
    #357;
    forever begin
      bus_clk = 1;
      #714;
      bus_clk = 0;
      #714;
    end
  end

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

  fde #(
    .BANKS(BANKS)
  ) dut (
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

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // AXI4-Lite master; inputs change and outputs are read at falling edges
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int guard;
    @(negedge bus_clk);
    csr_awaddr = address;
    csr_awvalid = 1;
    csr_wdata = data;
    csr_wvalid = 1;
    csr_wstrb = 4'hF;
    fork
      begin
        while (!csr_awready) begin
          @(negedge bus_clk);
        end
        @(negedge bus_clk);
        csr_awvalid = 0;
      end
      begin
        while (!csr_wready) begin
          @(negedge bus_clk);
        end
        @(negedge bus_clk);
        csr_wvalid = 0;
      end
    join
    csr_bready = 1;
    guard = 0;
    while (!csr_bvalid && guard < 4000) begin
      @(negedge bus_clk);
      guard++;
    end
    if (guard >= 4000) begin
      $error("write response timeout");
    end
    response = csr_bresp;
    @(negedge bus_clk);
    csr_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    @(negedge bus_clk);
    csr_araddr = address;
    csr_arvalid = 1;
    while (!csr_arready) begin
      @(negedge bus_clk);
    end
    @(negedge bus_clk);
    csr_arvalid = 0;
    csr_rready = 1;
    guard = 0;
    while (!csr_rvalid && guard < 4000) begin
      @(negedge bus_clk);
      guard++;
    end
    if (guard >= 4000) begin
      $error("read response timeout");
    end
    data = csr_rdata;
    response = csr_rresp;
    @(negedge bus_clk);
    csr_rready = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check($sformatf("write %h to %h", data, address), response == 2'b00);
  endtask

  // rule tables: one entry for an isolated copper pixel, class 1, orientation 2
  localparam logic [63:0] SPOT_ENTRY = 64'h0000_0040_0000_0011;

  task automatic load_rules();
    write_ok(12'h024, 32'h0);
    write_ok(12'h028, 32'h0);
    for (int code = 1; code < 256; code++) begin
      write_ok(12'h020, 32'h0000_FF00 | 32'(code));
      write_ok(12'h02C, 32'h1);
    end
    write_ok(12'h024, SPOT_ENTRY[31:0]);
    write_ok(12'h028, SPOT_ENTRY[63:32]);
    write_ok(12'h020, 32'h0000_FF00);
    write_ok(12'h02C, 32'h1);
  endtask

  // list: expected features placed in their home words
  logic [127:0] list_words [WORDS];
  logic [2:0] slot_fill [BANKS][256];

  function automatic logic [3:0] feature_bank(input int x, input int y);
    logic [CX_BITS-1:0] cx;
    logic [CY_BITS-1:0] cy;
    cx = CX_BITS'(x >> 4);
    cy = CY_BITS'(y >> 4);
    return bank_of(cx, cy, BANK_BITS);
  endfunction

  task automatic place_entry(input int x, input int y, input int class_id);
    logic [CX_BITS-1:0] cx;
    logic [CY_BITS-1:0] cy;
    logic [3:0] bank;
    logic [7:0] word;
    entry_t entry;
    int slot;
    int k;
    cx = CX_BITS'(x >> 4);
    cy = CY_BITS'(y >> 4);
    bank = bank_of(cx, cy, BANK_BITS);
    word = home_word(cx, cy, BANK_BITS);
    entry.class_id = CLASS_BITS'(class_id);
    entry.alt = 1'b0;
    entry.cy = cy;
    entry.ox = 4'(x);
    entry.oy = 4'(y);
    slot = slot_fill[bank][word];
    slot_fill[bank][word] = slot_fill[bank][word] + 1;
    k = int'(word) * BANKS + int'(bank);
    list_words[k][ENTRY_BITS*slot +: ENTRY_BITS] = entry;
  endtask

  task automatic send_list();
    @(negedge clk);
    for (int k = 0; k < WORDS; k++) begin
      load_tvalid = 1;
      load_tdata = list_words[k];
      load_tlast = (k == WORDS - 1);
      while (!load_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    load_tvalid = 0;
    load_tlast = 0;
  endtask

  // image: isolated copper pixels
  logic image [LINES][LINE_BEATS * 8];

  task automatic send_image(input int gaps);
    @(negedge clk);
    for (int y = 0; y < LINES; y++) begin
      for (int b = 0; b < LINE_BEATS; b++) begin
        if (gaps != 0) begin
          repeat ($urandom % 2) begin
            pix_tvalid = 0;
            @(negedge clk);
          end
        end
        for (int i = 0; i < 8; i++) begin
          pix_tdata[i] = image[y][8 * b + i];
        end
        pix_tvalid = 1;
        pix_tlast = (b == LINE_BEATS - 1);
        pix_tuser = (b == LINE_BEATS - 1) && (y == LINES - 1);
        while (!pix_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    pix_tvalid = 0;
    pix_tlast = 0;
    pix_tuser = 0;
  endtask

  // control outputs are known once both resets have passed the pipeline
  logic outputs_settled = 0;
  always @(negedge clk) begin
    if (outputs_settled) begin
      if ($isunknown({pix_tready, load_tready, dfct_tvalid, csr_awready, csr_wready, csr_bvalid,
                      csr_arready, csr_rvalid, csr_irq, scan_out})) begin
        $error("unknown control output");
      end
      if (dfct_tvalid && $isunknown({dfct_tlast, dfct_tdata})) begin
        $error("unknown record");
      end
    end
  end

  // write response latency, in bus cycles from the later address or data handshake
  int write_wait;
  int write_waits [logic [11:0]];
  logic [11:0] write_address;
  logic write_open;
  always @(posedge bus_clk) begin
    if (csr_awvalid && csr_awready) begin
      write_address <= csr_awaddr;
    end
    if (csr_wvalid && csr_wready) begin
      write_open <= 1;
      write_wait <= 0;
    end else if (write_open && csr_bvalid) begin
      write_open <= 0;
      if (!write_waits.exists(write_address)) begin
        write_waits[write_address] = write_wait;
      end
    end else if (write_open) begin
      write_wait <= write_wait + 1;
    end
  end

  // records
  logic [63:0] records [$];
  logic [63:0] expected [$];
  int ends_seen;
  logic random_ready;

  always @(posedge clk) begin
    if (dfct_tvalid && dfct_tready) begin
      if (ends_seen != 0) begin
        $error("record after the end-of-swath record");
      end
      records.push_back(dfct_tdata);
      if (dfct_tlast) begin
        ends_seen <= ends_seen + 1;
      end
    end
  end

  always @(negedge clk) begin
    dfct_tready = random_ready ? ($urandom % 3 != 0) : 1'b1;
  end

  function automatic logic [63:0] record(input int kind, input int class_id, input int orient,
                                          input int x, input int y, input int swath, input int bank);
    logic [63:0] value;
    value = '0;
    value[63:62] = 2'(kind);
    value[61:59] = 3'(class_id);
    value[58:56] = 3'(orient);
    value[55:42] = 14'(x);
    value[41:27] = 15'(y);
    value[26:11] = 16'(swath);
    value[10:7] = 4'(bank);
    return value;
  endfunction

  task automatic compare_records(input string swath_name);
    logic [63:0] left [$];
    int found;
    left = records;
    foreach (expected[e]) begin
      found = -1;
      foreach (left[r]) begin
        if (found < 0 && left[r] == expected[e]) begin
          found = r;
        end
      end
      check($sformatf("%s: record %h present", swath_name, expected[e]), found >= 0);
      if (found >= 0) begin
        left.delete(found);
      end
    end
    foreach (left[r]) begin
      $display("%s: unexpected record %h", swath_name, left[r]);
    end
    check($sformatf("%s: %0d records, %0d expected", swath_name, records.size(), expected.size()),
          left.size() == 0);
    check($sformatf("%s: end-of-swath record last", swath_name),
          records.size() > 0 && records[records.size() - 1][63:62] == 2'd2);
  endtask

  task automatic run_swath(input string swath_name, input int swath, input int gaps);
    logic [31:0] value;
    logic [1:0] response;
    int guard;
    records.delete();
    ends_seen = 0;
    write_ok(12'h00C, 32'(swath));
    $display("top_tb: %s list load", swath_name);
    send_list();
    $display("top_tb: %s pixels", swath_name);
    send_image(gaps);
    guard = 0;
    while (ends_seen == 0 && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    check($sformatf("%s: end-of-swath record seen", swath_name), ends_seen == 1);
    $display("top_tb: %s ended %0d cycles after the last pixel, %0d records", swath_name, guard, records.size());
    foreach (records[r]) begin
      $display("top_tb:   record kind %0d class %0d orient %0d x %0d y %0d swath %h bank %0d",
               records[r][63:62], records[r][61:59], records[r][58:56], records[r][55:42],
               records[r][41:27], records[r][26:11], records[r][10:7]);
    end
    compare_records(swath_name);
    repeat (20) @(negedge bus_clk);
    axi_read(12'h010, value, response);
    check($sformatf("%s: STATUS done in LOAD (%h)", swath_name, value), response == 2'b00 && value == 32'h1);
    check($sformatf("%s: interrupt", swath_name), csr_irq == 1);
    write_ok(12'h010, 32'h1);
    repeat (4) @(negedge bus_clk);
    check($sformatf("%s: interrupt cleared", swath_name), csr_irq == 0);
  endtask

  logic [31:0] value;
  logic [1:0] response;

  initial begin
    pix_tvalid = 0;
    pix_tlast = 0;
    pix_tuser = 0;
    pix_tdata = 0;
    load_tvalid = 0;
    load_tlast = 0;
    load_tdata = 0;
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    write_open = 0;
    csr_arvalid = 0;
    csr_rready = 0;
    csr_awaddr = 0;
    csr_araddr = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    scan_en = 0;
    scan_in = 0;
    random_ready = 0;
    ends_seen = 0;

    // both resets at their minimum length
    $display("top_tb: reset");
    repeat (2) @(negedge bus_clk);
    repeat (8) @(negedge clk);
    rst_n = 1;
    bus_rst_n = 1;
    repeat (8) @(negedge bus_clk);
    outputs_settled = 1;

    axi_read(12'h000, value, response);
    check($sformatf("ID %h", value), value == {16'h0FDE, 8'd1, 8'(BANKS)} && response == 2'b00);

    // configuration and rules
    $display("top_tb: rule tables");
    write_ok(12'h008, 32'(LINE_BEATS));
    write_ok(12'h014, 32'h1);
    load_rules();
    write_ok(12'h020, 32'h0000_2000);
    write_ok(12'h02C, 32'h2);
    axi_read(12'h024, value, response);
    check($sformatf("rule read back %h", value), value == SPOT_ENTRY[31:0]);
    axi_read(12'h028, value, response);
    check($sformatf("rule read back high %h", value), value == SPOT_ENTRY[63:32]);
    write_ok(12'h004, 32'h1);

    // image and list
    foreach (image[y, x]) begin
      image[y][x] = 1'b0;
    end
    foreach (list_words[k]) begin
      list_words[k] = '0;
    end
    foreach (slot_fill[b, w]) begin
      slot_fill[b][w] = '0;
    end
    image[2][20] = 1'b1;
    image[3][100] = 1'b1;
    image[5][300] = 1'b1;
    image[7][511] = 1'b1;
    image[6][505] = 1'b1;
    image[6][33] = 1'b1;
    image[0][0] = 1'b1;
    place_entry(20, 2, 1);
    place_entry(31, 6, 1);
    place_entry(200, 4, 1);
    place_entry(0, 0, 1);
    place_entry(1, 1, 1);
    place_entry(510, 7, 1);

    expected.delete();
    expected.push_back(record(0, 1, 2, 100, 3, 16'h0123, feature_bank(100, 3)));
    expected.push_back(record(0, 1, 2, 300, 5, 16'h0123, feature_bank(300, 5)));
    expected.push_back(record(0, 1, 2, 505, 6, 16'h0123, feature_bank(505, 6)));
    expected.push_back(record(1, 1, 0, 200, 4, 16'h0123, feature_bank(200, 4)));
    expected.push_back(record(1, 1, 0, 1, 1, 16'h0123, feature_bank(1, 1)));
    expected.push_back(record(2, 0, 0, 0, 0, 16'h0123, 0));
    run_swath("swath 1", 16'h0123, 0);

    // the same list again, with gaps and back-pressure
    random_ready = 1;
    foreach (expected[e]) begin
      expected[e][26:11] = 16'hBEEF;
    end
    run_swath("swath 2", 16'hBEEF, 1);

    foreach (write_waits[a]) begin
      $display("top_tb: write to %h answered %0d bus cycles after its data", a, write_waits[a]);
    end
    $display("top_tb: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
