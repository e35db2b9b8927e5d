# ECO 2 of stepping B: stop threshold 3 and the sticky STATUS.BACKPRESSURE bit
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 11:02:09.082504086 +0000
+++ b/doc/interface.rst	2026-12-25 19:02:41.191251586 +0000
@@ -118,10 +118,10 @@
 0x008   LINE_BEATS   RW    [11:0] beats a line, 64 to 2048, a         2048
                            multiple of 8; other values: SLVERR
 0x00C   SWATH        RW    [15:0] swath number for the records        0
-0x010   STATUS       RW1C  [0] DONE, [1] LIST_ERROR, [2] reserved     0
-                           (backpressure in stepping B), [3]
-                           LINE_ERROR, [6:4] state (RO: 0 LOAD, 1
-                           RUN, 2 FLUSH, 3 DRAIN, 4 SCAN, 5 DONE)
+0x010   STATUS       RW1C  [0] DONE, [1] LIST_ERROR, [2]              0
+                           BACKPRESSURE, [3] LINE_ERROR, [6:4] state
+                           (RO: 0 LOAD, 1 RUN, 2 FLUSH, 3 DRAIN, 4
+                           SCAN, 5 DONE)
 0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [3] LINE_ERROR   0
 0x020   RULE_ADDR    RW    [7:0] table address, [15:8] lane mask      0
 0x024   RULE_DATA0   RW    rule entry bits 31:0                       0
@@ -132,11 +132,19 @@
 ======  ===========  ====  =========================================  =======
 
 ``csr_irq`` is high while any STATUS bit that IRQ_ENABLE selects is set.
-STATUS bits 0, 1 and 3 are sticky ``clk`` flops: a bus reset leaves them,
+STATUS bits 0 to 3 are sticky ``clk`` flops: a bus reset leaves them,
 and writing 1 clears them. A clear has taken effect before any later access
 is taken, and an event in the same cycle as its clear leaves the bit set.
 The state field shows DONE for one cycle only.
 
+BACKPRESSURE is set by every cycle of RUN in which ``pix_tvalid`` is high
+and ``pix_tready`` is low. IRQ_ENABLE has no bit for it, so it never raises
+``csr_irq``. Note that ``pix_tready`` is also low in the first three cycles
+of RUN (four when a skid beat waits) and in the second cycle after the last
+beat of the swath. A source that offers a beat in those cycles sets the bit
+although the compactor FIFO has room. Stepping A has no such flop, and its
+bit 2 reads 0.
+
 Addresses are decoded in full, so an offset that is not listed, including
 one with bits 1:0 not zero, reads 0 and completes with OKAY. LINE_BEATS
 checks all 32 bits of the written value. RULE_CMD with both bits set
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-25 18:46:24.530849622 +0000
+++ b/doc/specification.rst	2026-12-25 19:02:44.062765292 +0000
@@ -75,7 +75,8 @@
 ``clk`` domain compares each toggle with its registered copy, so it acts
 exactly once on a request that it sees for two ``clk`` cycles. Answers go
 back the same way. Status that the ``clk`` domain owns (done, list error,
-line error) is read by the CSR block directly from ``clk`` flops.
+backpressure, line error) is read by the CSR block directly from ``clk``
+flops.
 
 Resets
 ^^^^^^
@@ -309,12 +310,12 @@
 lane first. For each bank it keeps a count of the lookups that it has sent
 and that the bank has not yet taken from its queue. The next feature is
 sent only when every bank that it needs has a count below the threshold
-(4 in stepping A), a tag is free, and the bank inputs have a slot for each
+(3, and 4 in stepping A), a tag is free, and the bank inputs have a slot for each
 of its lookups (two slots a bank a cycle). A feature that waits holds back
 every later feature. Because the count includes lookups in flight and
 takes that have not yet returned, it is never below the queue's
 occupancy, so a queue holds at most the threshold less one plus the two
-lookups of one cycle: 5 entries, in a queue of 6.
+lookups of one cycle: 4 entries (5 in stepping A), in a queue of 6.
 
 The crossbar has a fixed delay: a lookup sent in cycle t is in the bank's
 input register in cycle t + 3 (root, column tap, bank input). Each bank
