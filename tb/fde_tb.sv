// Sualocin-FDE top-level testbench

`timescale 1ns/1ps

// Build fde unless FDE_TOP names a derivative with the same ports
`ifndef FDE_TOP
`define FDE_TOP fde
`endif

// Inputs that the bench procedures drive
// The procedures write these through a virtual interface, because the scheduling of Verilator misses a module
// variable written by a class method, and logic behind such an input keeps its old value through the next clock edge.
interface fde_tb_drive;
  logic rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_bready = 1'b0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_rready = 1'b0;
  logic [15:0] scan_in = '0;
endinterface

module fde_tb;
  import fde_model_pkg::*;
  import fde_cases_pkg::*;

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

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  localparam int STATE_LOAD = 0;
  localparam int STATE_RUN = 1;
  localparam int STATE_FLUSH = 2;
  localparam int STATE_DRAIN = 3;
  localparam int STATE_SCAN = 4;

  localparam int CSR_TIMEOUT = 3000;
  localparam int TAGS = 32;
  localparam real CORE_GHZ = 1.40;

  typedef struct {
    logic [7:0] data;
    logic last;
    logic user;
    int swath;
    int line;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    logic last;
    int swath;
    int mark;
  } word_t;

  // Clocks with common rising edges
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic bus_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      bus_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      bus_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports
  logic rst_n;
  logic bus_rst_n;
  logic [7:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic [127:0] load_tdata = '0;
  logic load_tvalid = 1'b0;
  logic load_tready;
  logic load_tlast = 1'b0;
  logic [63:0] dfct_tdata;
  logic dfct_tvalid;
  logic dfct_tready = 1'b0;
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
  logic scan_en = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Inputs from the bench procedures
  fde_tb_drive drive();
  assign rst_n = drive.rst_n;
  assign bus_rst_n = drive.bus_rst_n;
  assign csr_awaddr = drive.csr_awaddr;
  assign csr_awvalid = drive.csr_awvalid;
  assign csr_wdata = drive.csr_wdata;
  assign csr_wstrb = drive.csr_wstrb;
  assign csr_wvalid = drive.csr_wvalid;
  assign csr_bready = drive.csr_bready;
  assign csr_araddr = drive.csr_araddr;
  assign csr_arvalid = drive.csr_arvalid;
  assign csr_rready = drive.csr_rready;
  assign scan_in = drive.scan_in;

  `FDE_TOP dut (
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

  // Run state
  string test_name = "";
  int seed = 1;
  int banks = 16;
  int errors = 0;
  longint watchdog_cycles = 4_000_000;
  fde_random rng = null;
  fde_random drive_rng = null;
  fde_random csr_rng = null;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  function automatic void end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0t [%s] %s", $time, test_name, message);
  endfunction

  // Drivers: inputs change at falling edges of clk only

  beat_t pix_queue[$];
  int pix_gap_percent = 0;
  bit pix_pause = 0;
  bit pix_flush = 0;
  bit pix_random = 0;
  bit pix_fired = 0;

  always @(negedge clk) begin
    if (pix_flush) begin
      pix_queue.delete();
      pix_tvalid <= 1'b0;
      pix_flush = 0;
    end else if (pix_random) begin
      pix_tvalid <= drive_rng.chance(50);
      pix_tdata <= 8'(drive_rng.next());
      pix_tlast <= drive_rng.chance(10);
      pix_tuser <= drive_rng.chance(10);
    end else if (pix_tvalid && !pix_fired) begin
      // a beat stays offered until it is taken
    end else if (pix_queue.size() > 0 && !pix_pause && !(pix_gap_percent > 0 && drive_rng.chance(pix_gap_percent))) begin
      pix_tvalid <= 1'b1;
      pix_tdata <= pix_queue[0].data;
      pix_tlast <= pix_queue[0].last;
      pix_tuser <= pix_queue[0].user;
    end else begin
      pix_tvalid <= 1'b0;
    end
  end

  word_t load_queue[$];
  int load_gap_percent = 0;
  bit load_flush = 0;
  bit load_random = 0;
  bit load_fired = 0;

  always @(negedge clk) begin
    if (load_flush) begin
      load_queue.delete();
      load_tvalid <= 1'b0;
      load_flush = 0;
    end else if (load_random) begin
      load_tvalid <= drive_rng.chance(50);
      load_tdata <= {drive_rng.next(), drive_rng.next()};
      load_tlast <= drive_rng.chance(5);
    end else if (load_tvalid && !load_fired) begin
      // a word stays offered until it is taken
    end else if (load_queue.size() > 0 && !(load_gap_percent > 0 && drive_rng.chance(load_gap_percent))) begin
      load_tvalid <= 1'b1;
      load_tdata <= load_queue[0].data;
      load_tlast <= load_queue[0].last;
    end else begin
      load_tvalid <= 1'b0;
    end
  end

  // 0: always ready, 1: ready with dfct_ready_percent, 2: held low
  int dfct_mode = 0;
  int dfct_ready_percent = 100;

  always @(negedge clk) begin
    case (dfct_mode)
      0: dfct_tready <= 1'b1;
      1: dfct_tready <= drive_rng.chance(dfct_ready_percent);
      default: dfct_tready <= 1'b0;
    endcase
  end

  // Monitor of the clk domain: resets, handshakes, records and protocol

  longint cycle_count = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low = 0;
  bit core_started = 0;
  bit bus_started = 0;
  longint core_rise_cycle = -1;
  longint load_first_after_rise = -1;
  longint load_words_accepted = 0;
  longint pix_beats_accepted = 0;
  longint records_accepted = 0;
  longint pix_stall_cycles = 0;
  bit after_user = 0;
  int skid_offers = 0;
  int skid_taken = 0;
  bit records_ignored = 0;
  logic prev_dfct_stall = 1'b0;
  logic [63:0] prev_dfct_data = '0;
  logic prev_dfct_last = 1'b0;

  fde_expect expect_queue[$];
  int swaths_queued = 0;
  int swaths_done = 0;
  longint first_beat_cycle[int];
  longint last_beat_cycle[int];
  longint line_first_cycle[longint];
  longint line_last_cycle[longint];
  longint end_record_cycle[int];
  longint list_done_cycle[int];
  longint load_mark_cycle[int];
  int swath_of_expect[$];

  function automatic void check_record(logic [63:0] r, logic last);
    fde_expect ex;
    int bank;
    if (expect_queue.size() == 0) begin
      fail($sformatf("record with no swath expected: %s tlast %0d", record_text(r), last));
      return;
    end
    ex = expect_queue[0];
    if (r[6:0] != 0) fail($sformatf("%s: bits 6:0 of a record are not zero: %s", ex.name, record_text(r)));
    case (r[63:62])
      2'd0: begin
        if (last) fail($sformatf("%s: dfct_tlast on %s", ex.name, record_text(r)));
        if (ex.unmatched.size() == 0) begin
          fail($sformatf("%s: unexpected %s", ex.name, record_text(r)));
        end else begin
          if (r !== ex.unmatched[0])
            fail($sformatf("%s: got %s, expected %s", ex.name, record_text(r), record_text(ex.unmatched[0])));
          void'(ex.unmatched.pop_front());
        end
      end
      2'd1: begin
        if (last) fail($sformatf("%s: dfct_tlast on %s", ex.name, record_text(r)));
        if (ex.unmatched.size() != 0)
          fail($sformatf("%s: %s before the expected %s", ex.name, record_text(r), record_text(ex.unmatched[0])));
        bank = int'(r[10:7]);
        if (bank >= banks || ex.missing[bank].size() == 0) begin
          fail($sformatf("%s: unexpected %s", ex.name, record_text(r)));
        end else begin
          if (r !== ex.missing[bank][0])
            fail($sformatf("%s: got %s, expected %s", ex.name, record_text(r), record_text(ex.missing[bank][0])));
          void'(ex.missing[bank].pop_front());
        end
      end
      2'd2: begin
        if (!last) fail($sformatf("%s: end-of-swath record without dfct_tlast", ex.name));
        if ((r & END_RECORD_MASK) !== (ex.end_record & END_RECORD_MASK))
          fail($sformatf("%s: got %s, expected %s", ex.name, record_text(r), record_text(ex.end_record)));
        if (ex.pending() != 0) begin
          string first;
          first = "";
          if (ex.unmatched.size() > 0) first = record_text(ex.unmatched[0]);
          else
            for (int b = MAX_BANKS - 1; b >= 0; b--)
              if (ex.missing[b].size() > 0) first = record_text(ex.missing[b][0]);
          fail($sformatf("%s: end of swath with %0d records not received, first %s", ex.name, ex.pending(), first));
        end
        void'(expect_queue.pop_front());
        end_record_cycle[swaths_done] = cycle_count;
        swaths_done++;
      end
      default: fail($sformatf("record of kind 3: %h", r));
    endcase
  endfunction

  always @(posedge clk) begin
    cycle_count++;

    // reset pin history
    if (rst_n !== 1'b1) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run > 0) begin
        core_last_low = core_low_run;
        core_rise_cycle = cycle_count;
        load_first_after_rise = -1;
      end
      core_low_run = 0;
      core_high_run++;
      if (core_last_low >= 8) core_started = 1;
    end

    // outputs while the clk domain is surely in reset
    if (core_low_run >= 5 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low >= 8)) begin
      if (pix_tready !== 1'b0) fail("pix_tready is not low during rst_n");
      if (load_tready !== 1'b0) fail("load_tready is not low during rst_n");
      if (dfct_tvalid !== 1'b0) fail("dfct_tvalid is not low during rst_n");
    end
    // load_tready follows CTRL.ENABLE, which is known only once bus_rst_n has acted
    if (core_started && core_low_run == 0
        && ($isunknown({pix_tready, dfct_tvalid}) || (bus_started && $isunknown(load_tready))))
      fail("unknown stream control output after reset");

    // pixel beats
    pix_fired = (pix_tvalid === 1'b1 && pix_tready === 1'b1);
    if (after_user && pix_tvalid === 1'b1) begin
      skid_offers++;
      if (pix_fired) skid_taken++;
    end
    after_user = 0;
    if (pix_fired && !pix_random) begin
      if (pix_queue.size() > 0) begin
        beat_t b;
        longint key;
        after_user = pix_queue[0].user;
        b = pix_queue.pop_front();
        key = longint'(b.swath) * 100000 + b.line;
        if (!first_beat_cycle.exists(b.swath)) first_beat_cycle[b.swath] = cycle_count;
        last_beat_cycle[b.swath] = cycle_count;
        if (!line_first_cycle.exists(key)) line_first_cycle[key] = cycle_count;
        line_last_cycle[key] = cycle_count;
        pix_beats_accepted++;
      end
    end
    if (pix_tvalid === 1'b1 && pix_tready !== 1'b1 && !pix_random) pix_stall_cycles++;

    // list words
    load_fired = (load_tvalid === 1'b1 && load_tready === 1'b1);
    if (load_fired && !load_random) begin
      if (load_queue.size() > 0) begin
        if (load_queue[0].last && load_queue[0].swath >= 0) list_done_cycle[load_queue[0].swath] = cycle_count;
        if (load_queue[0].mark > 0) load_mark_cycle[load_queue[0].mark] = cycle_count;
        void'(load_queue.pop_front());
      end
      load_words_accepted++;
      if (core_low_run == 0 && load_first_after_rise < 0) load_first_after_rise = cycle_count;
    end

    // records and their protocol
    if (!core_started || core_low_run > 0) begin
      prev_dfct_stall = 1'b0;
    end else begin
      if (prev_dfct_stall) begin
        if (dfct_tvalid !== 1'b1) fail("dfct_tvalid fell before its transfer");
        else if (dfct_tdata !== prev_dfct_data || dfct_tlast !== prev_dfct_last)
          fail("dfct_tdata or dfct_tlast changed before the transfer");
      end
      if (dfct_tvalid === 1'b1 && dfct_tready === 1'b1) begin
        records_accepted++;
        if (!records_ignored) check_record(dfct_tdata, dfct_tlast);
      end
      prev_dfct_stall = (dfct_tvalid === 1'b1 && dfct_tready !== 1'b1);
      prev_dfct_data = dfct_tdata;
      prev_dfct_last = dfct_tlast;
    end

    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      end_run();
    end
    if (cycle_count > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle_count));
      end_run();
    end
  end

  // Monitor of the bus_clk domain

  int bus_low_run = 0;
  int bus_high_run = 0;
  int bus_last_low = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic prev_b_stall = 1'b0;
  logic prev_r_stall = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  longint rule_cmd_write_cycle = -1;
  bit trace_csr = 0;

  always @(posedge bus_clk) begin
    if (trace_csr)
      $display("%0t csr rst %b aw %b%b %03h w %b%b %08h b %b%b %0d ar %b%b %03h r %b%b %0d %08h irq %b", $time, bus_rst_n,
               csr_awvalid, csr_awready, csr_awaddr, csr_wvalid, csr_wready, csr_wdata, csr_bvalid, csr_bready,
               csr_bresp, csr_arvalid, csr_arready, csr_araddr, csr_rvalid, csr_rready, csr_rresp, csr_rdata, csr_irq);
    if (bus_rst_n !== 1'b1) begin
      bus_low_run++;
      bus_high_run = 0;
    end else begin
      if (bus_low_run > 0) bus_last_low = bus_low_run;
      bus_low_run = 0;
      bus_high_run++;
      if (bus_last_low >= 4) bus_started = 1;
    end

    if (bus_low_run >= 5 || (bus_high_run >= 1 && bus_high_run <= 2 && bus_last_low >= 4)) begin
      if ({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq} !== 6'd0)
        fail($sformatf("AXI4-Lite ready or valid or csr_irq not low during bus_rst_n: aw %b w %b b %b ar %b r %b irq %b",
                       csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq));
    end

    if (bus_rst_n !== 1'b1 || !bus_started) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      prev_b_stall = 1'b0;
      prev_r_stall = 1'b0;
    end else begin
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq}))
        fail("unknown AXI4-Lite control output or csr_irq after reset");
      if (prev_b_stall && (csr_bvalid !== 1'b1 || csr_bresp !== prev_bresp))
        fail("csr_bvalid fell or csr_bresp changed before the transfer");
      if (prev_r_stall && (csr_rvalid !== 1'b1 || csr_rdata !== prev_rdata || csr_rresp !== prev_rresp))
        fail("csr_rvalid fell or csr_rdata changed before the transfer");
      if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
        if (aw_count <= b_count || w_count <= b_count) fail("write response without a write");
        b_count++;
      end
      if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
        if (ar_count <= r_count) fail("read data without a read");
        r_count++;
      end
      if (csr_awvalid === 1'b1 && csr_awready === 1'b1) aw_count++;
      if (csr_wvalid === 1'b1 && csr_wready === 1'b1) w_count++;
      if (csr_arvalid === 1'b1 && csr_arready === 1'b1) ar_count++;
      if (csr_awaddr == ADDR_RULE_CMD && aw_count > b_count && w_count > b_count && rule_cmd_write_cycle < 0)
        rule_cmd_write_cycle = cycle_count;
      prev_b_stall = (csr_bvalid === 1'b1 && csr_bready !== 1'b1);
      prev_r_stall = (csr_rvalid === 1'b1 && csr_rready !== 1'b1);
      prev_bresp = csr_bresp;
      prev_rdata = csr_rdata;
      prev_rresp = csr_rresp;
    end
  end

  // Bench procedures
  // A class keeps them out of the process that calls them. As module tasks they took the Verilator build from
  // under a minute to 23 minutes.
  class bench_tasks;
    // DUT inputs, written through the interface alone
    virtual fde_tb_drive pins;

    // AXI4-Lite master

    bit csr_skew = 0;
    int last_handshake_edges = 0;

    // Move to the falling clk edge after a bus_clk edge, unless already there
    realtime aligned_time = -1.0;

    task bus_align();
      if ($realtime == aligned_time) return;
      @(posedge bus_clk);
      @(negedge clk);
      aligned_time = $realtime;
    endtask

    task csr_drop();
      pins.csr_awvalid = 1'b0;
      pins.csr_wvalid = 1'b0;
      pins.csr_bready = 1'b0;
      pins.csr_arvalid = 1'b0;
      pins.csr_rready = 1'b0;
    endtask

    // Write; aligned = 1 when called at the falling clk edge after a bus_clk edge
    task csr_write(input logic [11:0] addr, input logic [31:0] data, output int resp,
                             input logic [3:0] strb = 4'hF, input bit aligned = 0);
      int aw_wait;
      int w_wait;
      int b_wait;
      bit aw_done;
      bit w_done;
      int edges;
      aw_wait = csr_skew ? csr_rng.below(3) : 0;
      w_wait = csr_skew ? csr_rng.below(3) : 0;
      b_wait = csr_skew ? csr_rng.below(3) : 0;
      aw_done = 0;
      w_done = 0;
      edges = 0;
      resp = TIMED_OUT;
      if (!aligned) bus_align();
      forever begin
        if (!aw_done && aw_wait == 0) begin
          pins.csr_awaddr = addr;
          pins.csr_awvalid = 1'b1;
        end
        if (!w_done && w_wait == 0) begin
          pins.csr_wdata = data;
          pins.csr_wstrb = strb;
          pins.csr_wvalid = 1'b1;
        end
        if (aw_done && w_done) pins.csr_bready = (b_wait == 0);
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        if (aw_done && w_done && b_wait > 0) b_wait--;
        @(posedge bus_clk);
        edges++;
        if (bus_rst_n !== 1'b1) begin
          @(negedge clk);
          csr_drop();
          resp = ABORTED;
          return;
        end
        if (aw_done && w_done) begin
          if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
            resp = int'(csr_bresp);
            @(negedge clk);
            pins.csr_bready = 1'b0;
            aligned_time = $realtime;
            return;
          end
        end else begin
          if (csr_awvalid === 1'b1 && csr_awready === 1'b1) aw_done = 1;
          if (csr_wvalid === 1'b1 && csr_wready === 1'b1) w_done = 1;
          if (aw_done && w_done) last_handshake_edges = edges;
        end
        @(negedge clk);
        if (aw_done) pins.csr_awvalid = 1'b0;
        if (w_done) pins.csr_wvalid = 1'b0;
        if (edges > CSR_TIMEOUT) begin
          fail($sformatf("AXI4-Lite write to %03h timed out", addr));
          csr_drop();
          return;
        end
      end
    endtask

    task csr_read(input logic [11:0] addr, output logic [31:0] data, output int resp,
                            input bit aligned = 0);
      int ar_wait;
      int r_wait;
      bit ar_done;
      int edges;
      ar_wait = csr_skew ? csr_rng.below(3) : 0;
      r_wait = csr_skew ? csr_rng.below(3) : 0;
      ar_done = 0;
      edges = 0;
      resp = TIMED_OUT;
      data = 'x;
      if (!aligned) bus_align();
      forever begin
        if (!ar_done && ar_wait == 0) begin
          pins.csr_araddr = addr;
          pins.csr_arvalid = 1'b1;
        end
        if (ar_done) pins.csr_rready = (r_wait == 0);
        if (ar_wait > 0) ar_wait--;
        if (ar_done && r_wait > 0) r_wait--;
        @(posedge bus_clk);
        edges++;
        if (bus_rst_n !== 1'b1) begin
          @(negedge clk);
          csr_drop();
          resp = ABORTED;
          return;
        end
        if (ar_done) begin
          if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
            data = csr_rdata;
            resp = int'(csr_rresp);
            @(negedge clk);
            pins.csr_rready = 1'b0;
            aligned_time = $realtime;
            return;
          end
        end else if (csr_arvalid === 1'b1 && csr_arready === 1'b1) begin
          ar_done = 1;
          last_handshake_edges = edges;
        end
        @(negedge clk);
        if (ar_done) pins.csr_arvalid = 1'b0;
        if (edges > CSR_TIMEOUT) begin
          fail($sformatf("AXI4-Lite read of %03h timed out", addr));
          csr_drop();
          return;
        end
      end
    endtask

    function string resp_text(int resp);
      case (resp)
        OKAY: return "OKAY";
        1: return "EXOKAY";
        SLVERR: return "SLVERR";
        3: return "DECERR";
        ABORTED: return "aborted by reset";
        default: return "timed out";
      endcase
    endfunction

    task write_expect(logic [11:0] addr, logic [31:0] data, int want, string what = "");
      int resp;
      csr_write(addr, data, resp);
      if (resp != want)
        fail($sformatf("write %08h to %03h %s: %s, expected %s", data, addr, what, resp_text(resp), resp_text(want)));
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data);
      write_expect(addr, data, OKAY);
    endtask

    task read_expect(logic [11:0] addr, output logic [31:0] data, input int want, input string what = "");
      int resp;
      csr_read(addr, data, resp);
      if (resp != want)
        fail($sformatf("read of %03h %s: %s, expected %s", addr, what, resp_text(resp), resp_text(want)));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      read_expect(addr, data, OKAY);
    endtask

    task reg_check(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, want, mask));
    endtask

    task read_state(output int state);
      logic [31:0] data;
      reg_read(ADDR_STATUS, data);
      state = int'(data[6:4]);
    endtask

    // Poll STATUS until the state is one of the wanted ones
    task poll_state(int want_a, int want_b, int limit, output bit found);
      int state;
      found = 0;
      for (int i = 0; i < limit; i++) begin
        read_state(state);
        if (state == want_a || state == want_b) begin
          found = 1;
          return;
        end
      end
    endtask

    // Rule tables through RULE_ADDR, RULE_DATA0, RULE_DATA1 and RULE_CMD

    fde_rules dut_rules = null;
    bit shadow_valid = 0;
    logic [31:0] shadow_data0 = '0;
    logic [31:0] shadow_data1 = '0;

    task load_rules(fde_rules r);
      int commands = 0;
      bit [7:0] handled;
      bit [7:0] mask;
      bit [63:0] value;
      for (int code = 0; code < 256; code++) begin
        handled = '0;
        for (int l = 0; l < 8; l++) begin
          if (handled[l]) continue;
          value = r.entry[l][code];
          mask = '0;
          for (int m = l; m < 8; m++)
            if (!handled[m] && r.entry[m][code] == value) mask[m] = 1'b1;
          handled |= mask;
          if (dut_rules != null)
            for (int m = 0; m < 8; m++)
              if (mask[m] && dut_rules.entry[m][code] == value) mask[m] = 1'b0;
          if (mask == 0) continue;
          if (!shadow_valid || shadow_data0 != value[31:0]) reg_write(ADDR_RULE_DATA0, value[31:0]);
          if (!shadow_valid || shadow_data1 != value[63:32]) reg_write(ADDR_RULE_DATA1, value[63:32]);
          shadow_valid = 1;
          shadow_data0 = value[31:0];
          shadow_data1 = value[63:32];
          reg_write(ADDR_RULE_ADDR, {16'd0, mask, 8'(code)});
          reg_write(ADDR_RULE_CMD, 32'd1);
          commands++;
        end
      end
      dut_rules = r.copy();
      note($sformatf("rule tables written with %0d commands", commands));
    endtask

    task read_rule(int lane, int code, output bit [63:0] value, output int resp);
      logic [31:0] low;
      logic [31:0] high;
      shadow_valid = 0;
      reg_write(ADDR_RULE_ADDR, {16'd0, 8'(1 << lane), 8'(code)});
      csr_write(ADDR_RULE_CMD, 32'd2, resp);
      reg_read(ADDR_RULE_DATA0, low);
      reg_read(ADDR_RULE_DATA1, high);
      value = {high, low};
    endtask

    task check_rule(int lane, int code, bit [63:0] want, string what);
      bit [63:0] value;
      int resp;
      read_rule(lane, code, value, resp);
      if (resp != OKAY) fail($sformatf("%s: RULE_CMD read gave %s", what, resp_text(resp)));
      else if (value !== want)
        fail($sformatf("%s: lane %0d code %02h holds %016h, expected %016h", what, lane, code, value, want));
    endtask

    // Swaths

    task queue_list(fde_list list, int length = -1, int tlast_at = -1, int index = -1);
      word_t w;
      w.swath = index;
      w.mark = 0;
      if (length < 0) length = list.stream_length();
      if (tlast_at < 0) tlast_at = list.stream_length() - 1;
      for (int k = 0; k < length; k++) begin
        w.data = list.stream_word(k % list.stream_length());
        w.last = (k == tlast_at);
        load_queue.push_back(w);
      end
    endtask

    task queue_pixels(fde_case c, int index, int bad_last_line = -1);
      beat_t b;
      for (int y = 0; y < c.lines; y++)
        for (int k = 0; k < c.line_beats; k++) begin
          b.data = c.image.beat(y, k);
          b.last = (k == c.line_beats - 1);
          if (y == bad_last_line) b.last = (k == c.line_beats / 2);
          b.user = (k == c.line_beats - 1 && y == c.lines - 1);
          b.swath = index;
          b.line = y;
          pix_queue.push_back(b);
        end
    endtask

    // Expectation, list words and pixel beats of one swath
    task queue_case(fde_case c, int bad_last_line = -1);
      int index;
      index = swaths_queued;
      swaths_queued++;
      c.renew();
      expect_queue.push_back(c.expected);
      queue_list(c.list, -1, -1, index);
      queue_pixels(c, index, bad_last_line);
    endtask

    function longint case_limit(fde_case c);
      return 6 * longint'(c.lines) * c.line_beats + 12 * banks * 256 + 4 * c.expected.pending() + 60000;
    endfunction

    task wait_done(int index, longint limit, string name);
      longint start;
      start = cycle_count;
      while (swaths_done <= index) begin
        @(posedge clk);
        if (cycle_count - start > limit) begin
          logic [31:0] status;
          fail($sformatf("%s: no end of swath within %0d cycles (%0d beats and %0d words waiting, %0d records seen)",
                         name, limit, pix_queue.size(), load_queue.size(), records_accepted));
          reg_read(ADDR_STATUS, status);
          note($sformatf("STATUS %08h: state %0d, DONE %0d, LIST_ERROR %0d, LINE_ERROR %0d", status, status[6:4],
                         status[0], status[1], status[3]));
          end_run();
        end
      end
    endtask

    // The configuration copy is taken when the whole list is in and the state leaves LOAD
    task wait_started(int index);
      longint start;
      int state;
      start = cycle_count;
      while (!list_done_cycle.exists(index) && swaths_done <= index) begin
        @(posedge clk);
        if (cycle_count - start > 400000) begin
          fail($sformatf("the list of swath %0d was not taken", index));
          end_run();
        end
      end
      state = STATE_LOAD;
      for (int i = 0; i < 50 && state == STATE_LOAD && swaths_done <= index; i++) read_state(state);
      if (state == STATE_LOAD && swaths_done <= index) fail($sformatf("swath %0d did not leave LOAD after its list", index));
    endtask

    task wait_all_done();
      if (swaths_done < swaths_queued) wait_done(swaths_queued - 1, 2000000, "earlier swaths");
    endtask

    // DONE is set after the end-of-swath record, then cleared by writing 1
    longint done_clear_cycle = -1;

    task check_done(string name, int index = -1);
      logic [31:0] data;
      bit seen;
      if (index >= 0 && end_record_cycle.exists(index) && done_clear_cycle > end_record_cycle[index]) begin
        note($sformatf("%s: DONE already cleared after a later swath", name));
        return;
      end
      seen = 0;
      for (int i = 0; i < 12 && !seen; i++) begin
        reg_read(ADDR_STATUS, data);
        seen = data[0];
      end
      if (!seen) fail($sformatf("%s: STATUS.DONE not set after the end of swath", name));
      reg_write(ADDR_STATUS, 32'h1);
      done_clear_cycle = cycle_count;
    endtask

    task prepare_case(fde_case c, int swath_number);
      c.finish(swath_number);
      note(c.summary());
    endtask

    // Configure, queue and optionally wait for one swath
    task run_case(fde_case c, int swath_number, bit wait_end = 1);
      int index;
      prepare_case(c, swath_number);
      if (dut_rules == null || !dut_rules.same(c.rules)) begin
        wait_all_done();
        load_rules(c.rules);
      end
      index = swaths_queued;
      if (index > 0) wait_started(index - 1);
      reg_write(ADDR_LINE_BEATS, c.line_beats);
      reg_write(ADDR_SWATH, swath_number);
      queue_case(c);
      if (wait_end) finish_case(index, c);
    endtask

    task finish_case(int index, fde_case c);
      wait_done(index, case_limit(c), c.name);
      check_done(c.name, index);
      note($sformatf("%s: swath %0d done, %0d records in all", c.name, index, records_accepted));
    endtask

    // Rates at 1.40 GHz over accepted beats
    function real swath_rate(int index, int lines);
      longint cycles;
      cycles = last_beat_cycle[index] - first_beat_cycle[index] + 1;
      return real'(lines) * CORE_GHZ * 1.0e6 / real'(cycles);
    endfunction

    function real worst_line_rate(int index, int lines, output int worst_line);
      longint worst;
      longint cycles;
      longint key;
      worst = 0;
      worst_line = 0;
      for (int y = 0; y < lines; y++) begin
        key = longint'(index) * 100000 + y;
        cycles = line_last_cycle[key] - line_first_cycle[key] + 1;
        if (cycles > worst) begin
          worst = cycles;
          worst_line = y;
        end
      end
      return CORE_GHZ * 1.0e6 / real'(worst);
    endfunction

    // Resets

    // Drop what the clk domain held: queued beats, words and expected records
    task forget_core_traffic();
      pix_flush = 1;
      load_flush = 1;
      records_ignored = 1;
      expect_queue.delete();
      swaths_done = swaths_queued;
    endtask

    task core_reset(int cycles = 8, bit forget = 1);
      @(negedge clk);
      pins.rst_n = 1'b0;
      if (forget) forget_core_traffic();
      repeat (cycles) @(negedge clk);
      pins.rst_n = 1'b1;
      records_ignored = 0;
    endtask

    task bus_reset(int bus_cycles = 4);
      bus_align();
      pins.bus_rst_n = 1'b0;
      csr_drop();
      shadow_valid = 0;
      repeat (bus_cycles) @(posedge bus_clk);
      @(negedge clk);
      pins.bus_rst_n = 1'b1;
    endtask

    task both_resets(bit forget = 1);
      bus_align();
      pins.rst_n = 1'b0;
      pins.bus_rst_n = 1'b0;
      csr_drop();
      shadow_valid = 0;
      if (forget) forget_core_traffic();
      repeat (8) @(negedge clk);
      pins.rst_n = 1'b1;
      pins.bus_rst_n = 1'b1;
      records_ignored = 0;
    endtask

    // Reset at time 0, identification, enable and standard rules
    task start_run(bit keep_rules = 0);
      logic [31:0] id;
      pins.rst_n = 1'b0;
      pins.bus_rst_n = 1'b0;
      repeat (16) @(negedge clk);
      bus_align();
      pins.rst_n = 1'b1;
      pins.bus_rst_n = 1'b1;
      repeat (6) @(negedge clk);
      reg_read(ADDR_ID, id);
      if (id[31:16] !== 16'h0FDE || id[15:8] !== 8'h01 || !(id[7:0] inside {8'd4, 8'd8, 8'd16})) begin
        fail($sformatf("ID reads %08h", id));
        end_run();
      end
      banks = int'(id[7:0]);
      note($sformatf("ID %08h: %0d banks, seed %0d, clock period %0.3f ns", id, banks, seed, period_ns));
      reg_write(ADDR_CTRL, 32'h1);
      if (!keep_rules) load_rules(standard_rules());
    endtask

    // Tests

    // Sustained swath of full lines on a board pattern with defects
    task test_workload();
      fde_case c;
      real rate;
      real worst;
      int worst_line;
      start_run();
      c = board_case("workload", banks, 2048, 16, rng, 16, 30);
      expected_spot(c, 0, 10);
      expected_spot(c, 16383, 10);
      c.image.put(16382, 22);
      run_case(c, 1000 + seed);
      rate = swath_rate(0, c.lines);
      worst = worst_line_rate(0, c.lines, worst_line);
      note($sformatf("workload: %0d cycles for 16 lines, worst line %0d at %0.1f klps, %0d stalled beats",
                     last_beat_cycle[0] - first_beat_cycle[0] + 1, worst_line, worst, pix_stall_cycles));
      $display("FIGURE line_rate_klps %0.1f", rate);
    endtask

    task require_rate(int index, int lines, string name);
      real rate;
      real worst;
      int worst_line;
      rate = swath_rate(index, lines);
      worst = worst_line_rate(index, lines, worst_line);
      note($sformatf("%s: %0.1f klps over the swath, worst line %0d at %0.1f klps", name, rate, worst_line, worst));
      if (worst < 680.0) fail($sformatf("%s: line %0d runs at %0.1f klps, below 680", name, worst_line, worst));
    endtask

    // Full lines with two features every beat, two lookups every beat, and solid copper
    task test_rate();
      fde_case c;
      start_run();
      c = dense_line_case(banks, 2048);
      run_case(c, 2001);
      require_rate(0, c.lines, c.name);
      c = border_line_case(banks, 2048);
      run_case(c, 2002);
      require_rate(1, c.lines, c.name);
      c = solid_case(banks, 2048);
      run_case(c, 2003);
      require_rate(2, c.lines, c.name);
    endtask

    // Periodic, clustered and random lists, loaded over one another
    task test_lists();
      fde_case c;
      start_run();
      c = random_list_case(banks, rng);
      run_case(c, 3001);
      c = periodic_case(banks);
      run_case(c, 3002);
      c = cluster_case(banks);
      run_case(c, 3003);

      // record output ready one cycle in four, so the missing records fill the record FIFO
      dfct_mode = 1;
      dfct_ready_percent = 25;
      c = claims_in_flight_case(banks);
      run_case(c, 3004);
      dfct_mode = 0;
    endtask

    // Border lookups, claim order, line ends, swath end and back-to-back swaths
    task test_border();
      fde_case c;
      fde_case first;
      fde_case second;
      fde_case third;
      int index;
      start_run();
      for (int v = 0; v < 3; v++) begin
        c = line_end_case(banks, v);
        run_case(c, 4000 + v);
      end
      c = border_case(banks);
      run_case(c, 4010);
      for (int v = 0; v < 2; v++) begin
        c = swath_end_case(banks, v);
        run_case(c, 4020 + v);
      end

      // next swath offered right after pix_tuser, claims of one swath in the word of the next
      first = single_spot_case(banks, "spot before reload", 1);
      second = single_spot_case(banks, "same spot after reload", 1);
      third = reload_case(banks);
      index = swaths_queued;
      skid_offers = 0;
      run_case(first, 4030, 0);
      run_case(second, 4031, 0);
      run_case(third, 4032, 0);
      finish_case(index, first);
      finish_case(index + 1, second);
      finish_case(index + 2, third);
      note($sformatf("a beat was offered in the cycle after pix_tuser %0d times, taken at once %0d times",
                     skid_offers, skid_taken));
      if (skid_offers < 2) fail("the next swath was not offered in the cycle after pix_tuser");
    endtask

    // Record backpressure: random stalls, a long stall, held reservations and the swath end
    task test_backpressure();
      fde_case c;
      int index;
      longint beats_mid;
      longint beats_end;
      longint start;
      bit found;
      start_run();

      dfct_mode = 1;
      dfct_ready_percent = 30;
      pix_gap_percent = 10;
      c = board_case("random record stalls", banks, 64, 48, rng, 40, 30);
      run_case(c, 5001);
      dfct_ready_percent = 70;
      c = flood_case(banks, 24);
      run_case(c, 5002);
      dfct_mode = 0;
      pix_gap_percent = 0;

      // long stall: the pixel input must stop
      c = flood_case(banks, 48);
      index = swaths_queued;
      run_case(c, 5003, 0);
      wait_started(index);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 600) @(posedge clk);
      dfct_mode = 2;
      repeat (3000) @(posedge clk);
      beats_mid = pix_beats_accepted;
      repeat (2000) @(posedge clk);
      beats_end = pix_beats_accepted;
      note($sformatf("long stall: beats taken since the swath began: 600 at the stall, %0d after 3,000 cycles, %0d after 5,000",
                     beats_mid - start, beats_end - start));
      if (beats_end != beats_mid || beats_end - start >= c.lines * c.line_beats)
        fail("the pixel input did not stop during a long record stall");
      dfct_mode = 0;
      finish_case(index, c);

      // reservation of a tagged feature held while the join waits for the record output
      c = stall_case(banks);
      index = swaths_queued;
      dfct_mode = 2;
      run_case(c, 5004, 0);
      wait_started(index);
      start = pix_beats_accepted;
      repeat (4000) @(posedge clk);
      note($sformatf("reservation stall: %0d of %0d beats taken while records waited", pix_beats_accepted - start,
                     c.lines * c.line_beats));
      dfct_mode = 0;
      finish_case(index, c);

      // record output held across the end of a swath with a dense last line
      c = dense_end_case(banks, 256, 12, rng);
      index = swaths_queued;
      run_case(c, 5005, 0);
      wait_started(index);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 9 * 256) @(posedge clk);
      dfct_mode = 2;
      poll_state(STATE_FLUSH, STATE_DRAIN, 400, found);
      if (!found) fail("dense last line: FLUSH or DRAIN not seen while records waited");
      repeat (4000) @(posedge clk);
      read_state_note("dense last line after 4,000 stalled cycles");
      dfct_mode = 1;
      dfct_ready_percent = 40;
      finish_case(index, c);
      dfct_mode = 0;
    endtask

    task read_state_note(string what);
      int state;
      read_state(state);
      note($sformatf("%s: state %0d", what, state));
    endtask

    // Register map, rule access, forbidden times, list and line errors, interrupts
    task test_csr();
      logic [11:0] unlisted[6] = '{12'h018, 12'h01C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
      logic [31:0] bad_lengths[9] = '{32'd0, 32'd8, 32'd56, 32'd63, 32'd65, 32'd100, 32'd2049, 32'd2056, 32'd4095};
      logic [31:0] clear_values[5] = '{32'h2, 32'h3, 32'h6, 32'hA, 32'hF};
      fde_case c;
      fde_case other;
      logic [31:0] data;
      bit [63:0] value;
      bit [63:0] saved;
      int resp;
      int index;
      longint words;
      bit found;
      start_run();
      csr_skew = 1;

      // read and write back
      reg_write(ADDR_LINE_BEATS, 32'd1000);
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd1000, "LINE_BEATS");
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd64, "LINE_BEATS");
      reg_write(ADDR_LINE_BEATS, 32'd2048);
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd2048, "LINE_BEATS");
      reg_write(ADDR_SWATH, 32'h0000_FFFF);
      reg_check(ADDR_SWATH, 32'hFFFF, 32'hFFFF, "SWATH");
      write_expect(ADDR_SWATH, 32'h0000_ABCD, OKAY);
      reg_check(ADDR_SWATH, 32'hFFFF, 32'hABCD, "SWATH");
      csr_write(ADDR_SWATH, 32'h0000_1234, resp, 4'b0001);
      if (resp != OKAY) fail("SWATH write with a partial strobe");
      reg_check(ADDR_SWATH, 32'hFFFF, 32'h1234, "SWATH written with strobe 0001 is taken whole");
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      reg_check(ADDR_IRQ_ENABLE, 32'hB, 32'hB, "IRQ_ENABLE");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_RULE_ADDR, 32'h0000_A55A);
      reg_check(ADDR_RULE_ADDR, 32'hFFFF, 32'hA55A, "RULE_ADDR");
      reg_write(ADDR_RULE_DATA0, 32'hDEAD_BEEF);
      reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "RULE_DATA0");
      reg_write(ADDR_RULE_DATA1, 32'h5A5A_5A5A);
      reg_check(ADDR_RULE_DATA1, 32'hFFFF_FFFF, 32'h5A5A_5A5A, "RULE_DATA1");
      shadow_valid = 0;
      reg_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
      reg_check(ADDR_ID, 32'hFFFF_FFFF, {16'h0FDE, 8'h01, 8'(banks)}, "ID");

      // unlisted addresses read 0 with OKAY, writes change nothing
      foreach (unlisted[i]) begin
        logic [11:0] a;
        a = unlisted[i];
        write_expect(a, 32'hFFFF_FFFF, OKAY, "unlisted address");
        read_expect(a, data, OKAY, "unlisted address");
        if (data !== 32'd0) fail($sformatf("unlisted address %03h reads %08h", a, data));
      end
      reg_check(ADDR_SWATH, 32'hFFFF, 32'h1234, "SWATH after writes to unlisted addresses");
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd2048, "LINE_BEATS after writes to unlisted addresses");

      // line lengths out of range
      reg_write(ADDR_LINE_BEATS, 32'd72);
      foreach (bad_lengths[i]) begin
        logic [31:0] bad;
        bad = bad_lengths[i];
        write_expect(ADDR_LINE_BEATS, bad, SLVERR, "out of range");
        reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd72, $sformatf("LINE_BEATS after writing %0d", bad));
      end

      // rule entries by lane mask, read back from the lowest selected lane
      saved = dut_rules.entry[4][8'h37];
      reg_write(ADDR_RULE_DATA0, 32'h1234_5678);
      reg_write(ADDR_RULE_DATA1, 32'h0000_0055);
      reg_write(ADDR_RULE_ADDR, {16'd0, 8'h0F, 8'h37});
      reg_write(ADDR_RULE_CMD, 32'd1);
      for (int l = 0; l < 4; l++) dut_rules.entry[l][8'h37] = 64'h0000_0055_1234_5678;
      for (int l = 0; l < 8; l++) check_rule(l, 8'h37, dut_rules.entry[l][8'h37], "lane mask 0F");
      reg_write(ADDR_RULE_ADDR, {16'd0, 8'hF0, 8'h37});
      write_expect(ADDR_RULE_CMD, 32'd2, OKAY, "RULE_CMD read of lanes F0");
      reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, saved[31:0], "RULE_CMD read takes the lowest selected lane");
      reg_check(ADDR_RULE_DATA1, 32'hFFFF_FFFF, saved[63:32], "RULE_CMD read takes the lowest selected lane");
      shadow_valid = 0;
      load_rules(standard_rules());

      // lanes with different tables
      c = lane_case(banks);
      run_case(c, 6001);
      load_rules(standard_rules());

      // enable cleared: no list word is taken
      reg_write(ADDR_CTRL, 32'h0);
      c = board_case("after enable", banks, 64, 24, rng, 8, 20);
      prepare_case(c, 6002);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_write(ADDR_SWATH, 32'd6002);
      words = load_words_accepted;
      queue_list(c.list, 8, 7);
      repeat (300) @(posedge clk);
      if (load_words_accepted != words) fail("list words taken while CTRL.ENABLE is 0");
      reg_write(ADDR_CTRL, 32'h1);

      // early load_tlast: LIST_ERROR, words dropped through it
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      reg_check(ADDR_STATUS, 32'h7A, 32'h02, "STATUS after an early load_tlast");
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      repeat (8) @(posedge bus_clk);
      if (csr_irq !== 1'b1) fail("csr_irq not high with LIST_ERROR enabled");
      write_expect(ADDR_STATUS, 32'h0, OKAY);
      reg_check(ADDR_STATUS, 32'h2, 32'h2, "LIST_ERROR after writing 0");

      // STATUS read one bus_clk cycle behind a clear, with and without list words streaming
      foreach (clear_values[i]) begin
        for (int streaming = 0; streaming < 2; streaming++) begin
          words = load_words_accepted;
          if (streaming) begin
            queue_list(c.list, 200, 199);
            while (load_words_accepted < words + 4) @(posedge clk);
          end
          status_read_behind_clear(clear_values[i], streaming ? "clear with list words streaming" : "clear");
          if (streaming && load_queue.size() == 0) fail("list words ended before the clear and read");

          // set LIST_ERROR again, by the early load_tlast or by a list of one word
          if (!streaming) queue_list(c.list, 1, 0);
          while (load_queue.size() > 0) @(posedge clk);
          repeat (20) @(posedge clk);
          reg_check(ADDR_STATUS, 32'h2, 32'h2, "LIST_ERROR set again after a clear");
        end
      end
      write_expect(ADDR_STATUS, 32'h2, OKAY);
      reg_check(ADDR_STATUS, 32'h2, 32'h0, "LIST_ERROR after writing 1");
      repeat (4) @(posedge bus_clk);
      if (csr_irq !== 1'b0) fail("csr_irq still high after LIST_ERROR was cleared");

      // a word after the last without load_tlast: error, then dropped through the next load_tlast
      other = random_list_case(banks, rng);
      void'(other.list.build());
      queue_list(other.list, other.list.stream_length() + 10, other.list.stream_length() + 9);
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      reg_check(ADDR_STATUS, 32'h72, 32'h02, "STATUS after a list without load_tlast");
      write_expect(ADDR_STATUS, 32'h2, OKAY);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // load_tlast one word early: no last word can follow, so the next eight words go in eight cycles
      queue_list(other.list, other.list.stream_length() - 1, other.list.stream_length() - 2);
      load_queue[load_queue.size() - 1].mark = 1;
      queue_list(other.list, 9, 8);
      load_queue[load_queue.size() - 2].mark = 2;
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      if (!load_mark_cycle.exists(1) || !load_mark_cycle.exists(2))
        fail("words after an early load_tlast not taken");
      else if (load_mark_cycle[2] - load_mark_cycle[1] != 8)
        fail($sformatf("eight words after a load_tlast one word early took %0d cycles",
                       load_mark_cycle[2] - load_mark_cycle[1]));
      reg_check(ADDR_STATUS, 32'h72, 32'h02, "STATUS after load_tlast one word early");
      write_expect(ADDR_STATUS, 32'h2, OKAY);

      // the whole list is then taken, with a line of wrong pix_tlast
      index = swaths_queued;
      queue_case(c, 5);
      finish_case(index, c);
      reg_check(ADDR_STATUS, 32'h0A, 32'h08, "STATUS after a line with a wrong pix_tlast");
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      repeat (8) @(posedge bus_clk);
      if (csr_irq !== 1'b1) fail("csr_irq not high with LINE_ERROR enabled");
      write_expect(ADDR_STATUS, 32'h8, OKAY);
      reg_check(ADDR_STATUS, 32'h8, 32'h0, "LINE_ERROR after writing 1");

      // done interrupt
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      c = single_spot_case(banks, "done interrupt", 1);
      index = swaths_queued;
      prepare_case(c, 6003);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_write(ADDR_SWATH, 32'd6003);
      if (csr_irq !== 1'b0) fail("csr_irq high before the swath");
      queue_case(c);
      wait_done(index, case_limit(c), c.name);
      repeat (16) @(posedge bus_clk);
      if (csr_irq !== 1'b1) fail("csr_irq not high after the end of swath with DONE enabled");
      check_done(c.name);
      repeat (4) @(posedge bus_clk);
      if (csr_irq !== 1'b0) fail("csr_irq still high after DONE was cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // configuration written during a swath applies to the next one
      c = board_case("before new configuration", banks, 64, 24, rng, 6, 20);
      other = board_case("new configuration", banks, 128, 20, rng, 6, 20);
      index = swaths_queued;
      run_case(c, 6004, 0);
      wait_started(index);
      reg_write(ADDR_LINE_BEATS, 32'd128);
      reg_write(ADDR_SWATH, 32'd6005);
      prepare_case(other, 6005);
      queue_case(other);
      finish_case(index, c);
      finish_case(index + 1, other);

      // RULE_CMD in RUN, FLUSH and DRAIN: SLVERR and nothing changes; allowed in SCAN
      c = dense_end_case(banks, 256, 8, rng);
      add_far_entries(c, rng, 200);
      saved = dut_rules.entry[0][8'h00];
      prepare_case(c, 6006);
      reg_write(ADDR_LINE_BEATS, 32'd256);
      reg_write(ADDR_SWATH, 32'd6006);
      reg_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'h00});
      reg_write(ADDR_RULE_DATA0, 32'h0);
      reg_write(ADDR_RULE_DATA1, 32'h0);
      shadow_valid = 0;
      index = swaths_queued;
      dfct_mode = 2;
      queue_case(c);
      poll_state(STATE_RUN, STATE_RUN, 4000, found);
      if (!found) fail("RUN not seen");
      write_expect(ADDR_RULE_CMD, 32'd1, SLVERR, "in RUN");
      write_expect(ADDR_RULE_CMD, 32'd2, SLVERR, "in RUN");
      reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, 32'h0, "RULE_DATA0 after a refused read");
      poll_state(STATE_FLUSH, STATE_DRAIN, 4000, found);
      if (!found) fail("FLUSH or DRAIN not seen while records waited");
      write_expect(ADDR_RULE_CMD, 32'd1, SLVERR, "in FLUSH or DRAIN");
      read_state_note("after the refused RULE_CMD");
      dfct_mode = 1;
      dfct_ready_percent = 3;
      poll_state(STATE_DRAIN, STATE_DRAIN, 4000, found);
      dfct_mode = 2;
      if (!found) fail("DRAIN not seen");
      write_expect(ADDR_RULE_CMD, 32'd1, SLVERR, "in DRAIN");
      read_state_note("after the refused RULE_CMD in DRAIN");
      dfct_mode = 1;
      poll_state(STATE_SCAN, STATE_SCAN, 8000, found);
      dfct_mode = 2;
      if (!found) fail("SCAN not seen");
      write_expect(ADDR_RULE_CMD, 32'd2, OKAY, "in SCAN");
      reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, saved[31:0], "RULE_CMD read in SCAN");
      dfct_mode = 0;
      finish_case(index, c);
      check_rule(0, 8'h00, saved, "spot rule after refused writes");
      check_rule(7, 8'h00, saved, "spot rule after refused writes");
      csr_skew = 0;
    endtask

    // rst_n alone: in LOAD, RUN, FLUSH or DRAIN, SCAN, with bus accesses during it
    task test_reset_core();
      fde_case c;
      fde_case other;
      logic [31:0] data;
      int resp;
      int index;
      longint start;
      bit found;
      start_run();
      c = board_case("after rst_n", banks, 64, 24, rng, 10, 20);
      prepare_case(c, 7001);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_write(ADDR_SWATH, 32'd7001);

      // sticky LIST_ERROR for rst_n to clear
      queue_list(c.list, 40, 39);
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      reg_check(ADDR_STATUS, 32'h2, 32'h2, "LIST_ERROR before rst_n");

      // in the middle of a list; the new list is offered from the first cycle after
      queue_case(c);
      start = load_words_accepted;
      while (load_words_accepted < start + 1000) @(posedge clk);
      @(negedge clk);
      pins.rst_n = 1'b0;
      forget_core_traffic();

      // offer the list only once the reset has passed the input registers, where a word taken would be lost
      repeat (4) @(negedge clk);
      index = swaths_queued;
      queue_case(c);
      repeat (4) @(negedge clk);
      pins.rst_n = 1'b1;
      records_ignored = 0;
      repeat (12) @(posedge clk);
      note($sformatf("rst_n in LOAD: first list word taken %0d cycles after the first edge with rst_n high",
                     load_first_after_rise - core_rise_cycle));
      if (load_first_after_rise < 0 || load_first_after_rise - core_rise_cycle > 4)
        fail($sformatf("first list word after rst_n taken late: %0d", load_first_after_rise - core_rise_cycle));
      finish_case(index, c);
      reg_check(ADDR_STATUS, 32'h2, 32'h0, "LIST_ERROR after rst_n");

      // in RUN, then the same list again
      other = board_case("reset in RUN", banks, 64, 32, rng, 10, 20);
      run_case(other, 7002, 0);
      wait_started(swaths_queued - 1);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 1000) @(posedge clk);
      core_reset();
      index = swaths_queued;
      queue_case(other);
      finish_case(index, other);

      // in FLUSH or DRAIN with records waiting
      other = dense_end_case(banks, 256, 8, rng);
      prepare_case(other, 7003);
      reg_write(ADDR_LINE_BEATS, 32'd256);
      reg_write(ADDR_SWATH, 32'd7003);
      dfct_mode = 2;
      queue_case(other);
      poll_state(STATE_FLUSH, STATE_DRAIN, 4000, found);
      if (!found) fail("FLUSH or DRAIN not seen before rst_n");
      core_reset();
      dfct_mode = 0;
      repeat (100) @(posedge clk);
      c = board_case("after rst_n in FLUSH", banks, 64, 24, rng, 10, 20);
      run_case(c, 7004);

      // in SCAN with missing records waiting
      other = single_spot_case(banks, "reset in SCAN", 1);
      add_far_entries(other, rng, 400);
      prepare_case(other, 7005);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_write(ADDR_SWATH, 32'd7005);
      dfct_mode = 1;
      dfct_ready_percent = 5;
      queue_case(other);
      poll_state(STATE_SCAN, STATE_SCAN, 8000, found);
      if (!found) fail("SCAN not seen before rst_n");
      core_reset();
      dfct_mode = 0;
      repeat (100) @(posedge clk);
      c = board_case("after rst_n in SCAN", banks, 64, 24, rng, 10, 20);
      run_case(c, 7006);

      // long rst_n: STATUS and RULE_CMD need the clk domain
      @(negedge clk);
      pins.rst_n = 1'b0;
      forget_core_traffic();
      repeat (6) @(negedge clk);
      read_expect(ADDR_STATUS, data, SLVERR, "during rst_n");
      reg_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'h00});
      reg_write(ADDR_RULE_DATA0, 32'h0);
      reg_write(ADDR_RULE_DATA1, 32'h0);
      shadow_valid = 0;
      write_expect(ADDR_RULE_CMD, 32'd1, SLVERR, "during rst_n");
      write_expect(ADDR_RULE_CMD, 32'd2, SLVERR, "during rst_n");
      while (core_low_run < 60) @(negedge clk);
      pins.rst_n = 1'b1;
      records_ignored = 0;
      repeat (4) @(posedge clk);
      read_expect(ADDR_STATUS, data, OKAY, "first access after the reset pipeline");
      if (data[3:0] !== 4'd0 || data[6:4] !== 3'(STATE_LOAD)) fail($sformatf("STATUS after rst_n reads %08h", data));
      check_rule(0, 8'h00, dut_rules.entry[0][8'h00], "spot rule after a refused RULE_CMD");
      check_rule(5, 8'hFF, dut_rules.entry[5][8'hFF], "pad rule kept by rst_n");

      // minimum length again, then a swath on the kept rule tables
      core_reset(8);
      c = board_case("rules kept through rst_n", banks, 72, 24, rng, 10, 20);
      run_case(c, 7007);
    endtask

    // bus_rst_n alone: register values, a swath going on, sticky status, transfers ended
    task test_reset_bus();
      fde_case c;
      logic [31:0] data;
      int resp;
      int index;
      longint start;
      longint words;
      start_run();
      reg_write(ADDR_LINE_BEATS, 32'd1000);
      reg_write(ADDR_SWATH, 32'h1234);
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      reg_write(ADDR_RULE_ADDR, 32'hA5C3);
      reg_write(ADDR_RULE_DATA0, 32'h1234_5678);
      reg_write(ADDR_RULE_DATA1, 32'h0000_001F);

      // reset values and the first access after the reset ends
      bus_reset(4);
      csr_read(ADDR_ID, data, resp, 1);
      note($sformatf("bus_rst_n: first read taken at bus edge %0d after the rise", last_handshake_edges));
      if (resp != OKAY || data[31:16] !== 16'h0FDE) fail($sformatf("first read after bus_rst_n: %s %08h", resp_text(resp), data));
      if (last_handshake_edges > 5) fail($sformatf("first read after bus_rst_n taken at bus edge %0d", last_handshake_edges));
      reg_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL reset value");
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd2048, "LINE_BEATS reset value");
      reg_check(ADDR_SWATH, 32'hFFFF, 32'h0, "SWATH reset value");
      reg_check(ADDR_IRQ_ENABLE, 32'hB, 32'h0, "IRQ_ENABLE reset value");
      reg_check(ADDR_RULE_ADDR, 32'hFFFF, 32'h0, "RULE_ADDR reset value");
      reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, 32'h0, "RULE_DATA0 reset value");
      reg_check(ADDR_RULE_DATA1, 32'hFFFF_FFFF, 32'h0, "RULE_DATA1 reset value");
      bus_reset(4);
      csr_write(ADDR_SWATH, 32'd77, resp, 4'hF, 1);
      if (resp != OKAY) fail($sformatf("first write after bus_rst_n: %s", resp_text(resp)));
      if (last_handshake_edges > 5) fail($sformatf("first write after bus_rst_n taken at bus edge %0d", last_handshake_edges));
      reg_check(ADDR_SWATH, 32'hFFFF, 32'd77, "SWATH written first after bus_rst_n");

      // list load stays stopped until CTRL.ENABLE is set again
      c = board_case("bus reset in RUN", banks, 64, 32, rng, 10, 20);
      prepare_case(c, 8001);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      reg_write(ADDR_SWATH, 32'd8001);
      words = load_words_accepted;
      index = swaths_queued;
      queue_case(c);
      repeat (300) @(posedge clk);
      if (load_words_accepted != words) fail("list words taken while CTRL.ENABLE is at its reset value");
      reg_write(ADDR_CTRL, 32'h1);

      // in RUN: the swath goes on with its configuration copy
      wait_started(index);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 700) @(posedge clk);
      bus_reset(4);
      reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd2048, "LINE_BEATS after bus_rst_n in RUN");
      finish_case(index, c);

      // across the end of a swath: DONE and LIST_ERROR survive
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_LINE_BEATS, 32'd64);
      c = board_case("bus reset across DONE", banks, 64, 24, rng, 10, 20);
      prepare_case(c, 8002);
      reg_write(ADDR_SWATH, 32'd8002);
      queue_list(c.list, 30, 29);
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      index = swaths_queued;
      queue_case(c);
      wait_started(index);
      while (pix_queue.size() > 0) @(posedge clk);
      bus_align();
      pins.bus_rst_n = 1'b0;
      csr_drop();
      shadow_valid = 0;
      while (swaths_done <= index) @(posedge clk);
      repeat (200) @(posedge clk);
      @(negedge clk);
      pins.bus_rst_n = 1'b1;
      repeat (2) @(posedge bus_clk);
      reg_check(ADDR_STATUS, 32'h3, 32'h3, "DONE and LIST_ERROR kept through bus_rst_n");
      if (csr_irq !== 1'b0) fail("csr_irq high with IRQ_ENABLE at its reset value");
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      repeat (8) @(posedge bus_clk);
      if (csr_irq !== 1'b1) fail("csr_irq not high with DONE enabled after bus_rst_n");
      reg_write(ADDR_STATUS, 32'h3);
      repeat (4) @(posedge bus_clk);
      if (csr_irq !== 1'b0) fail("csr_irq still high after STATUS was cleared");
      reg_check(ADDR_STATUS, 32'hB, 32'h0, "STATUS after clearing");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // transfers in flight are ended
      for (int d = 0; d < 3; d++) begin
        fork
          begin
            csr_write(ADDR_SWATH, 32'h5555, resp);
          end
          begin
            repeat (d) @(posedge bus_clk);
            bus_reset(4);
          end
        join
        fork
          begin
            csr_read(ADDR_ID, data, resp);
          end
          begin
            repeat (d) @(posedge bus_clk);
            bus_reset(4);
          end
        join
        reg_check(ADDR_SWATH, 32'hFFFF, 32'h0, "SWATH after a write ended by bus_rst_n");
      end
      reg_write(ADDR_CTRL, 32'h1);
      c = board_case("after bus resets", banks, 64, 24, rng, 10, 20);
      run_case(c, 8003);
    endtask

    // One rule entry in every lane: all old or all new
    task lanes_agree(int code, bit [63:0] old_value, bit [63:0] new_value, output int outcome);
      bit [63:0] value;
      int resp;
      int olds;
      int news;
      olds = 0;
      news = 0;
      for (int l = 0; l < 8; l++) begin
        read_rule(l, code, value, resp);
        if (resp != OKAY) fail($sformatf("rule read after a reset: %s", resp_text(resp)));
        if (value == old_value) olds++;
        else if (value == new_value) news++;
        else fail($sformatf("lane %0d code %02h holds %016h, neither old %016h nor new %016h", l, code, value,
                            old_value, new_value));
      end
      outcome = (news == 8) ? 1 : 0;
      if (olds != 8 && news != 8) begin
        fail($sformatf("code %02h: %0d lanes old and %0d new", code, olds, news));
        outcome = -1;
      end
    endtask

    // Resets at each cycle of a RULE_CMD transfer between the clocks
    task test_reset_cross();
      fde_case c;
      bit [63:0] old_value;
      bit [63:0] new_value;
      logic [31:0] data;
      int resp;
      int outcome;
      int index;
      int low_at;
      int high_at;
      longint start;
      string line;
      start_run();

      // rst_n from 6 cycles before to 14 cycles after the write is offered
      for (int d = -6; d <= 14; d++) begin
        old_value = dut_rules.entry[0][8'hC3];
        new_value = {25'd0, 1'b1, 16'(d + 100), 16'hC3C3, 3'd5, 3'd0};
        reg_write(ADDR_RULE_DATA0, new_value[31:0]);
        reg_write(ADDR_RULE_DATA1, new_value[63:32]);
        reg_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'hC3});
        shadow_valid = 0;
        rule_cmd_write_cycle = -1;
        low_at = 0;
        high_at = 0;
        bus_align();
        fork
          begin
            repeat ((d < 0) ? -d : 0) @(negedge clk);
            csr_write(ADDR_RULE_CMD, 32'd1, resp, 4'hF, 1);
          end
          begin
            repeat ((d > 0) ? d : 0) @(negedge clk);
            core_reset(8, 0);
          end
          begin
            while (rule_cmd_write_cycle < 0) @(posedge clk);
            low_at = core_low_run;
            high_at = core_high_run;
          end
        join
        repeat (10) @(posedge clk);
        lanes_agree(8'hC3, old_value, new_value, outcome);
        line = $sformatf("rst_n at offset %0d: %s, rst_n low for %0d or high for %0d cycles at the handshake, %s value",
                         d, resp_text(resp), low_at, high_at, outcome == 1 ? "new" : "old");
        note(line);
        if (resp != OKAY && resp != SLVERR) fail(line);
        if (resp == OKAY && outcome != 1) fail({line, ": OKAY without the write"});
        if ((low_at >= 4 || (high_at >= 1 && high_at <= 2)) && (resp != SLVERR || outcome != 0))
          fail({line, ": the clk domain was in reset"});
        for (int l = 0; l < 8; l++) dut_rules.entry[l][8'hC3] = (outcome == 1) ? new_value : old_value;
      end

      // bus_rst_n from 0 to 8 bus cycles after the write is offered
      for (int d = 0; d <= 8; d++) begin
        old_value = dut_rules.entry[0][8'hC3];
        new_value = {25'd0, 1'b1, 16'(d + 200), 16'h3C3C, 3'd6, 3'd0};
        reg_write(ADDR_RULE_DATA0, new_value[31:0]);
        reg_write(ADDR_RULE_DATA1, new_value[63:32]);
        reg_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'hC3});
        shadow_valid = 0;
        bus_align();
        fork
          begin
            csr_write(ADDR_RULE_CMD, 32'd1, resp, 4'hF, 1);
          end
          begin
            repeat (d) @(posedge bus_clk);
            bus_reset(4);
          end
        join
        repeat (10) @(posedge clk);
        lanes_agree(8'hC3, old_value, new_value, outcome);
        line = $sformatf("bus_rst_n at bus offset %0d: %s, %s value", d, resp_text(resp), outcome == 1 ? "new" : "old");
        note(line);
        if (resp == OKAY && outcome != 1) fail({line, ": OKAY without the write"});
        for (int l = 0; l < 8; l++) dut_rules.entry[l][8'hC3] = (outcome == 1) ? new_value : old_value;

        // the next write and read pair must see each other
        new_value = {25'd0, 1'b0, 16'(d + 300), 16'h0F0F, 3'd1, 3'd0};
        reg_write(ADDR_RULE_DATA0, new_value[31:0]);
        reg_write(ADDR_RULE_DATA1, new_value[63:32]);
        reg_write(ADDR_RULE_ADDR, {16'd0, 8'hFF, 8'hC3});
        reg_write(ADDR_RULE_CMD, 32'd1);
        for (int l = 0; l < 8; l++) dut_rules.entry[l][8'hC3] = new_value;
        check_rule(0, 8'hC3, new_value, "write then read after bus_rst_n");
        check_rule(7, 8'hC3, new_value, "write then read after bus_rst_n");
        check_rule(3, 8'hFF, dut_rules.entry[3][8'hFF], "pad rule after bus_rst_n");
      end
      reg_write(ADDR_CTRL, 32'h1);

      // STATUS reads with rst_n at each offset
      for (int d = 0; d <= 6; d++) begin
        bus_align();
        fork
          begin
            csr_read(ADDR_STATUS, data, resp, 1);
          end
          begin
            repeat (d) @(negedge clk);
            core_reset(8, 0);
          end
        join
        if (resp != OKAY && resp != SLVERR) fail($sformatf("STATUS read with rst_n at offset %0d: %s", d, resp_text(resp)));
      end

      // both resets at their minimum length in the middle of a swath
      c = board_case("both resets in RUN", banks, 64, 32, rng, 10, 20);
      run_case(c, 9001, 0);
      wait_started(swaths_queued - 1);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 900) @(posedge clk);
      both_resets();
      reg_write(ADDR_CTRL, 32'h1);
      c = board_case("after both resets", banks, 64, 24, rng, 10, 20);
      run_case(c, 9002);
    endtask

    // Random inputs without a reset, then both resets at their minimum length
    task test_random_start();
      fde_case c;
      logic [31:0] id;
      string order;
      logic [11:0] addresses[10] = '{ADDR_ID, ADDR_CTRL, ADDR_LINE_BEATS, ADDR_SWATH, ADDR_STATUS, ADDR_IRQ_ENABLE,
                                     ADDR_RULE_ADDR, ADDR_RULE_DATA0, ADDR_RULE_DATA1, ADDR_RULE_CMD};
      pins.rst_n = 1'b1;
      pins.bus_rst_n = 1'b1;
      pix_random = 1;
      load_random = 1;
      dfct_mode = 1;
      dfct_ready_percent = 50;
      for (int i = 0; i < 300; i++) begin
        @(posedge bus_clk);
        @(negedge clk);
        pins.csr_awvalid = drive_rng.chance(40);
        pins.csr_awaddr = addresses[drive_rng.below(10)];
        pins.csr_wvalid = drive_rng.chance(40);
        pins.csr_wdata = 32'(drive_rng.next());
        pins.csr_wstrb = 4'(drive_rng.next());
        pins.csr_bready = drive_rng.chance(50);
        pins.csr_arvalid = drive_rng.chance(40);
        pins.csr_araddr = addresses[drive_rng.below(10)];
        pins.csr_rready = drive_rng.chance(50);
        pins.scan_in = 16'(drive_rng.next());
      end
      pix_random = 0;
      load_random = 0;
      pix_flush = 1;
      load_flush = 1;
      dfct_mode = 0;
      if (!$value$plusargs("resets_apart=%s", order)) order = "";
      case (order)
        "": both_resets();
        "bus_first": begin
          bus_reset(4);
          repeat (drive_rng.range(1, 40)) @(negedge clk);
          core_reset(8);
        end
        "core_first": begin
          core_reset(8);
          repeat (drive_rng.range(1, 40)) @(negedge clk);
          bus_reset(4);
        end
        default: begin
          fail($sformatf("unknown reset order %s", order));
          end_run();
        end
      endcase
      note($sformatf("resets after random inputs: %s", order == "" ? "together" : order));
      repeat (4) @(negedge clk);
      reg_read(ADDR_ID, id);
      banks = int'(id[7:0]);
      note($sformatf("after random inputs: ID %08h", id));
      reg_check(ADDR_STATUS, 32'h7B, 32'h0, "STATUS after both resets");
      reg_write(ADDR_CTRL, 32'h1);
      load_rules(standard_rules());
      c = board_case("after a random start", banks, 64, 32, rng, 12, 30);
      run_case(c, 10001);
    endtask

    // Random boards, lists, line lengths, stalls and swath overlap
    task test_random();
      fde_case pending[$];
      int pending_index[$];
      fde_case c;
      int lengths[4] = '{64, 72, 96, 128};
      start_run();
      csr_skew = 1;
      for (int s = 0; s < 5; s++) begin
        int lines;
        int line_beats;
        line_beats = lengths[rng.below(4)];
        lines = 10 + rng.below(30);
        c = board_case($sformatf("random %0d", s), banks, line_beats, lines, rng, rng.range(0, 16), rng.range(0, 60),
                       rng.range(0, 40));
        for (int n = rng.below(6); n > 0; n--)
          if (c.list.cad.size() > 0) c.list.cad.delete(rng.below(c.list.cad.size()));
        add_far_entries(c, rng, rng.below(40));
        if (rng.chance(30)) c.rules.add("..... .000. .010. .000. .....", 0, 0, 8'(rng.next()));
        dfct_mode = rng.chance(50) ? 1 : 0;
        dfct_ready_percent = rng.range(20, 90);
        pix_gap_percent = rng.chance(50) ? rng.range(1, 30) : 0;
        load_gap_percent = rng.chance(50) ? rng.range(1, 20) : 0;
        pending_index.push_back(swaths_queued);
        pending.push_back(c);
        run_case(c, 11000 + 10 * seed + s, 0);
        if (rng.chance(40) && s < 4) continue;
        while (pending.size() > 0) finish_case(pending_index.pop_front(), pending.pop_front());
      end
      while (pending.size() > 0) finish_case(pending_index.pop_front(), pending.pop_front());
      csr_skew = 0;
    endtask

    // Tag ring at its limit: records held back until the compactor has stopped, then let out slowly
    task test_tag_ring();
      fde_case c;
      int index;
      int features_in;
      int held_peak;
      longint held_stall;
      longint beats_before;
      longint beats_at_stop;
      longint last_beats;
      longint start;
      bit counted;
      start_run();
      // The tag count needs the bind of the project's own runs; without it only the ports are checked.
      counted = fde_unit_checks_pkg::compactor_bound;
      if (!counted) note("tag ring: no tag count is bound into the compactor, so only the ports are checked");
      c = tag_ring_case(banks);
      index = swaths_queued;
      beats_before = pix_beats_accepted;
      dfct_mode = 2;
      run_case(c, 12001, 0);
      wait_started(index);

      // wait until the pixel input has stood still for 200 cycles
      start = cycle_count;
      last_beats = -1;
      while (pix_beats_accepted != last_beats || pix_beats_accepted == beats_before) begin
        last_beats = pix_beats_accepted;
        repeat (200) @(posedge clk);
        if (cycle_count - start > 40000) begin
          fail("tag ring: the pixel input did not stop while records were held");
          end_run();
        end
      end
      beats_at_stop = pix_beats_accepted - beats_before;
      // count the features whose 5x5 window the accepted beats complete
      features_in = 0;
      foreach (c.features[i])
        if ((c.features[i].y + 2) * c.line_beats + (c.features[i].x + 2) / 8 < beats_at_stop) features_in++;

      // hold 2,000 cycles more, in each of which every tag must be in use with a feature waiting
      fde_unit_checks_pkg::restart_tag_count();
      repeat (2000) @(posedge clk);
      held_peak = fde_unit_checks_pkg::tags_peak;
      held_stall = fde_unit_checks_pkg::tag_stall_cycles;
      note($sformatf("tag ring: the pixel input stopped after %0d beats, which complete %0d features, %0d records out",
                     beats_at_stop, features_in, records_accepted));
      note($sformatf("tag ring: in 2,000 held cycles at most %0d features in flight, %0d cycles with every tag in use and a feature waiting",
                     held_peak, held_stall));
      if (pix_beats_accepted - beats_before != beats_at_stop)
        fail("tag ring: the pixel input moved while the tags were exhausted");
      if (counted && held_peak != TAGS)
        fail($sformatf("tag ring: at most %0d features in flight, not all %0d tags", held_peak, TAGS));
      if (counted && held_stall != 2000)
        fail($sformatf("tag ring: the compactor waited on tags in %0d of 2,000 cycles", held_stall));

      // let records out in one cycle of six or seven, so the ring fills again and again
      fde_unit_checks_pkg::restart_tag_count();
      dfct_mode = 1;
      dfct_ready_percent = 15;
      finish_case(index, c);
      dfct_mode = 0;
      note($sformatf("tag ring: after the release at most %0d features in flight, %0d cycles waiting on tags",
                     fde_unit_checks_pkg::tags_peak, fde_unit_checks_pkg::tag_stall_cycles));
      if (counted && fde_unit_checks_pkg::tag_stall_cycles == 0)
        fail("tag ring: the ring did not fill again after the release");
    endtask

    // Both input slots of a bank taken by one feature, and more features of that bank in the cycles after
    task test_bank_pairs();
      fde_case c;
      bit counted;
      start_run();
      // The pair counts need the lookup checks of the project's own runs; without them only the records are checked.
      counted = fde_unit_checks_pkg::lookups_bound;
      if (!counted) note("shared bank slots: no lookup check is bound into the crossbar, so only the records are checked");
      fde_unit_checks_pkg::pair_cycles = 0;
      fde_unit_checks_pkg::pair_followed = 0;
      c = bank_pairs_case(banks);
      run_case(c, 15001);

      // again with the record output ready one cycle in four, so that reservations wait on the join
      dfct_mode = 1;
      dfct_ready_percent = 25;
      c = bank_pairs_case(banks);
      run_case(c, 15002);
      dfct_mode = 0;

      // only at 4 banks do two lookups of one feature share a bank
      note($sformatf("shared bank slots: %0d cycles with both slots of a bank taken by one feature, %0d with that bank sent to in the next cycle",
                     fde_unit_checks_pkg::pair_cycles, fde_unit_checks_pkg::pair_followed));
      if (counted && banks == 4 && (fde_unit_checks_pkg::pair_cycles == 0 || fde_unit_checks_pkg::pair_followed == 0))
        fail("shared bank slots: no feature took both slots of a bank with that bank sent to in the next cycle");
      if (counted && banks != 4 && fde_unit_checks_pkg::pair_cycles != 0)
        fail($sformatf("shared bank slots: two lookups of one feature in one bank at %0d banks", banks));
    endtask

    // STATUS write of value, and a STATUS read offered one bus_clk cycle later, before the write response
    // The two responses are accepted as soon as they are valid.
    task status_read_behind_clear(logic [31:0] value, string what);
      int edges;
      int ar_edge;
      int b_edge;
      int r_edge;
      logic [31:0] data;
      int resp;
      edges = 0;
      ar_edge = -1;
      b_edge = -1;
      r_edge = -1;
      data = 'x;
      resp = TIMED_OUT;
      bus_align();
      pins.csr_awaddr = ADDR_STATUS;
      pins.csr_awvalid = 1'b1;
      pins.csr_wdata = value;
      pins.csr_wstrb = 4'hF;
      pins.csr_wvalid = 1'b1;
      pins.csr_bready = 1'b1;
      pins.csr_rready = 1'b1;
      @(posedge bus_clk);
      if (csr_awready !== 1'b1 || csr_wready !== 1'b1) begin
        fail($sformatf("%s: STATUS write of %08h not taken at once", what, value));
        @(negedge clk);
        csr_drop();
        return;
      end
      @(negedge clk);
      pins.csr_awvalid = 1'b0;
      pins.csr_wvalid = 1'b0;
      pins.csr_araddr = ADDR_STATUS;
      pins.csr_arvalid = 1'b1;
      while ((b_edge < 0 || r_edge < 0) && edges < 40) begin
        @(posedge bus_clk);
        edges++;
        if (ar_edge < 0 && csr_arvalid === 1'b1 && csr_arready === 1'b1) ar_edge = edges;
        if (b_edge < 0 && csr_bvalid === 1'b1) begin
          b_edge = edges;
          if (csr_bresp !== 2'b00) fail($sformatf("%s: STATUS write of %08h answered %0d", what, value, csr_bresp));
        end
        if (r_edge < 0 && ar_edge >= 0 && ar_edge < edges && csr_rvalid === 1'b1) begin
          r_edge = edges;
          data = csr_rdata;
          resp = int'(csr_rresp);
        end
        @(negedge clk);
        if (ar_edge >= 0) pins.csr_arvalid = 1'b0;
        if (b_edge >= 0) pins.csr_bready = 1'b0;
        if (r_edge >= 0) pins.csr_rready = 1'b0;
      end
      csr_drop();
      aligned_time = -1.0;
      note($sformatf("%s: clear %08h taken at bus edge 0, read taken at %0d, write response at %0d, read data %08h at %0d",
                     what, value, ar_edge, b_edge, data, r_edge));
      if (b_edge < 0 || r_edge < 0) fail($sformatf("%s: STATUS clear and read did not complete", what));
      else if (ar_edge != 1) fail($sformatf("%s: the read was taken at bus edge %0d, not one cycle after the clear", what,
                                            ar_edge));
      else if (ar_edge >= b_edge) fail($sformatf("%s: the read was not taken before the write response", what));
      else if (resp != OKAY) fail($sformatf("%s: STATUS read behind the clear answered %s", what, resp_text(resp)));
      else if ((data & value & 32'hF) != 32'd0)
        fail($sformatf("%s: STATUS read taken after the clear of %08h reads %08h", what, value, data));
    endtask

    // Set LIST_ERROR with a list of four words that ends early
    task make_list_error(fde_case c, string what);
      reg_write(ADDR_CTRL, 32'h1);
      queue_list(c.list, 4, 3);
      while (load_queue.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
      reg_check(ADDR_STATUS, 32'h2, 32'h2, what);
    endtask

    // STATUS read offered some cycles after rst_n rises; formed is the clk edge, counted from the first that samples
    // rst_n high, at which the response was chosen (one bus_clk cycle after the read address was taken)
    task status_after_core_reset(int phase, int delay, output int resp, output int formed, output logic [31:0] data);
      bit done;
      int edges;
      bus_align();
      repeat (phase) @(negedge clk);
      core_reset(8, 0);
      done = 0;
      formed = -1;
      fork
        begin
          repeat (delay) @(negedge clk);
          csr_read(ADDR_STATUS, data, resp, 1);
          done = 1;
        end
        begin
          edges = 0;
          while (!done) begin
            @(posedge clk);
            if (bus_clk === 1'b1 && csr_arvalid === 1'b1 && csr_arready === 1'b1) formed = edges + 2;
            edges++;
          end
        end
      join
    endtask

    // First access after each reset, and a STATUS clear and a rule read cut by either reset at each cycle
    task test_reset_edges();
      fde_case c;
      fde_case filler;
      logic [31:0] data;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] marker;
      bit [63:0] want;
      int resp;
      int formed;
      int index;
      int lane;
      logic [7:0] code;
      int listed[$];
      longint start;
      string line;
      start_run();
      filler = board_case("list for LIST_ERROR", banks, 64, 16, rng, 0, 0);
      prepare_case(filler, 13000);

      // rst_n at its minimum in RUN, with the next list offered from the first cycle after
      c = board_case("rst_n in RUN, list at once", banks, 64, 32, rng, 10, 20);
      run_case(c, 13001, 0);
      wait_started(swaths_queued - 1);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 700) @(posedge clk);
      @(negedge clk);
      pins.rst_n = 1'b0;
      forget_core_traffic();
      repeat (4) @(negedge clk);
      index = swaths_queued;
      queue_case(c);
      repeat (4) @(negedge clk);
      pins.rst_n = 1'b1;
      records_ignored = 0;
      repeat (12) @(posedge clk);
      note($sformatf("rst_n in RUN: first list word taken at edge %0d after the rise", load_first_after_rise - core_rise_cycle));
      if (load_first_after_rise - core_rise_cycle != 4)
        fail($sformatf("first list word after rst_n in RUN taken at edge %0d, not 4", load_first_after_rise - core_rise_cycle));
      finish_case(index, c);

      // STATUS at each cycle after rst_n: SLVERR inside the reset pipeline, OKAY from edge 4
      for (int phase = 0; phase < 2; phase++)
        for (int delay = 0; delay <= 3; delay++) begin
          status_after_core_reset(phase, delay, resp, formed, data);
          line = $sformatf("STATUS read %0d cycles after rst_n rose (phase %0d): response chosen at edge %0d, %s",
                           delay, phase, formed, resp_text(resp));
          note(line);
          if (formed < 0) fail({line, ": the read address was not seen"});
          else if (formed <= 2 && resp != SLVERR) fail({line, ": the clk domain was still in its reset pipeline"});
          else if (formed >= 4 && resp != OKAY) fail({line, ": the reset pipeline had ended"});
          if (resp == OKAY && data[6:0] !== {3'(STATE_LOAD), 4'd0})
            fail($sformatf("%s: STATUS reads %08h", line, data));
        end

      // bus_rst_n at its minimum in RUN, with a read offered from the first cycle after
      reg_write(ADDR_CTRL, 32'h1);
      c = board_case("bus_rst_n in RUN, read at once", banks, 64, 32, rng, 10, 20);
      index = swaths_queued;
      run_case(c, 13002, 0);
      wait_started(index);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 700) @(posedge clk);
      bus_reset(4);
      csr_read(ADDR_ID, data, resp, 1);
      note($sformatf("bus_rst_n in RUN: first read taken at bus edge %0d after the rise, %s", last_handshake_edges - 1,
                     resp_text(resp)));
      if (resp != OKAY || data[31:16] !== 16'h0FDE || last_handshake_edges != 5)
        fail($sformatf("first read after bus_rst_n in RUN: %s %08h at bus edge %0d, expected OKAY at edge 4",
                       resp_text(resp), data, last_handshake_edges - 1));
      finish_case(index, c);

      // both resets at their minimum in RUN, with a read offered from the first cycle after
      reg_write(ADDR_CTRL, 32'h1);
      c = board_case("both resets in RUN, read at once", banks, 64, 32, rng, 10, 20);
      run_case(c, 13003, 0);
      wait_started(swaths_queued - 1);
      start = pix_beats_accepted;
      while (pix_beats_accepted < start + 700) @(posedge clk);
      both_resets();
      csr_read(ADDR_ID, data, resp, 1);
      note($sformatf("both resets in RUN: first read taken at bus edge %0d after the rise, %s", last_handshake_edges - 1,
                     resp_text(resp)));
      if (resp != OKAY || data[31:16] !== 16'h0FDE || last_handshake_edges != 5)
        fail($sformatf("first read after both resets: %s %08h at bus edge %0d, expected OKAY at edge 4",
                       resp_text(resp), data, last_handshake_edges - 1));
      csr_read(ADDR_STATUS, data, resp, 1);
      if (resp != OKAY || data[6:0] !== {3'(STATE_LOAD), 4'd0})
        fail($sformatf("STATUS right after both resets: %s %08h", resp_text(resp), data));

      // STATUS clear of LIST_ERROR cut by rst_n; a later LIST_ERROR must not meet a clear left over
      for (int d = -2; d <= 12; d++) begin
        make_list_error(filler, "LIST_ERROR before a clear cut by rst_n");
        bus_align();
        fork
          begin
            repeat ((d < 0) ? -d : 0) @(negedge clk);
            csr_write(ADDR_STATUS, 32'h2, resp, 4'hF, 1);
          end
          begin
            repeat ((d > 0) ? d : 0) @(negedge clk);
            core_reset(8, 0);
          end
        join
        repeat (10) @(posedge clk);
        note($sformatf("STATUS clear with rst_n at offset %0d: %s", d, resp_text(resp)));
        if (resp != OKAY && resp != SLVERR) fail($sformatf("STATUS clear with rst_n at offset %0d: %s", d, resp_text(resp)));
        reg_check(ADDR_STATUS, 32'h2, 32'h0, "LIST_ERROR after rst_n");
        make_list_error(filler, $sformatf("LIST_ERROR set after a clear cut by rst_n at offset %0d", d));
        repeat (40) @(posedge clk);
        reg_check(ADDR_STATUS, 32'h2, 32'h2, $sformatf("LIST_ERROR kept after a clear cut by rst_n at offset %0d", d));
        write_expect(ADDR_STATUS, 32'h2, OKAY);
        reg_check(ADDR_STATUS, 32'h2, 32'h0, "LIST_ERROR after its clear");
      end

      // STATUS write cut by bus_rst_n, clearing LIST_ERROR or DONE alone
      for (int d = 0; d <= 6; d++)
        for (int clear_error = 0; clear_error < 2; clear_error++) begin
          make_list_error(filler, "LIST_ERROR before a write cut by bus_rst_n");
          bus_align();
          fork
            begin
              csr_write(ADDR_STATUS, clear_error ? 32'h2 : 32'h1, resp, 4'hF, 1);
            end
            begin
              repeat (d) @(posedge bus_clk);
              bus_reset(4);
            end
          join
          repeat (10) @(posedge clk);
          reg_read(ADDR_STATUS, data);
          line = $sformatf("STATUS write of %0d with bus_rst_n at bus offset %0d: %s, LIST_ERROR %0d", clear_error ? 2 : 1,
                           d, resp_text(resp), data[1]);
          note(line);
          if (!clear_error && data[1] !== 1'b1) fail({line, ": LIST_ERROR cleared by a write of DONE alone"});
          if (clear_error && resp == OKAY && data[1] !== 1'b0) fail({line, ": OKAY without the clear"});
          if (data[1] !== 1'b1) make_list_error(filler, {line, ": LIST_ERROR set again"});
          repeat (40) @(posedge clk);
          reg_check(ADDR_STATUS, 32'h2, 32'h2, {line, ": LIST_ERROR kept after the reset"});
          write_expect(ADDR_STATUS, 32'h2, OKAY);
          reg_check(ADDR_STATUS, 32'h2, 32'h0, "LIST_ERROR after its clear");
        end
      reg_write(ADDR_CTRL, 32'h1);

      // RULE_CMD read cut by rst_n: SLVERR leaves RULE_DATA as written, OKAY brings a nonzero entry
      for (int lane_code = 0; lane_code < 8 * 256; lane_code++)
        if (dut_rules.entry[lane_code / 256][lane_code % 256] != 0) listed.push_back(lane_code);
      if (listed.size() < 26) fail($sformatf("only %0d rule entries to read back", listed.size()));
      for (int d = -2; d <= 14; d++) begin
        lane = listed[(d + 2) * 7 % listed.size()] / 256;
        code = 8'(listed[(d + 2) * 7 % listed.size()] % 256);
        want = dut_rules.entry[lane][code];
        marker = {16'hA5C3, 16'(d + 100)};
        shadow_valid = 0;
        reg_write(ADDR_RULE_DATA0, marker);
        reg_write(ADDR_RULE_DATA1, ~marker);
        reg_write(ADDR_RULE_ADDR, {16'd0, 8'(1 << lane), code});
        bus_align();
        fork
          begin
            repeat ((d < 0) ? -d : 0) @(negedge clk);
            csr_write(ADDR_RULE_CMD, 32'd2, resp, 4'hF, 1);
          end
          begin
            repeat ((d > 0) ? d : 0) @(negedge clk);
            core_reset(8, 0);
          end
        join
        repeat (10) @(posedge clk);
        reg_read(ADDR_RULE_DATA0, low);
        reg_read(ADDR_RULE_DATA1, high);
        line = $sformatf("RULE_CMD read with rst_n at offset %0d: %s, RULE_DATA %08h%08h", d, resp_text(resp), high, low);
        note(line);
        if (resp == OKAY && {high, low} !== want) fail($sformatf("%s, expected the entry %016h", line, want));
        else if (resp == SLVERR && {high, low} !== {~marker, marker}) fail({line, ": a refused read changed RULE_DATA"});
        else if (resp != OKAY && resp != SLVERR) fail(line);
      end

      // RULE_CMD read cut by bus_rst_n: a late answer must not reach the registers after the reset
      for (int d = 0; d <= 8; d++) begin
        lane = listed[(d + 17) * 7 % listed.size()] / 256;
        code = 8'(listed[(d + 17) * 7 % listed.size()] % 256);
        want = dut_rules.entry[lane][code];
        shadow_valid = 0;
        reg_write(ADDR_RULE_DATA0, 32'h5A5A_0000 + d);
        reg_write(ADDR_RULE_DATA1, 32'hFFFF_0000 + d);
        reg_write(ADDR_RULE_ADDR, {16'd0, 8'(1 << lane), code});
        bus_align();
        fork
          begin
            csr_write(ADDR_RULE_CMD, 32'd2, resp, 4'hF, 1);
          end
          begin
            repeat (d) @(posedge bus_clk);
            bus_reset(4);
          end
        join
        repeat (20) @(posedge clk);
        reg_read(ADDR_RULE_DATA0, low);
        reg_read(ADDR_RULE_DATA1, high);
        line = $sformatf("RULE_CMD read with bus_rst_n at bus offset %0d: %s, RULE_DATA %08h%08h", d, resp_text(resp),
                         high, low);
        note(line);
        if ({high, low} !== 64'd0) fail({line, ": not the reset value"});
        check_rule(lane, code, want, "rule read after one cut by bus_rst_n");
      end

      // a swath on the same tables after all of it
      reg_write(ADDR_CTRL, 32'h1);
      c = board_case("after the cut transfers", banks, 64, 24, rng, 10, 20);
      run_case(c, 13004);
    endtask

  endclass

  bench_tasks bench = null;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_csr = $test$plusargs("trace_csr");
    rng = new(seed);
    drive_rng = new(seed + 7919);
    csr_rng = new(seed + 104729);
    bench = new();
    bench.pins = drive;
    note($sformatf("start, seed %0d", seed));
    case (test_name)
      "workload": bench.test_workload();
      "rate": bench.test_rate();
      "lists": bench.test_lists();
      "border": bench.test_border();
      "bank_pairs": bench.test_bank_pairs();
      "backpressure": bench.test_backpressure();
      "csr": bench.test_csr();
      "reset_core": bench.test_reset_core();
      "reset_bus": bench.test_reset_bus();
      "reset_cross": bench.test_reset_cross();
      "random_start": bench.test_random_start();
      "random": bench.test_random();
      "tag_ring": bench.test_tag_ring();
      "reset_edges": bench.test_reset_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    if (expect_queue.size() != 0) fail($sformatf("%0d swaths still expected at the end", expect_queue.size()));
    note($sformatf("%0d cycles, %0d beats, %0d list words, %0d records", cycle_count, pix_beats_accepted,
                   load_words_accepted, records_accepted));
    end_run();
  end

endmodule
