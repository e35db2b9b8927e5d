// Control units testbench
`timescale 1ps / 1ps

// Stand-in for the front end: rule tables, swath timing and idle
module control_front_stub (
  input  logic        clk,
  input  logic        started,
  input  logic        run,
  input  logic        flush,
  input  logic        rule_req,
  input  logic        rule_we,
  input  logic [7:0]  rule_addr,
  input  logic [7:0]  rule_lanes,
  input  logic [63:0] rule_wdata,
  output logic        rule_ack,
  output logic [63:0] rule_rdata,
  output logic        swath_end,
  output logic        flush_done,
  output logic        fe_idle,
  input  int          run_cycles,
  input  int          flush_cycles,
  input  int          rule_latency
);

  logic [63:0] table_data [8][256];
  int run_count;
  int flush_count;
  int idle_count;
  int rule_count;
  logic rule_busy;
  logic rule_we_q;
  logic [7:0] rule_addr_q;
  logic [7:0] rule_lanes_q;
  logic [63:0] rule_wdata_q;
  int rule_accesses;

  initial begin
    rule_ack = 0;
    swath_end = 0;
    flush_done = 0;
    fe_idle = 1;
    run_count = 0;
    flush_count = 0;
    idle_count = 0;
    rule_busy = 0;
    rule_accesses = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int a = 0; a < 256; a++) begin
        table_data[lane][a] = 64'(lane * 1000 + a);
      end
    end
  end

  always @(posedge clk) begin
    rule_ack <= 0;
    if (rule_req) begin
      if (started && rule_busy) begin
        $error("rule request while one is in progress");
      end
      if (started && (run || flush)) begin
        $error("rule request during RUN or FLUSH");
      end
      rule_busy <= 1;
      rule_count <= rule_latency;
      rule_we_q <= rule_we;
      rule_addr_q <= rule_addr;
      rule_lanes_q <= rule_lanes;
      rule_wdata_q <= rule_wdata;
      if (started) begin
        rule_accesses <= rule_accesses + 1;
      end
    end else if (rule_busy) begin
      if (rule_count > 1) begin
        rule_count <= rule_count - 1;
      end else begin
        rule_busy <= 0;
        rule_ack <= 1;
        if (rule_we_q) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (rule_lanes_q[lane]) begin
              table_data[lane][rule_addr_q] <= rule_wdata_q;
            end
          end
        end
        rule_rdata <= 64'hDEAD_BEEF_DEAD_BEEF;
        for (int lane = 7; lane >= 0; lane--) begin
          if (rule_lanes_q[lane]) begin
            rule_rdata <= table_data[lane][rule_addr_q];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    swath_end <= 0;
    flush_done <= 0;
    if (run) begin
      run_count <= run_count + 1;
      if (run_count == run_cycles) begin
        swath_end <= 1;
      end
    end else begin
      run_count <= 0;
    end
    if (flush) begin
      flush_count <= flush_count + 1;
      if (flush_count == flush_cycles) begin
        flush_done <= 1;
      end
    end else begin
      flush_count <= 0;
    end
    if (run || flush) begin
      fe_idle <= 0;
      idle_count <= 6;
    end else if (idle_count > 0) begin
      idle_count <= idle_count - 1;
    end else begin
      fe_idle <= 1;
    end
  end

endmodule

module control_tb;
  import fde_pkg::*;

  localparam int BANKS = 4;
  localparam int WORDS = BANKS * 256;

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

  // pin reset stages as at the top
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

  // AXI4-Lite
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

  // list stream
  logic [127:0] load_tdata;
  logic load_tvalid;
  logic load_tready;
  logic load_tlast;

  // between units
  logic enable;
  logic [11:0] line_beats_register;
  logic [15:0] swath_number_register;
  logic load_accept;
  logic list_done;
  logic list_error;
  logic run;
  logic flush;
  logic [11:0] line_beats;
  logic swath_end;
  logic flush_done;
  logic fe_idle;
  logic line_error;
  logic comp_idle;
  logic xbar_idle;
  logic coll_idle;
  logic [BANKS-1:0] bank_busy;
  logic [15:0] swath_number;
  logic scan_go;
  logic scan_finished;
  logic rule_busy;
  logic load_closing;
  logic swath_active;
  logic [2:0] state;
  logic status_done;
  logic status_list_error;
  logic status_line_error;
  logic [2:0] status_clear;
  logic rule_req;
  logic rule_we;
  logic [7:0] rule_addr;
  logic [7:0] rule_lanes;
  logic [63:0] rule_wdata;
  logic rule_ack;
  logic [63:0] rule_rdata;
  logic [BANKS-1:0] bank_ld_we;
  logic [7:0] ld_word;
  logic [127:0] ld_data;

  int run_cycles = 40;
  int flush_cycles = 20;
  int rule_latency = 3;
  int errors = 0;
  int checks = 0;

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
    .state(state),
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
    .state(state),
    .status_done(status_done),
    .status_list_error(status_list_error),
    .status_line_error(status_line_error),
    .status_clear(status_clear)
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

  control_front_stub u_front_stub (
    .clk(clk),
    .started(started),
    .run(run),
    .flush(flush),
    .rule_req(rule_req),
    .rule_we(rule_we),
    .rule_addr(rule_addr),
    .rule_lanes(rule_lanes),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata),
    .swath_end(swath_end),
    .flush_done(flush_done),
    .fe_idle(fe_idle),
    .run_cycles(run_cycles),
    .flush_cycles(flush_cycles),
    .rule_latency(rule_latency)
  );

  // record bank writes
  logic [127:0] bank_words [BANKS][256];
  int bank_writes;
  int scan_go_count;
  int last_quiet_change;

  // monitors start once the first reset has passed the pipeline
  logic started = 0;

  always @(posedge clk) begin
    if (started && $countones(bank_ld_we) > 1) begin
      $error("more than one bank write enable");
    end
    for (int k = 0; k < BANKS; k++) begin
      if (started && bank_ld_we[k]) begin
        bank_words[k][ld_word] <= ld_data;
        bank_writes <= bank_writes + 1;
      end
    end
    if (started && scan_go) begin
      scan_go_count <= scan_go_count + 1;
    end
  end

  // back end stand-in: scan finishes some cycles after scan_go
  int scan_delay = 0;
  always @(posedge clk) begin
    scan_finished <= 0;
    if (scan_go) begin
      scan_delay <= 12;
    end else if (scan_delay > 1) begin
      scan_delay <= scan_delay - 1;
    end else if (scan_delay == 1) begin
      scan_delay <= 0;
      scan_finished <= 1;
    end
  end

  // no load beat is taken outside an accepting LOAD
  always @(posedge clk) begin
    if (started && load_tvalid && load_tready && state != 3'd0) begin
      $error("load beat taken outside LOAD");
    end
    if (load_tready && !reset_stage2) begin
      // the loader registers the reset once more, so ready may lag a cycle
    end
  end

  // times of the latest transfers
  time load_taken_at;
  time aw_taken_at;
  int load_taken_count;
  always @(posedge clk) begin
    if (load_tvalid && load_tready) begin
      load_taken_at = $time;
      load_taken_count++;
    end
  end
  int w_taken_count;
  always @(posedge bus_clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_taken_at = $time;
    end
    if (csr_wvalid && csr_wready) begin
      w_taken_count++;
    end
  end

  // AXI master: drive after the edge with nonblocking assignments
  task automatic check(input string what, input logic condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Inputs change at falling edges and outputs are read there, so that a
  // transfer is known before the rising edge that makes it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input int order, output logic [1:0] response);
    int guard;
    @(negedge bus_clk);
    csr_wstrb = 4'hF;
    fork
      begin
        if (order == 2) begin
          repeat (3) @(negedge bus_clk);
        end
        csr_awaddr = address;
        csr_awvalid = 1;
        while (!csr_awready) begin
          @(negedge bus_clk);
        end
        @(negedge bus_clk);
        csr_awvalid = 0;
      end
      begin
        if (order == 1) begin
          repeat (3) @(negedge bus_clk);
        end
        csr_wdata = data;
        csr_wvalid = 1;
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

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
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

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, 0, response);
    check($sformatf("%s: write response %0d, expected %0d", what, response, expected), response == expected);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check($sformatf("%s: read %h response %0d, expected %h %0d", what, data, response, expected, expected_response),
          response == expected_response && (response != 2'b00 || data == expected));
  endtask

  // list words
  function automatic logic [127:0] list_word(input int list, input int k);
    return {32'(list), 32'(k), 32'hC0DE_0000 + 32'(k), 32'(list * 7 + k)};
  endfunction

  task automatic send_list(input int list, input int words, input int last_at, input int gaps);
    @(negedge clk);
    for (int k = 0; k < words; k++) begin
      if (gaps != 0) begin
        repeat ($urandom % 3) begin
          load_tvalid = 0;
          @(negedge clk);
        end
      end
      load_tvalid = 1;
      load_tdata = list_word(list, k);
      load_tlast = (k == last_at);
      while (!load_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    load_tvalid = 0;
    load_tlast = 0;
  endtask

  // offer words behind a complete list and count those taken
  task automatic offer_after_list(input int cycles, output int taken);
    taken = 0;
    load_tvalid = 1;
    load_tdata = list_word(99, 0);
    load_tlast = 0;
    repeat (cycles) begin
      if (load_tready) begin
        taken++;
      end
      @(negedge clk);
    end
    load_tvalid = 0;
  endtask

  // a rule command with a clk reset some cycles after its data
  task automatic rule_command_with_clk_reset(input int offset);
    int accesses;
    int seen;
    int guard;
    logic answered;
    logic [1:0] response;
    accesses = u_front_stub.rule_accesses;
    seen = w_taken_count;
    answered = 0;
    @(negedge bus_clk);
    csr_awaddr = 12'h02C;
    csr_awvalid = 1;
    csr_wdata = 32'h1;
    csr_wvalid = 1;
    csr_bready = 1;
    while (w_taken_count == seen) begin
      @(negedge clk);
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    // count the offset, then hold the reset, watching for the answer
    guard = 0;
    while (!answered && guard < 4000) begin
      if (guard == offset) begin
        rst_n = 0;
      end
      if (guard == offset + 8) begin
        rst_n = 1;
      end
      if (csr_bvalid && bus_clk) begin
        answered = 1;
        response = csr_bresp;
      end
      @(negedge clk);
      guard++;
    end
    rst_n = 1;
    // let the response be taken at the next rising edge of bus_clk
    @(posedge bus_clk);
    @(negedge bus_clk);
    csr_bready = 0;
    check($sformatf("clk reset %0d cycles into RULE_CMD: answered", offset), answered);
    check($sformatf("clk reset %0d cycles into RULE_CMD: OKAY only after the access (%0d, %0d accesses)",
                    offset, response, u_front_stub.rule_accesses - accesses),
          response == 2'b10 || (response == 2'b00 && u_front_stub.rule_accesses == accesses + 1));
    repeat (12) @(negedge clk);
    accesses = u_front_stub.rule_accesses;
    write_expect(12'h02C, 32'h2, 2'b00, $sformatf("RULE_CMD after clk reset at %0d", offset));
    check($sformatf("one access after clk reset at %0d", offset), u_front_stub.rule_accesses == accesses + 1);
  endtask

  // a rule command with a bus reset some cycles after its data
  // The bus reset returns the request toggle to 0, so the command is tried
  // with the toggle at 0 and at 1 before it.
  task automatic rule_command_with_bus_reset(input int offset, input int toggle_before);
    int accesses;
    int seen;
    if (u_csr.rule_toggle != toggle_before[0]) begin
      write_expect(12'h02C, 32'h2, 2'b00, "RULE_CMD to set the toggle");
    end
    accesses = u_front_stub.rule_accesses;
    seen = w_taken_count;
    @(negedge bus_clk);
    csr_awaddr = 12'h02C;
    csr_awvalid = 1;
    csr_wdata = 32'h1;
    csr_wvalid = 1;
    csr_bready = 0;
    while (w_taken_count == seen) begin
      @(negedge clk);
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    repeat (offset) @(negedge clk);
    @(negedge bus_clk);
    bus_rst_n = 0;
    repeat (4) @(negedge bus_clk);
    bus_rst_n = 1;
    repeat (20) @(negedge bus_clk);
    check($sformatf("bus reset %0d cycles into RULE_CMD after toggle %0d: at most one access (%0d)", offset, toggle_before,
                    u_front_stub.rule_accesses - accesses),
          u_front_stub.rule_accesses - accesses <= 1);
    accesses = u_front_stub.rule_accesses;
    write_expect(12'h02C, 32'h2, 2'b00, $sformatf("RULE_CMD after bus reset at %0d", offset));
    check($sformatf("one access after bus reset at %0d, toggle %0d", offset, toggle_before),
          u_front_stub.rule_accesses == accesses + 1);
  endtask

  task automatic check_list(input int list);
    int wrong;
    wrong = 0;
    for (int k = 0; k < WORDS; k++) begin
      if (bank_words[k % BANKS][k / BANKS] !== list_word(list, k)) begin
        wrong++;
      end
    end
    check($sformatf("list %0d in the banks (%0d wrong words)", list, wrong), wrong == 0);
  endtask

  task automatic wait_state(input logic [2:0] wanted, input int limit);
    int n;
    n = 0;
    while (state != wanted && n < limit) begin
      @(negedge clk);
      n++;
    end
    check($sformatf("state %0d reached", wanted), state == wanted);
  endtask

  task automatic clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic bus_reset(input int cycles);
    @(negedge bus_clk);
    bus_rst_n = 0;
    repeat (cycles) @(negedge bus_clk);
    bus_rst_n = 1;
  endtask

  // bus outputs stay low from the cycle after the reset reaches the block
  logic bus_reset_seen;
  always @(posedge bus_clk) begin
    bus_reset_seen <= !u_csr.u_registers.reset_q;
    if (started && bus_reset_seen && !u_csr.u_registers.reset_q) begin
      if (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid || csr_irq) begin
        $error("csr output high in bus reset");
      end
    end
  end

  // bus trace
  always @(posedge bus_clk) begin
    if ($test$plusargs("trace")) begin
      $display("%0t aw %b%b w %b%b b %b%b ar %b%b r %b%b", $time, csr_awvalid, csr_awready,
               csr_wvalid, csr_wready, csr_bvalid, csr_bready, csr_arvalid, csr_arready,
               csr_rvalid, csr_rready);
    end
  end

  // drain timing
  int busy_release;
  int scan_at;
  always @(posedge clk) begin
    if (scan_go) begin
      scan_at <= $time / 714;
    end
  end

  logic [31:0] value;
  logic [1:0] response;
  int extra_taken;

  task automatic test_register_map();
    logic [1:0] response;
    // register map
    $display("control_tb: register map");
    read_expect(12'h000, 32'h0FDE_0104, 2'b00, "ID");
    read_expect(12'h004, 32'h0, 2'b00, "CTRL reset");
    read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset");
    read_expect(12'h010, 32'h0, 2'b00, "STATUS reset");
    read_expect(12'h02C, 32'h0, 2'b00, "RULE_CMD read in LOAD");
    read_expect(12'h030, 32'h0, 2'b00, "unlisted address");
    read_expect(12'h009, 32'h0, 2'b00, "unaligned address");
    write_expect(12'h00C, 32'hFFFF_1234, 2'b00, "SWATH");
    read_expect(12'h00C, 32'h1234, 2'b00, "SWATH read");
    write_expect(12'h014, 32'hF, 2'b00, "IRQ_ENABLE");
    read_expect(12'h014, 32'hB, 2'b00, "IRQ_ENABLE bit 2 reserved");
    write_expect(12'h008, 32'd64, 2'b00, "LINE_BEATS 64");
    write_expect(12'h008, 32'd63, 2'b10, "LINE_BEATS 63");
    write_expect(12'h008, 32'd2056, 2'b10, "LINE_BEATS 2056");
    write_expect(12'h008, 32'd100, 2'b10, "LINE_BEATS 100");
    write_expect(12'h008, 32'h0000_1040, 2'b10, "LINE_BEATS upper bits");
    write_expect(12'h008, 32'd0, 2'b10, "LINE_BEATS 0");
    read_expect(12'h008, 32'd64, 2'b00, "LINE_BEATS kept");
    write_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS 2048");
    write_expect(12'h008, 32'd72, 2'b00, "LINE_BEATS 72");
    write_expect(12'h000, 32'h1234_5678, 2'b00, "ID write ignored");
    read_expect(12'h000, 32'h0FDE_0104, 2'b00, "ID after write");
    write_expect(12'h040, 32'h1234_5678, 2'b00, "unlisted write");

    // address and data in either order
    axi_write(12'h024, 32'hAAAA_5555, 1, response);
    check("write with address first", response == 2'b00);
    read_expect(12'h024, 32'hAAAA_5555, 2'b00, "RULE_DATA0 address first");
    axi_write(12'h028, 32'h1357_9BDF, 2, response);
    check("write with data first", response == 2'b00);
    read_expect(12'h028, 32'h1357_9BDF, 2'b00, "RULE_DATA1 data first");
  endtask

  task automatic test_rule_access();
    // rule table access
    $display("control_tb: rule table access");
    write_expect(12'h020, 32'h0000_0A33, 2'b00, "RULE_ADDR lanes 1 and 3");
    write_expect(12'h02C, 32'h1, 2'b00, "RULE_CMD write");
    check("lane 1 written", u_front_stub.table_data[1][8'h33] == 64'h1357_9BDF_AAAA_5555);
    check("lane 3 written", u_front_stub.table_data[3][8'h33] == 64'h1357_9BDF_AAAA_5555);
    check("lane 0 kept", u_front_stub.table_data[0][8'h33] == 64'h33);
    write_expect(12'h020, 32'h0000_0433, 2'b00, "RULE_ADDR lane 2");
    write_expect(12'h02C, 32'h2, 2'b00, "RULE_CMD read");
    read_expect(12'h024, 32'(2000 + 8'h33), 2'b00, "RULE_DATA0 from lane 2");
    read_expect(12'h028, 32'h0, 2'b00, "RULE_DATA1 from lane 2");
    write_expect(12'h020, 32'h0000_0A33, 2'b00, "RULE_ADDR lanes 1 and 3");
    write_expect(12'h02C, 32'h2, 2'b00, "RULE_CMD read lowest lane");
    read_expect(12'h024, 32'hAAAA_5555, 2'b00, "RULE_DATA0 read back");
    read_expect(12'h028, 32'h1357_9BDF, 2'b00, "RULE_DATA1 read back");
    write_expect(12'h02C, 32'h0, 2'b00, "RULE_CMD no operation");
    check("accesses counted", u_front_stub.rule_accesses == 3);
  endtask

  task automatic test_list_and_swath();
    // a list with gaps, then RUN
    $display("control_tb: list load");
    write_expect(12'h00C, 32'h0000_00A5, 2'b00, "SWATH A5");
    @(negedge clk);
    load_tvalid = 1;
    load_tdata = list_word(9, 0);
    load_tlast = 0;
    repeat (20) @(negedge clk);
    load_tvalid = 0;
    check("no word taken while disabled", bank_writes == 0);
    write_expect(12'h004, 32'h1, 2'b00, "CTRL enable");
    send_list(1, WORDS, WORDS - 1, 1);
    wait_state(3'd1, 100);
    check_list(1);
    check("list words written once", bank_writes == WORDS);
    check("line length copied", line_beats == 12'd72);
    check("swath number copied", swath_number == 16'h00A5);

    // rule command refused during the swath
    $display("control_tb: swath");
    write_expect(12'h02C, 32'h1, 2'b10, "RULE_CMD write in RUN");
    read_expect(12'h02C, 32'h0, 2'b10, "RULE_CMD read in RUN");
    check("no access in RUN", u_front_stub.rule_accesses == 3);
    write_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS during RUN");
    write_expect(12'h00C, 32'h0000_0777, 2'b00, "SWATH during RUN");
    check("copy kept", line_beats == 12'd72 && swath_number == 16'h00A5);
    read_expect(12'h010, 32'h0000_0010, 2'b00, "STATUS in RUN");

    // line error and a busy bank through DRAIN
    @(negedge clk);
    line_error = 1;
    @(negedge clk);
    line_error = 0;
    bank_busy[2] = 1;
    wait_state(3'd3, 200);
    repeat (30) @(negedge clk);
    check("DRAIN waits for a busy bank", state == 3'd3);
    @(negedge clk);
    bank_busy[2] = 0;
    busy_release = $time / 714;
    wait_state(3'd4, 40);
    @(negedge clk);
    $display("control_tb: scan_go %0d cycles after the last busy cycle", scan_at - busy_release);
    check("quiet count before SCAN", scan_at - busy_release == u_swath_control.DRAIN_QUIET + 1);
    wait_state(3'd0, 60);
    check("one scan_go", scan_go_count == 1);
    read_expect(12'h010, 32'h0000_0009, 2'b00, "STATUS done and line error");
    repeat (2) @(negedge bus_clk);
    check("interrupt raised", csr_irq == 1);
    write_expect(12'h010, 32'h0000_0001, 2'b00, "STATUS clear done");
    read_expect(12'h010, 32'h0000_0008, 2'b00, "STATUS line error left");
    write_expect(12'h010, 32'h0000_0008, 2'b00, "STATUS clear line error");
    repeat (2) @(negedge bus_clk);
    check("interrupt cleared", csr_irq == 0);
  endtask

  task automatic test_list_errors();
    // list errors
    $display("control_tb: list errors");
    send_list(2, 10, 9, 0);
    repeat (4) @(negedge clk);
    check("early last: list error", status_list_error == 1 && state == 3'd0);
    read_expect(12'h010, 32'h0000_0002, 2'b00, "STATUS list error");
    write_expect(12'h010, 32'h0000_0002, 2'b00, "STATUS clear list error");
    // a whole list without its last flag, then more words up to one with it
    send_list(3, WORDS + 5, WORDS + 4, 0);
    repeat (4) @(negedge clk);
    check("missing last: list error", status_list_error == 1 && state == 3'd0);
    write_expect(12'h010, 32'h0000_0002, 2'b00, "STATUS clear list error");
    send_list(4, WORDS, WORDS - 1, 1);
    offer_after_list(40, extra_taken);
    check($sformatf("no word taken behind a whole list (%0d taken)", extra_taken), extra_taken == 0);
    wait_state(3'd1, 100);
    check_list(4);
    check("list error cleared", status_list_error == 0);
  endtask

  task automatic test_clk_reset_alone();
    // clk reset alone in mid-swath
    $display("control_tb: clk reset alone");
    repeat (5) @(negedge clk);
    fork
      clk_reset(8);
      begin
        repeat (2) @(negedge bus_clk);
        read_expect(12'h010, 32'h0, 2'b10, "STATUS in clk reset");
      end
    join
    check("state LOAD after clk reset", state == 3'd0);
    read_expect(12'h004, 32'h1, 2'b00, "CTRL kept over clk reset");
    // the first accesses after the reset pipeline
    read_expect(12'h010, 32'h0, 2'b00, "STATUS after clk reset");
    fork
      clk_reset(8);
      begin
        repeat (1) @(negedge bus_clk);
        write_expect(12'h02C, 32'h1, 2'b10, "RULE_CMD in clk reset");
      end
    join
    check("no access in clk reset", u_front_stub.rule_accesses == 3);
  endtask

  task automatic test_port_opening();
    // first list word after a clk reset: four cycles after the pin rises
    $display("control_tb: port opening after the resets");
    // The reset reaches the port in the fourth cycle after the pin falls.
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    load_tvalid = 1;
    load_tdata = list_word(7, 0);
    load_tlast = 0;
    begin
      int taken_in_reset;
      time risen;
      taken_in_reset = load_taken_count;
      repeat (4) @(negedge clk);
      rst_n = 1;
      risen = $time;
      check("no list word taken in the reset", load_taken_count == taken_in_reset);
      while (load_taken_count == taken_in_reset) begin
        @(negedge clk);
      end
      load_tvalid = 0;
      // count from the first rising edge that samples the pin high
      $display("control_tb: first list word at edge %0d after rst_n rose", (load_taken_at - risen - 357) / 714);
      check("list port opens at edge 4 after rst_n", (load_taken_at - risen - 357) / 714 == 4);
    end
    clk_reset(8);

    // first write address after a bus reset
    @(negedge bus_clk);
    bus_rst_n = 0;
    repeat (4) @(negedge bus_clk);
    csr_awaddr = 12'h030;
    csr_awvalid = 1;
    begin
      time risen;
      time earlier;
      earlier = aw_taken_at;
      bus_rst_n = 1;
      risen = $time;
      check("no write address taken in the bus reset", aw_taken_at == earlier);
      while (aw_taken_at == earlier) begin
        @(negedge bus_clk);
      end
      csr_awvalid = 0;
      $display("control_tb: first write address at edge %0d after bus_rst_n rose", (aw_taken_at - risen - 714) / 1428);
      check("write address opens at edge 4 after bus_rst_n", (aw_taken_at - risen - 714) / 1428 == 4);
    end
    @(negedge bus_clk);
    csr_wdata = 0;
    csr_wvalid = 1;
    while (!csr_wready) begin
      @(negedge bus_clk);
    end
    @(negedge bus_clk);
    csr_wvalid = 0;
    csr_bready = 1;
    while (!csr_bvalid) begin
      @(negedge bus_clk);
    end
    @(negedge bus_clk);
    csr_bready = 0;
    write_expect(12'h004, 32'h1, 2'b00, "CTRL enable after bus reset");
  endtask

  task automatic test_resets_in_rule_command();
    // a rule write caught by a clk reset
    rule_latency = 20;
    fork
      begin
        write_expect(12'h02C, 32'h1, 2'b10, "RULE_CMD cut by clk reset");
      end
      begin
        repeat (8) @(negedge clk);
        clk_reset(8);
      end
    join
    rule_latency = 3;
    repeat (6) @(negedge clk);
    write_expect(12'h02C, 32'h2, 2'b00, "RULE_CMD after clk reset");

    // each reset alone in each cycle of a rule command
    $display("control_tb: resets across a rule command");
    for (int offset = 0; offset < 14; offset++) begin
      rule_command_with_clk_reset(offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      rule_command_with_bus_reset(offset, 0);
      rule_command_with_bus_reset(offset, 1);
    end
    // a slow access that a bus reset overtakes
    rule_latency = 20;
    for (int offset = 0; offset < 12; offset += 3) begin
      rule_command_with_bus_reset(offset, 0);
      rule_command_with_bus_reset(offset, 1);
    end
    rule_latency = 3;
    write_expect(12'h004, 32'h1, 2'b00, "CTRL enable after the bus resets");
  endtask

  task automatic test_bus_reset_alone();
    // bus reset alone in mid-swath
    $display("control_tb: bus reset alone");
    write_expect(12'h008, 32'd80, 2'b00, "LINE_BEATS 80");
    write_expect(12'h00C, 32'h0000_0042, 2'b00, "SWATH 42");
    run_cycles = 400;
    send_list(5, WORDS, WORDS - 1, 0);
    wait_state(3'd1, 100);
    bus_reset(4);
    repeat (4) @(negedge bus_clk);
    check("copy kept over bus reset", line_beats == 12'd80 && swath_number == 16'h0042);
    read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset by bus reset");
    read_expect(12'h004, 32'h0, 2'b00, "CTRL reset by bus reset");
    wait_state(3'd0, 2000);
    read_expect(12'h010, 32'h0000_0001, 2'b00, "DONE kept over bus reset");
    check("bank writes", bank_writes == 3 * WORDS + (WORDS - 1) + 10 - 1 + 1);
  endtask

  initial begin
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_rready = 0;
    csr_awaddr = 0;
    csr_araddr = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    load_tvalid = 0;
    load_tlast = 0;
    load_tdata = 0;
    line_error = 0;
    load_taken_count = 0;
    w_taken_count = 0;
    load_taken_at = 0;
    aw_taken_at = 0;
    comp_idle = 1;
    xbar_idle = 1;
    coll_idle = 1;
    bank_busy = 0;
    bank_writes = 0;
    scan_go_count = 0;

    // both resets at their minimum length
    $display("control_tb: reset");
    fork
      clk_reset(8);
      bus_reset(4);
    join
    repeat (8) @(negedge bus_clk);
    started = 1;

    test_register_map();
    test_rule_access();
    test_list_and_swath();
    test_list_errors();
    test_clk_reset_alone();
    test_port_opening();
    test_resets_in_rule_command();
    test_bus_reset_alone();

    $display("control_tb: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