diff -ruN a/rtl/fde.sv b/rtl/fde.sv
--- a/rtl/fde.sv	2026-12-25 10:35:36.707298348 +0000
+++ b/rtl/fde.sv	2026-12-25 18:58:23.582791657 +0000
@@ -93,7 +93,8 @@
   logic status_done;
   logic status_list_error;
   logic status_line_error;
-  logic [2:0] status_clear;
+  logic status_backpressure;
+  logic [3:0] status_clear;
 
   // front end
   logic fe_room;
@@ -101,6 +102,7 @@
   logic flush_done;
   logic fe_idle;
   logic line_error;
+  logic backpressure;
   logic lane_valid;
   logic [8*CLASS_BITS-1:0] lane_class;
   logic [8*ORIENT_BITS-1:0] lane_orient;
@@ -169,6 +171,7 @@
     .flush_done(flush_done),
     .fe_idle(fe_idle),
     .line_error(line_error),
+    .backpressure(backpressure),
     .lane_valid(lane_valid),
     .lane_class(lane_class),
     .lane_orient(lane_orient),
@@ -295,6 +298,7 @@
     .flush_done(flush_done),
     .fe_idle(fe_idle),
     .line_error(line_error),
+    .backpressure(backpressure),
     .comp_idle(comp_idle),
     .xbar_idle(xbar_idle),
     .coll_idle(coll_idle),
@@ -309,6 +313,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear)
   );
 
@@ -345,6 +350,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear),
     .swath_active(swath_active),
     .load_closing(load_closing),
diff -ruN a/rtl/fde_csr.sv b/rtl/fde_csr.sv
--- a/rtl/fde_csr.sv	2026-12-25 10:07:06.484663976 +0000
+++ b/rtl/fde_csr.sv	2026-12-25 18:58:23.582411235 +0000
@@ -40,7 +40,8 @@
   input  logic               status_done,
   input  logic               status_list_error,
   input  logic               status_line_error,
-  output logic [2:0]         status_clear,
+  input  logic               status_backpressure,
+  output logic [3:0]         status_clear,
   input  logic               swath_active,
   input  logic               load_closing,
   output logic               rule_busy,
@@ -58,7 +59,7 @@
   logic bus_ready;
   logic core_ready;
   logic clear_toggle;
-  logic [2:0] clear_mask;
+  logic [3:0] clear_mask;
   logic rule_toggle;
   logic rule_write;
   logic [7:0] rule_address;
@@ -108,6 +109,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .rule_ack_toggle(rule_ack_toggle),
     .rule_refused(rule_refused),
     .rule_read_data(rule_read_data)
diff -ruN a/rtl/fde_csr_handshake.sv b/rtl/fde_csr_handshake.sv
--- a/rtl/fde_csr_handshake.sv	2026-12-25 10:06:58.604663929 +0000
+++ b/rtl/fde_csr_handshake.sv	2026-12-25 18:58:23.581709450 +0000
@@ -7,7 +7,7 @@
   // bus side (bus_clk flops)
   input  logic               bus_ready,
   input  logic               clear_toggle,
-  input  logic [2:0]         clear_mask,
+  input  logic [3:0]         clear_mask,
   input  logic               rule_toggle,
   input  logic               rule_write,
   input  logic [7:0]         rule_address,
@@ -22,7 +22,7 @@
   input  logic               swath_active,
   input  logic               load_closing,
   output logic               rule_busy,
-  output logic [2:0]         status_clear,
+  output logic [3:0]         status_clear,
 
   // rule tables
   output logic               rule_req,
diff -ruN a/rtl/fde_csr_registers.sv b/rtl/fde_csr_registers.sv
--- a/rtl/fde_csr_registers.sv	2026-12-25 10:40:09.434808783 +0000
+++ b/rtl/fde_csr_registers.sv	2026-12-25 18:58:23.582062331 +0000
@@ -40,7 +40,7 @@
 
   // requests to the clk side
   output logic               clear_toggle,
-  output logic [2:0]         clear_mask,
+  output logic [3:0]         clear_mask,
   output logic               rule_toggle,
   output logic               rule_write,
   output logic [7:0]         rule_address,
@@ -53,6 +53,7 @@
   input  logic               status_done,
   input  logic               status_list_error,
   input  logic               status_line_error,
+  input  logic               status_backpressure,
   input  logic               rule_ack_toggle,
   input  logic               rule_refused,
   input  logic [63:0]        rule_read_data
@@ -212,7 +213,7 @@
           STATUS: begin
             if (core_ready) begin
               clear_toggle <= !clear_toggle;
-              clear_mask <= {write_value[3], write_value[1], write_value[0]};
+              clear_mask <= write_value[3:0];
             end else begin
               write_error <= SLVERR;
             end
@@ -286,7 +287,7 @@
       end
       STATUS: begin
         if (core_ready) begin
-          read_value[6:0] = {state, status_line_error, 1'b0, status_list_error, status_done};
+          read_value[6:0] = {state, status_line_error, status_backpressure, status_list_error, status_done};
         end else begin
           read_response = SLVERR;
         end
diff -ruN a/rtl/fde_front_end.sv b/rtl/fde_front_end.sv
--- a/rtl/fde_front_end.sv	2026-12-25 10:18:34.726038071 +0000
+++ b/rtl/fde_front_end.sv	2026-12-25 18:58:16.560620415 +0000
@@ -22,6 +22,7 @@
   output logic                 flush_done,
   output logic                 fe_idle,
   output logic                 line_error,
+  output logic                 backpressure,
 
   // lane results
   output logic                 lane_valid,
@@ -78,6 +79,7 @@
     .swath_end(swath_end),
     .flush_done(flush_done),
     .line_error(line_error),
+    .backpressure(backpressure),
     .busy_next(input_busy_next),
     .event_valid(event_valid),
     .event_tail(event_tail),
diff -ruN a/rtl/fde_pixel_input.sv b/rtl/fde_pixel_input.sv
--- a/rtl/fde_pixel_input.sv	2026-12-25 18:05:18.271261998 +0000
+++ b/rtl/fde_pixel_input.sv	2026-12-25 18:58:16.560182395 +0000
@@ -20,6 +20,7 @@
   output logic              swath_end,
   output logic              flush_done,
   output logic              line_error,
+  output logic              backpressure,
   output logic              busy_next,
 
   // beat events
@@ -271,15 +272,19 @@
   end
 
   // status pulses
+  // The port registers and run_q each lag the port by one cycle, so a beat
+  // held off is counted in the RUN state of its own port cycle.
   always_ff @(posedge clk) begin
     if (reset_q) begin
       swath_end <= 1'b0;
       flush_done <= 1'b0;
       line_error <= 1'b0;
+      backpressure <= 1'b0;
     end else begin
       swath_end <= end_now;
       flush_done <= tail_event;
       line_error <= stream_event && (stream_last != at_last_beat);
+      backpressure <= run_q && valid_q && !ready_seen_q;
     end
   end
 
diff -ruN a/rtl/fde_pkg.sv b/rtl/fde_pkg.sv
--- a/rtl/fde_pkg.sv	2026-12-25 10:19:10.992982080 +0000
+++ b/rtl/fde_pkg.sv	2026-12-25 18:58:12.670207648 +0000
@@ -35,7 +35,7 @@
 
   // flow control
   localparam int FE_BEATS = 11;
-  localparam int STOP_THRESHOLD = 4;
+  localparam int STOP_THRESHOLD = 3;
   localparam int QUEUE_DEPTH = 6;
   localparam int RESERVATIONS = 8;
 
diff -ruN a/rtl/fde_swath_control.sv b/rtl/fde_swath_control.sv
--- a/rtl/fde_swath_control.sv	2026-12-25 10:33:36.222900136 +0000
+++ b/rtl/fde_swath_control.sv	2026-12-25 18:58:23.581327706 +0000
@@ -25,6 +25,7 @@
   input  logic               flush_done,
   input  logic               fe_idle,
   input  logic               line_error,
+  input  logic               backpressure,
 
   // back end and banks
   input  logic               comp_idle,
@@ -45,7 +46,8 @@
   output logic               status_done,
   output logic               status_list_error,
   output logic               status_line_error,
-  input  logic [2:0]         status_clear
+  output logic               status_backpressure,
+  input  logic [3:0]         status_clear
 );
 
   localparam logic [2:0] LOAD = 3'd0;
@@ -186,10 +188,12 @@
       status_done <= 1'b0;
       status_list_error <= 1'b0;
       status_line_error <= 1'b0;
+      status_backpressure <= 1'b0;
     end else begin
       status_done <= (status_done && !status_clear[0]) || (state == DONE);
       status_list_error <= (status_list_error && !status_clear[1]) || list_error;
-      status_line_error <= (status_line_error && !status_clear[2]) || line_error;
+      status_backpressure <= (status_backpressure && !status_clear[2]) || backpressure;
+      status_line_error <= (status_line_error && !status_clear[3]) || line_error;
     end
   end
 
diff -ruN a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv	2026-12-25 14:02:04.558892690 +0000
+++ b/tb/fde_tb.sv	2026-12-25 19:21:04.414086919 +0000
@@ -216,6 +216,8 @@
   bit pix_flush = 0;
   bit pix_random = 0;
   bit pix_fired = 0;
+  bit pix_wait_ready = 0;
+  longint pix_withheld = 0;
 
   always @(negedge clk) begin
     if (pix_flush) begin
@@ -229,6 +231,11 @@
       pix_tuser <= drive_rng.chance(10);
     end else if (pix_tvalid && !pix_fired) begin
       // a beat stays offered until it is taken
+    end else if (pix_wait_ready && pix_queue.size() > 0 && pix_tready !== 1'b1) begin
+      // Offer a beat only with pix_tready already high, so that none is ever held off. AXI4-Stream does not allow
+      // a source to wait like this, and the block does not depend on it.
+      pix_tvalid <= 1'b0;
+      pix_withheld++;
     end else if (pix_queue.size() > 0 && !pix_pause && !(pix_gap_percent > 0 && drive_rng.chance(pix_gap_percent))) begin
       pix_tvalid <= 1'b1;
       pix_tdata <= pix_queue[0].data;
@@ -298,6 +305,21 @@
   logic [63:0] prev_dfct_data = '0;
   logic prev_dfct_last = 1'b0;
 
+  // STATUS.BACKPRESSURE expected from the pixel port
+  // held_any: a beat held off since the last clear, except in cycles with load_tready high, which are in LOAD.
+  // held_in_run: a beat held off surely in RUN, that is between two cycles of pix_tready high with no end of swath
+  // between them. pix_tready can be high in the cycle after the pix_tuser beat, so that cycle opens no such span.
+  bit held_any = 0;
+  bit held_in_run = 0;
+  bit held_pending = 0;
+  bit ready_in_run = 0;
+  longint held_last_cycle = -100;
+  longint held_in_load = 0;
+  longint user_cycle = -100;
+  longint core_low_cycles = 0;
+  int backpressure_set_checks = 0;
+  int backpressure_clear_checks = 0;
+
   fde_expect expect_queue[$];
   int swaths_queued = 0;
   int swaths_done = 0;
@@ -414,6 +436,35 @@
     end
     if (pix_tvalid === 1'b1 && pix_tready !== 1'b1 && !pix_random) pix_stall_cycles++;
 
+    // beats held off, for STATUS.BACKPRESSURE
+    if (rst_n !== 1'b1) begin
+      core_low_cycles++;
+      held_any = 0;
+      held_in_run = 0;
+      held_pending = 0;
+      ready_in_run = 0;
+    end else begin
+      if (pix_tvalid === 1'b1 && pix_tready !== 1'b1) begin
+        if (load_tready === 1'b1) begin
+          held_in_load++;
+        end else begin
+          held_any = 1;
+          held_last_cycle = cycle_count;
+        end
+        if (ready_in_run) held_pending = 1;
+      end
+      if (pix_tready === 1'b1) begin
+        if (held_pending) held_in_run = 1;
+        held_pending = 0;
+        if (pix_fired && pix_tuser === 1'b1) begin
+          ready_in_run = 0;
+          user_cycle = cycle_count;
+        end else if (cycle_count != user_cycle + 1) begin
+          ready_in_run = 1;
+        end
+      end
+    end
+
     // list words
     load_fired = (load_tvalid === 1'b1 && load_tready === 1'b1);
     if (load_fired && !load_random) begin
@@ -569,6 +620,8 @@
       bit aw_done;
       bit w_done;
       int edges;
+      longint start_cycle;
+      start_cycle = cycle_count;
       aw_wait = csr_skew ? csr_rng.below(3) : 0;
       w_wait = csr_skew ? csr_rng.below(3) : 0;
       b_wait = csr_skew ? csr_rng.below(3) : 0;
@@ -597,11 +650,13 @@
           @(negedge clk);
           csr_drop();
           resp = ABORTED;
+          if (addr == ADDR_STATUS && data[2]) backpressure_cleared(start_cycle, 0);
           return;
         end
         if (aw_done && w_done) begin
           if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
             resp = int'(csr_bresp);
+            if (addr == ADDR_STATUS && data[2] && resp == OKAY) backpressure_cleared(start_cycle, 1);
             @(negedge clk);
             pins.csr_bready = 1'b0;
             aligned_time = $realtime;
@@ -629,6 +684,10 @@
       int r_wait;
       bit ar_done;
       int edges;
+      bit held_before;
+      longint resets_before;
+      held_before = held_in_run;
+      resets_before = core_low_cycles;
       ar_wait = csr_skew ? csr_rng.below(3) : 0;
       r_wait = csr_skew ? csr_rng.below(3) : 0;
       ar_done = 0;
@@ -656,6 +715,7 @@
           if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
             data = csr_rdata;
             resp = int'(csr_rresp);
+            if (addr == ADDR_STATUS && resp == OKAY) check_backpressure(data, held_before, resets_before);
             @(negedge clk);
             pins.csr_rready = 1'b0;
             aligned_time = $realtime;
@@ -675,6 +735,27 @@
       end
     endtask
 
+    // A write of 1 to STATUS bit 2 clears what was held off before it. A beat held off in the last cycles before
+    // the write or during it may set the bit again, and an aborted write may or may not have cleared it.
+    function void backpressure_cleared(longint start_cycle, bit taken);
+      held_in_run = 0;
+      held_pending = 0;
+      if (taken) held_any = (held_last_cycle >= start_cycle - 4);
+    endfunction
+
+    // STATUS bit 2 against the beats held off at the pixel port, unless rst_n fell during the read
+    function void check_backpressure(logic [31:0] data, bit held_before, longint resets_before);
+      if (core_low_cycles != resets_before) return;
+      if (held_before) begin
+        backpressure_set_checks++;
+        if (data[2] !== 1'b1) fail($sformatf("STATUS %08h: BACKPRESSURE clear after a beat was held off in RUN", data));
+      end
+      if (!held_any) begin
+        backpressure_clear_checks++;
+        if (data[2] !== 1'b0) fail($sformatf("STATUS %08h: BACKPRESSURE set with no beat held off", data));
+      end
+    endfunction
+
     function string resp_text(int resp);
       case (resp)
         OKAY: return "OKAY";
@@ -1151,6 +1232,21 @@
       dfct_mode = 0;
       finish_case(index, c);
 
+      // sticky BACKPRESSURE: set by the stall, no interrupt, kept by bus_rst_n, cleared by a write of 1
+      if (!held_in_run) fail("no beat was held off in RUN during the long stall");
+      reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE after the long stall");
+      reg_write(ADDR_IRQ_ENABLE, 32'hF);
+      reg_check(ADDR_IRQ_ENABLE, 32'hF, 32'hB, "IRQ_ENABLE bit 2 is reserved");
+      repeat (8) @(posedge bus_clk);
+      if (csr_irq !== 1'b0) fail("csr_irq high with BACKPRESSURE alone set");
+      bus_reset(4);
+      reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE kept through bus_rst_n");
+      reg_write(ADDR_CTRL, 32'h1);
+      write_expect(ADDR_STATUS, 32'hB, OKAY);
+      reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE after writing 1 to the other bits");
+      write_expect(ADDR_STATUS, 32'h4, OKAY);
+      reg_check(ADDR_STATUS, 32'h4, 32'h0, "BACKPRESSURE after writing 1");
+
       // reservation of a tagged feature held while the join waits for the record output
       c = stall_case(banks);
       index = swaths_queued;
@@ -1180,6 +1276,43 @@
       dfct_ready_percent = 40;
       finish_case(index, c);
       dfct_mode = 0;
+
+      // a beat offered in LOAD and withdrawn leaves the bit clear
+      // Withdrawing an offered beat breaks AXI4-Stream, and the block does not depend on it.
+      reg_write(ADDR_STATUS, 32'h4);
+      reg_check(ADDR_STATUS, 32'h4, 32'h0, "BACKPRESSURE cleared before a beat offered in LOAD");
+      begin
+        beat_t b;
+        b.data = 8'h00;
+        b.last = 1'b0;
+        b.user = 1'b0;
+        b.swath = -1;
+        b.line = 0;
+        held_in_load = 0;
+        pix_queue.push_back(b);
+        repeat (64) @(posedge clk);
+        pix_flush = 1;
+        repeat (4) @(posedge clk);
+      end
+      note($sformatf("a beat held off for %0d cycles in LOAD, then withdrawn", held_in_load));
+      if (held_in_load < 32) fail("the beat offered in LOAD was not held off there");
+      reg_check(ADDR_STATUS, 32'h4, 32'h0, "BACKPRESSURE after a beat held off in LOAD");
+
+      // a source that waits for pix_tready is never held off, through record stalls and the swath's start and end
+      pix_wait_ready = 1;
+      pix_withheld = 0;
+      dfct_mode = 1;
+      dfct_ready_percent = 30;
+      c = flood_case(banks, 24);
+      run_case(c, 5006);
+      dfct_mode = 0;
+      pix_wait_ready = 0;
+      note($sformatf("source that waits: %0d cycles withheld while pix_tready was low", pix_withheld));
+      if (pix_withheld == 0) fail("the waiting source never waited");
+      reg_check(ADDR_STATUS, 32'h4, 32'h0, "BACKPRESSURE after a swath with no beat held off");
+      note($sformatf("BACKPRESSURE checked %0d times as set and %0d times as clear", backpressure_set_checks,
+                     backpressure_clear_checks));
+      if (backpressure_set_checks == 0 || backpressure_clear_checks == 0) fail("BACKPRESSURE not checked both ways");
     endtask
 
     task read_state_note(string what);
@@ -1885,6 +2018,8 @@
     if (expect_queue.size() != 0) fail($sformatf("%0d swaths still expected at the end", expect_queue.size()));
     note($sformatf("%0d cycles, %0d beats, %0d list words, %0d records", cycle_count, pix_beats_accepted,
                    load_words_accepted, records_accepted));
+    note($sformatf("BACKPRESSURE checked %0d times as set and %0d times as clear", backpressure_set_checks,
+                   backpressure_clear_checks));
     end_run();
   end
 
diff -ruN a/tests/bank/tb_bank.sv b/tests/bank/tb_bank.sv
--- a/tests/bank/tb_bank.sv	2026-12-25 15:09:37.349145981 +0000
+++ b/tests/bank/tb_bank.sv	2026-12-25 19:12:27.447959742 +0000
@@ -714,6 +714,12 @@
     cover_queue_max = 0;
     pair_percent = 0;
     queue_lookup(make_lookup(50, 51, 500, 3, 3, 5, next_tag(), 0, 0), 0, 0);
+
+    // An odd threshold takes a second single lookup, so that a pair can still raise the count from one below the
+    // threshold to one above it.
+    if (threshold % 2 == 1) begin
+      queue_lookup(make_lookup(60, 51, 500, 3, 3, 5, next_tag(), 0, 0), 0, 0);
+    end
     wait_cycles(2);
     pair_percent = 100;
     for (int i = 0; i < 14; i++) begin
diff -ruN a/tests/front_end/front_end_tb.sv b/tests/front_end/front_end_tb.sv
--- a/tests/front_end/front_end_tb.sv	2026-12-25 10:20:27.289934093 +0000
+++ b/tests/front_end/front_end_tb.sv	2026-12-25 19:01:23.569783836 +0000
@@ -32,6 +32,7 @@
   logic flush_done;
   logic fe_idle;
   logic line_error;
+  logic backpressure;
   logic lane_valid;
   logic [8*CLASS_BITS-1:0] lane_class;
   logic [8*ORIENT_BITS-1:0] lane_orient;
@@ -62,6 +63,7 @@
     .flush_done(flush_done),
     .fe_idle(fe_idle),
     .line_error(line_error),
+    .backpressure(backpressure),
     .lane_valid(lane_valid),
     .lane_class(lane_class),
     .lane_orient(lane_orient),
@@ -317,6 +319,9 @@
   int line_error_count = 0;
   int swath_end_cycle = -1;
   int flush_done_cycle = -1;
+  logic [1:0] held_history = '0;
+  int high_age = 0;
+  int held_pulses = 0;
 
   always @(posedge clk) begin
     reset_age <= rst_n ? 0 : reset_age + 1;
@@ -346,6 +351,16 @@
     if (flush_done === 1'b1) begin
       flush_done_cycle = cycle;
     end
+
+    // a beat held off in RUN gives one backpressure pulse two cycles later
+    held_history <= {held_history[0], rst_n && run && pix_tvalid && !pix_tready};
+    high_age <= rst_n ? high_age + 1 : 0;
+    if (high_age >= 4 && backpressure !== held_history[1]) begin
+      fail($sformatf("backpressure %b, expected %b", backpressure, held_history[1]));
+    end
+    if (backpressure === 1'b1) begin
+      held_pulses++;
+    end
   end
 
   // rule table access through the port
@@ -609,6 +624,10 @@
       fail($sformatf("no mix of features: %0d of %0d lanes", features, 8 * lane_beats));
     end
     $display("lane beats %0d, features %0d, latency checked on %0d beats, FIFO maximum %0d of %0d", lane_beats, features, latency_checked, fifo_max, FIFO_DEPTH);
+    $display("backpressure pulses %0d", held_pulses);
+    if (held_pulses == 0) begin
+      fail("no beat was held off in RUN");
+    end
     if (errors != 0) begin
       $fatal(1, "FAIL: %0d errors", errors);
     end
diff -ruN a/tests/top_smoke/control_tb.sv b/tests/top_smoke/control_tb.sv
--- a/tests/top_smoke/control_tb.sv	2026-12-25 10:52:03.520499623 +0000
+++ b/tests/top_smoke/control_tb.sv	2026-12-25 19:01:34.575194508 +0000
@@ -203,6 +203,7 @@
   logic flush_done;
   logic fe_idle;
   logic line_error;
+  logic backpressure;
   logic comp_idle;
   logic xbar_idle;
   logic coll_idle;
@@ -217,7 +218,8 @@
   logic status_done;
   logic status_list_error;
   logic status_line_error;
-  logic [2:0] status_clear;
+  logic status_backpressure;
+  logic [3:0] status_clear;
   logic rule_req;
   logic rule_we;
   logic [7:0] rule_addr;
@@ -268,6 +270,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear),
     .swath_active(swath_active),
     .load_closing(load_closing),
@@ -299,6 +302,7 @@
     .flush_done(flush_done),
     .fe_idle(fe_idle),
     .line_error(line_error),
+    .backpressure(backpressure),
     .comp_idle(comp_idle),
     .xbar_idle(xbar_idle),
     .coll_idle(coll_idle),
@@ -313,6 +317,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear)
   );
 
@@ -803,11 +808,13 @@
     check("copy kept", line_beats == 12'd72 && swath_number == 16'h00A5);
     read_expect(12'h010, 32'h0000_0010, 2'b00, "STATUS in RUN");
 
-    // line error and a busy bank through DRAIN
+    // line error, backpressure and a busy bank through DRAIN
     @(negedge clk);
     line_error = 1;
+    backpressure = 1;
     @(negedge clk);
     line_error = 0;
+    backpressure = 0;
     bank_busy[2] = 1;
     wait_state(3'd3, 200);
     repeat (30) @(negedge clk);
@@ -821,14 +828,17 @@
     check("quiet count before SCAN", scan_at - busy_release == u_swath_control.DRAIN_QUIET + 1);
     wait_state(3'd0, 60);
     check("one scan_go", scan_go_count == 1);
-    read_expect(12'h010, 32'h0000_0009, 2'b00, "STATUS done and line error");
+    read_expect(12'h010, 32'h0000_000D, 2'b00, "STATUS done, backpressure and line error");
     repeat (2) @(negedge bus_clk);
     check("interrupt raised", csr_irq == 1);
     write_expect(12'h010, 32'h0000_0001, 2'b00, "STATUS clear done");
-    read_expect(12'h010, 32'h0000_0008, 2'b00, "STATUS line error left");
+    read_expect(12'h010, 32'h0000_000C, 2'b00, "STATUS backpressure and line error left");
     write_expect(12'h010, 32'h0000_0008, 2'b00, "STATUS clear line error");
     repeat (2) @(negedge bus_clk);
-    check("interrupt cleared", csr_irq == 0);
+    check("interrupt cleared with backpressure set", csr_irq == 0);
+    read_expect(12'h010, 32'h0000_0004, 2'b00, "STATUS backpressure left");
+    write_expect(12'h010, 32'h0000_0004, 2'b00, "STATUS clear backpressure");
+    read_expect(12'h010, 32'h0000_0000, 2'b00, "STATUS after clearing backpressure");
   endtask
 
   task automatic test_list_errors();
@@ -855,7 +865,12 @@
   task automatic test_clk_reset_alone();
     // clk reset alone in mid-swath
     $display("control_tb: clk reset alone");
-    repeat (5) @(negedge clk);
+    @(negedge clk);
+    backpressure = 1;
+    @(negedge clk);
+    backpressure = 0;
+    repeat (4) @(negedge clk);
+    check("backpressure set before clk reset", status_backpressure == 1);
     fork
       clk_reset(8);
       begin
@@ -985,13 +1000,17 @@
     run_cycles = 400;
     send_list(5, WORDS, WORDS - 1, 0);
     wait_state(3'd1, 100);
+    @(negedge clk);
+    backpressure = 1;
+    @(negedge clk);
+    backpressure = 0;
     bus_reset(4);
     repeat (4) @(negedge bus_clk);
     check("copy kept over bus reset", line_beats == 12'd80 && swath_number == 16'h0042);
     read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset by bus reset");
     read_expect(12'h004, 32'h0, 2'b00, "CTRL reset by bus reset");
     wait_state(3'd0, 2000);
-    read_expect(12'h010, 32'h0000_0001, 2'b00, "DONE kept over bus reset");
+    read_expect(12'h010, 32'h0000_0005, 2'b00, "DONE and backpressure kept over bus reset");
     check("bank writes", bank_writes == 3 * WORDS + (WORDS - 1) + 10 - 1 + 1);
   endtask
 
@@ -1009,6 +1028,7 @@
     load_tlast = 0;
     load_tdata = 0;
     line_error = 0;
+    backpressure = 0;
     load_taken_count = 0;
     w_taken_count = 0;
     load_taken_at = 0;
diff -ruN a/tests/top_smoke/top_tb.sv b/tests/top_smoke/top_tb.sv
--- a/tests/top_smoke/top_tb.sv	2026-12-25 10:51:41.537157169 +0000
+++ b/tests/top_smoke/top_tb.sv	2026-12-25 19:13:22.475394864 +0000
@@ -406,10 +406,13 @@
     end
     compare_records(swath_name);
     repeat (20) @(negedge bus_clk);
+
+    // The first beat is offered in LOAD and waits through the first cycles of RUN, so BACKPRESSURE is set too.
     axi_read(12'h010, value, response);
-    check($sformatf("%s: STATUS done in LOAD (%h)", swath_name, value), response == 2'b00 && value == 32'h1);
+    check($sformatf("%s: STATUS done and backpressure in LOAD (%h)", swath_name, value),
+          response == 2'b00 && value == 32'h5);
     check($sformatf("%s: interrupt", swath_name), csr_irq == 1);
-    write_ok(12'h010, 32'h1);
+    write_ok(12'h010, 32'h5);
     repeat (4) @(negedge bus_clk);
     check($sformatf("%s: interrupt cleared", swath_name), csr_irq == 0);
   endtask
