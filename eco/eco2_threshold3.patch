# ECO 2 of stepping B: stop threshold 3 with the arriving take, the sticky STATUS.BACKPRESSURE bit and revision 2
--- a/rtl/fde_pkg.sv
+++ b/rtl/fde_pkg.sv
@@ -35,7 +35,7 @@
 
   // flow control
   localparam int FE_BEATS = 11;
-  localparam int STOP_THRESHOLD = 4;
+  localparam int STOP_THRESHOLD = 3;
   localparam int QUEUE_DEPTH = 6;
   localparam int RESERVATIONS = 8;
 
--- a/rtl/fde_compactor.sv
+++ b/rtl/fde_compactor.sv
@@ -395,9 +395,12 @@
   assign candidate[0] = window_data[window_head_q];
   assign candidate[1] = window_data[window_head_q + 2'd1];
 
+  // Compare the count less the take that lowers it at this edge
+  // Only a take already registered in take_q counts, so the compared value stays at or above the queue's occupancy
+  // and the queue bound holds.
   always_comb begin
     for (int k = 0; k < BANKS; k++) begin
-      below[k] = (bank_count_q[k] < 3'(STOP_THRESHOLD));
+      below[k] = (bank_count_q[k] < 3'(STOP_THRESHOLD)) || (take_q[k] && (bank_count_q[k] == 3'(STOP_THRESHOLD)));
     end
   end
 
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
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
@@ -296,6 +299,7 @@
     .flush_done(flush_done),
     .fe_idle(fe_idle),
     .line_error(line_error),
+    .backpressure(backpressure),
     .comp_idle(comp_idle),
     .xbar_idle(xbar_idle),
     .coll_idle(coll_idle),
@@ -310,6 +314,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear)
   );
 
@@ -346,6 +351,7 @@
     .status_done(status_done),
     .status_list_error(status_list_error),
     .status_line_error(status_line_error),
+    .status_backpressure(status_backpressure),
     .status_clear(status_clear),
     .swath_active(swath_active),
     .load_closing(load_closing),
--- a/rtl/fde_csr.sv
+++ b/rtl/fde_csr.sv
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
--- a/rtl/fde_csr_handshake.sv
+++ b/rtl/fde_csr_handshake.sv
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
--- a/rtl/fde_csr_registers.sv
+++ b/rtl/fde_csr_registers.sv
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
@@ -273,7 +274,8 @@
     read_response = OKAY;
     case (read_index)
       ID: begin
-        read_value = {16'h0FDE, 8'd1, 8'(BANKS)};
+        // revision 2, stepping B
+        read_value = {16'h0FDE, 8'd2, 8'(BANKS)};
       end
       CTRL: begin
         read_value[0] = enable;
@@ -286,7 +288,7 @@
       end
       STATUS: begin
         if (core_ready) begin
-          read_value[6:0] = {state, status_line_error, 1'b0, status_list_error, status_done};
+          read_value[6:0] = {state, status_line_error, status_backpressure, status_list_error, status_done};
         end else begin
           read_response = SLVERR;
         end
--- a/rtl/fde_front_end.sv
+++ b/rtl/fde_front_end.sv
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
--- a/rtl/fde_pixel_input.sv
+++ b/rtl/fde_pixel_input.sv
@@ -20,6 +20,7 @@
   output logic              swath_end,
   output logic              flush_done,
   output logic              line_error,
+  output logic              backpressure,
   output logic              busy_next,
 
   // beat events
@@ -60,6 +61,9 @@
   logic [7:0] skid_data_q;
   logic skid_last_q;
 
+  logic opened_q;
+  logic held_q;
+
   logic pin_event;
   logic skid_store;
   logic skid_event;
@@ -270,16 +274,41 @@
     end
   end
 
+  // Port cycles in which the compactor FIFO holds pix_tready low
+  // The port is open from its first cycle with pix_tready high in RUN until
+  // ended_q closes it after the swath's last beat, and in that span only
+  // fe_room can hold pix_tready low. The cycles before it opens and after it
+  // closes do not count.
+  always_ff @(posedge clk) begin
+    if (reset_q || run_start) begin
+      opened_q <= 1'b0;
+    end else if (ready_q) begin
+      opened_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      held_q <= 1'b0;
+    end else begin
+      held_q <= opened_q && !ended_q && !ready_q;
+    end
+  end
+
   // status pulses
+  // held_q and valid_q both describe the port cycle before, so a beat offered
+  // and held off gives one backpressure pulse two cycles after it.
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
+      backpressure <= valid_q && held_q;
     end
   end
 
--- a/rtl/fde_swath_control.sv
+++ b/rtl/fde_swath_control.sv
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
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -121,15 +121,16 @@
 ======  ===========  ====  =========================================  =======
 Offset  Name         Acc   Fields                                     Reset
 ======  ===========  ====  =========================================  =======
-0x000   ID           RO    [31:16] 0x0FDE, [15:8] 1, [7:0] BANKS      
+0x000   ID           RO    [31:16] 0x0FDE, [15:8] revision 2 (1
+                           in stepping A), [7:0] BANKS
 0x004   CTRL         RW    [0] ENABLE: accept a list in LOAD          0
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
@@ -140,11 +141,22 @@
 ======  ===========  ====  =========================================  =======
 
 ``csr_irq`` is high while any STATUS bit that IRQ_ENABLE selects is set.
-STATUS bits 0, 1 and 3 are sticky ``clk`` flops: a bus reset leaves them,
+STATUS bits 0 to 3 are sticky ``clk`` flops: a bus reset leaves them,
 and writing 1 clears them. A clear has taken effect before any later access
 is taken, and an event in the same cycle as its clear leaves the bit set.
 The state field shows DONE for one cycle only.
 
+BACKPRESSURE is set by every cycle in which a beat is offered while the
+compactor FIFO holds ``pix_tready`` low. Those cycles lie between the first
+cycle of a swath with ``pix_tready`` high and the cycle after the swath's
+last beat, in which a skid beat can still be taken. ``pix_tready`` is also
+low in LOAD, in the first cycles of RUN and from the second cycle after the
+last beat on, and a beat offered there leaves the bit as it is. A source
+that offers its beats early therefore sets the bit only when the records or
+the match banks fall behind for long enough to fill the FIFO. IRQ_ENABLE
+has no bit for it, so it never raises ``csr_irq``. Stepping A has no such
+flop, and its bit 2 reads 0.
+
 Addresses are decoded in full, so an offset that is not listed, including
 one with bits 1:0 not zero, reads 0 and completes with OKAY. LINE_BEATS
 checks all 32 bits of the written value. RULE_CMD with both bits set
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -75,7 +75,8 @@
 ``clk`` domain compares each toggle with its registered copy, so it acts
 exactly once on a request that it sees for two ``clk`` cycles. Answers go
 back the same way. Status that the ``clk`` domain owns (done, list error,
-line error) is read by the CSR block directly from ``clk`` flops.
+backpressure, line error) is read by the CSR block directly from ``clk``
+flops.
 
 Resets
 ^^^^^^
@@ -317,13 +318,17 @@
 
 For each bank the compactor keeps a count of the lookups that it has sent
 and that the bank has not yet taken from its queue. The next feature is
-sent only when every bank that it needs has a count below the threshold
-(4 in stepping A), a tag is free, and the bank inputs have a slot for each
-of its lookups (two slots a bank a cycle). A feature that waits holds back
-every later feature. Because the count includes lookups in flight and
-takes that have not yet returned, it is never below the queue's
-occupancy, so a queue holds at most the threshold less one plus the two
-lookups of one cycle: 5 entries, in a queue of 6.
+sent only when every bank that it needs has a count below the threshold of
+3, a tag is free, and the bank inputs have a slot for each of its lookups
+(two slots a bank a cycle). The compare takes the count less the take that
+lowers it at the end of the same cycle, which the compactor already holds
+in its take register. Stepping A compares the count alone with a threshold
+of 4. A feature that waits holds back every later feature. Because the
+count includes lookups in flight and takes that have not yet returned, and
+only a registered take is counted ahead, the compared value is never below
+the queue's occupancy in the next cycle. A queue therefore holds at most the
+threshold less one plus the two lookups of one cycle: 4 entries (5 in
+stepping A), in a queue of 6.
 
 The crossbar has a fixed delay: a lookup sent in cycle t is in the bank's
 input register in cycle t + 3 (root, column tap, bank input). Each bank
@@ -331,10 +336,22 @@
 queue for stage A. The pulse reaches the compactor's count two cycles
 later.
 
-A lookup stays in its bank's count for at least 6 cycles (the take leaves
-the bank one cycle after the lookup enters stage A and lowers the count two
-cycles later), so one bank receives at most 4 lookups in 6 cycles, and 3
-after ECO 2. Features that all fall in one cell are limited to that rate.
+A lookup whose send is decided in cycle d is in the send register in
+cycle d + 1 and in the bank's input register in cycle d + 4, so it leaves
+for stage A in cycle d + 4 at the earliest, and its take reaches the
+compare in cycle d + 6. A bank takes at most one lookup a cycle. At the
+last send of any w consecutive cycles the compared value is below 3, and
+it still counts every lookup sent earlier in those cycles unless that
+lookup's take has reached the compare, which happens at the earliest in
+the seventh of the w cycles and for one lookup a cycle. One bank thus
+receives at most min(2w, 4 + max(0, w - 6)) lookups in any w consecutive
+cycles: 4 in 6 cycles, and one more for each further cycle. Single lookups
+in cycles d and d + 1 and a pair in d + 2 reach the 4 in 3 cycles. In
+stepping A, whose compare sees each take one cycle later, the bound is
+min(2w, 5 + max(0, w - 7)). Features that all fall in one cell are limited
+to that rate, one lookup a cycle over long runs. The line with two features
+in every beat sends pairs to one bank in cycles d, d + 1, d + 8 and d + 9,
+which the bound allows.
 
 ``fe_room`` is high in a cycle when the compactor FIFO, less one entry for
 its input register, has at least FE_BEATS (11) free entries. The front end
@@ -544,11 +561,17 @@
 pending lanes without it.
 
 ECO 2 lowers the compactor's stop threshold from 4 to 3, so a queue then
-holds at most 4 entries. The threshold is one constant compared with each
-bank's count, so the counts and the take pulses stay as they are. ECO 2
-also adds a sticky backpressure bit at STATUS bit 2, which reads 0 in
-stepping A. The bit is set in the ``clk`` domain at the pixel input in
-every cycle of RUN in which ``pix_tvalid`` is high and ``pix_tready`` is
-low. It is held in a ``clk`` flop like the other sticky bits, so a bus
-reset leaves it and a write of 1 clears it. IRQ_ENABLE bit 2 stays
-reserved, so the bit raises no interrupt.
+holds at most 4 entries, and it compares each bank's count less the take
+that arrives in the same cycle. The counts, the take pulses and the take
+register stay as they are, and each bank's compare gains one term, so the
+line with two features in every beat keeps the full line rate at the lower
+threshold. ECO 2 also adds a sticky backpressure bit at STATUS bit 2, which
+reads 0 in stepping A. Two flops at the pixel input mark the port cycles
+from the first cycle of a swath with ``pix_tready`` high to the cycle after
+the swath's last beat, in which only the compactor FIFO can hold
+``pix_tready`` low. The bit is set by every such cycle in which a beat is
+offered and ``pix_tready`` is low. It is held in a ``clk`` flop of the
+swath control like the other sticky bits, so a bus reset leaves it and a
+write of 1 clears it. IRQ_ENABLE bit 2 stays reserved, so the bit raises
+no interrupt. The revision field of the ID register reads 2, against 1 in
+stepping A, which changes a few tie cells.
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -20,6 +20,37 @@
   logic [15:0] scan_in = '0;
 endinterface
 
+// Deepest queue of any match bank since the bench last set it to 0
+package fde_tb_queue_pkg;
+  int peak = 0;
+endpackage
+
+// Queue occupancy of one match bank against the specification's bound and the depth
+module fde_tb_queue_watch
+  import fde_pkg::*;
+(
+  input logic       clk,
+  input logic       reset_q,
+  input logic       reset_seen_q,
+  input logic [2:0] count
+);
+  always @(posedge clk) begin
+    if (reset_seen_q && !reset_q) begin
+      if (int'(count) > fde_tb_queue_pkg::peak) fde_tb_queue_pkg::peak = int'(count);
+      if (int'(count) > QUEUE_DEPTH) $error("%m: %0d lookups in a queue of %0d", count, QUEUE_DEPTH);
+      else if (int'(count) > STOP_THRESHOLD + 1)
+        $error("%m: %0d lookups, past the specification's bound of %0d", count, STOP_THRESHOLD + 1);
+    end
+  end
+endmodule
+
+bind fde_bank fde_tb_queue_watch u_queue_watch (
+  .clk(clk),
+  .reset_q(reset_q),
+  .reset_seen_q(reset_seen_q),
+  .count(queue_count_q)
+);
+
 module fde_tb;
   import fde_model_pkg::*;
   import fde_cases_pkg::*;
@@ -47,6 +78,7 @@
   localparam int STATE_SCAN = 4;
 
   localparam int CSR_TIMEOUT = 3000;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam int TAGS = 32;
   localparam real CORE_GHZ = 1.40;
 
@@ -300,6 +332,29 @@
   logic [63:0] prev_dfct_data = '0;
   logic prev_dfct_last = 1'b0;
 
+  // STATUS.BACKPRESSURE expected from the pixel port
+  // The port is open from the first cycle of a swath with pix_tready high to the cycle after its pix_tuser beat, and
+  // a beat offered there while pix_tready is low sets the bit. A clear takes effect within a few cycles of its write
+  // response, so a beat held off close to a clear may or may not leave the bit set.
+  bit port_open = 0;
+  longint user_cycle = -100;
+  longint clear_cycle = -100;
+  longint held_cycle = -100;
+  longint held_first_cycle = -1;
+  longint held_count = 0;
+  bit held_set = 0;
+  bit held_any = 0;
+  longint core_low_cycles = 0;
+  int backpressure_set_checks = 0;
+  int backpressure_clear_checks = 0;
+
+  // Cycles in which the stop rule holds back the compactor's next feature
+  longint stop_held_cycles = 0;
+
+  always @(posedge clk) begin
+    if (dut.u_compactor.window_count_q != 0 && dut.u_compactor.clear_first === 1'b0) stop_held_cycles++;
+  end
+
   fde_expect expect_queue[$];
   int swaths_queued = 0;
   int swaths_done = 0;
@@ -420,6 +475,27 @@
     end
     if (pix_tvalid === 1'b1 && pix_tready !== 1'b1 && !pix_random) pix_stall_cycles++;
 
+    // beats held off by the compactor FIFO, for STATUS.BACKPRESSURE
+    if (rst_n !== 1'b1) begin
+      core_low_cycles++;
+      port_open = 0;
+      held_set = 0;
+      held_any = 0;
+    end else begin
+      if (cycle_count == user_cycle + 2) port_open = 0;
+      if (port_open && pix_tvalid === 1'b1 && pix_tready !== 1'b1) begin
+        held_count++;
+        held_cycle = cycle_count;
+        held_any = 1;
+        if (cycle_count > clear_cycle + 4 && !held_set) begin
+          held_set = 1;
+          held_first_cycle = cycle_count;
+        end
+      end
+      if (pix_tready === 1'b1 && cycle_count != user_cycle + 1) port_open = 1;
+      if (pix_fired && pix_tuser === 1'b1) user_cycle = cycle_count;
+    end
+
     // list words
     load_fired = (load_tvalid === 1'b1 && load_tready === 1'b1);
     if (load_fired && !load_random) begin
@@ -574,6 +650,8 @@
       bit aw_done;
       bit w_done;
       int edges;
+      longint start_cycle;
+      start_cycle = cycle_count;
       aw_wait = csr_skew ? csr_rng.below(3) : 0;
       w_wait = csr_skew ? csr_rng.below(3) : 0;
       b_wait = csr_skew ? csr_rng.below(3) : 0;
@@ -602,11 +680,13 @@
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
@@ -634,6 +714,10 @@
       int r_wait;
       bit ar_done;
       int edges;
+      bit held_before;
+      longint resets_before;
+      held_before = held_set && held_first_cycle <= cycle_count - 2;
+      resets_before = core_low_cycles;
       ar_wait = csr_skew ? csr_rng.below(3) : 0;
       r_wait = csr_skew ? csr_rng.below(3) : 0;
       ar_done = 0;
@@ -661,6 +745,7 @@
           if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
             data = csr_rdata;
             resp = int'(csr_rresp);
+            if (addr == ADDR_STATUS && resp == OKAY) check_backpressure(data, held_before, resets_before);
             @(negedge clk);
             pins.csr_rready = 1'b0;
             aligned_time = $realtime;
@@ -680,6 +765,29 @@
       end
     endtask
 
+    // A write of 1 to STATUS bit 2 clears what was held off before it. A beat held off shortly before the write or
+    // during it may set the bit again, and an aborted write may or may not have cleared it.
+    function void backpressure_cleared(longint start_cycle, bit taken);
+      held_set = 0;
+      if (taken) begin
+        held_any = (held_cycle >= start_cycle - 4);
+        clear_cycle = cycle_count;
+      end
+    endfunction
+
+    // STATUS bit 2 against the beats held off at the pixel port, unless rst_n fell during the read
+    function void check_backpressure(logic [31:0] data, bit held_before, longint resets_before);
+      if (core_low_cycles != resets_before) return;
+      if (held_before) begin
+        backpressure_set_checks++;
+        if (data[2] !== 1'b1) fail($sformatf("STATUS %08h: BACKPRESSURE clear after a beat was held off", data));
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
@@ -1005,7 +1113,7 @@
       pins.bus_rst_n = 1'b1;
       repeat (6) @(negedge clk);
       reg_read(ADDR_ID, id);
-      if (id[31:16] !== 16'h0FDE || id[15:8] !== 8'h01 || !(id[7:0] inside {8'd4, 8'd8, 8'd16})) begin
+      if (id[31:16] !== 16'h0FDE || id[15:8] !== REVISION || !(id[7:0] inside {8'd4, 8'd8, 8'd16})) begin
         fail($sformatf("ID reads %08h", id));
         end_run();
       end
@@ -1042,17 +1150,27 @@
       int worst_line;
       rate = swath_rate(index, lines);
       worst = worst_line_rate(index, lines, worst_line);
-      note($sformatf("%s: %0.1f klps over the swath, worst line %0d at %0.1f klps", name, rate, worst_line, worst));
+      note($sformatf("%s: %0.1f klps over the swath, worst line %0d at %0.1f klps, deepest bank queue %0d", name, rate,
+                     worst_line, worst, fde_tb_queue_pkg::peak));
       if (worst < 680.0) fail($sformatf("%s: line %0d runs at %0.1f klps, below 680", name, worst_line, worst));
+
+      // The specification's bound on lookups allows each of these lines, so the stop rule must never hold a feature
+      // back. A hold late in the swath would not show in the rate, since the last lines' features leave in FLUSH.
+      note($sformatf("%s: the stop rule held the compactor back in %0d cycles", name, stop_held_cycles));
+      if (stop_held_cycles != 0) fail($sformatf("%s: the stop rule held the compactor back in %0d cycles", name,
+                                                stop_held_cycles));
+      stop_held_cycles = 0;
     endtask
 
     // Full lines with two features every beat, two lookups every beat, and solid copper
     task test_rate();
       fde_case c;
+      int worst_line;
       start_run();
       c = dense_line_case(banks, 2048);
       run_case(c, 2001);
       require_rate(0, c.lines, c.name);
+      $display("FIGURE dense_line_klps %0.1f", worst_line_rate(0, c.lines, worst_line));
       c = border_line_case(banks, 2048);
       run_case(c, 2002);
       require_rate(1, c.lines, c.name);
@@ -1146,12 +1264,22 @@
     task test_backpressure();
       fde_case c;
       int index;
+      int stalled_peak;
       longint beats_mid;
       longint beats_end;
       longint start;
       bit found;
       start_run();
 
+      // a source that offers every beat at once, no record stall: the FIFO never holds a beat off
+      c = board_case("no record stall", banks, 64, 24, rng, 10, 20);
+      run_case(c, 5000);
+      note($sformatf("no record stall: %0d beats held off, %0d cycles with a beat offered and pix_tready low",
+                     held_count, pix_stall_cycles));
+      if (held_count != 0) fail("the compactor FIFO held beats off without a record stall");
+      if (pix_stall_cycles == 0) fail("the source never offered a beat while pix_tready was low");
+      reg_check(ADDR_STATUS, 32'h4, 32'h0, "BACKPRESSURE after a swath without a record stall");
+
       dfct_mode = 1;
       dfct_ready_percent = 30;
       pix_gap_percent = 10;
@@ -1182,6 +1310,21 @@
       dfct_mode = 0;
       finish_case(index, c);
 
+      // sticky BACKPRESSURE: set by the stall, no interrupt, kept by bus_rst_n, cleared by a write of 1
+      if (!held_set) fail("no beat was held off during the long stall");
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
@@ -1195,6 +1338,26 @@
       dfct_mode = 0;
       finish_case(index, c);
 
+      // a bank stalled behind a reservation, then one or two features and pairs into it, up to the queue bound
+      stalled_peak = 0;
+      for (int singles = 1; singles <= 2; singles++) begin
+        c = stalled_bank_case(banks, singles);
+        index = swaths_queued;
+        dfct_mode = 2;
+        run_case(c, 5006, 0);
+        wait_started(index);
+        fde_tb_queue_pkg::peak = 0;
+        repeat (3000) @(posedge clk);
+        note($sformatf("%s: deepest bank queue %0d while records waited, bound %0d, depth %0d", c.name,
+                       fde_tb_queue_pkg::peak, fde_pkg::STOP_THRESHOLD + 1, fde_pkg::QUEUE_DEPTH));
+        if (fde_tb_queue_pkg::peak > stalled_peak) stalled_peak = fde_tb_queue_pkg::peak;
+        dfct_mode = 0;
+        finish_case(index, c);
+      end
+      if (stalled_peak != fde_pkg::STOP_THRESHOLD + 1)
+        fail($sformatf("the stalled bank's queue reached %0d, not the bound of %0d", stalled_peak,
+                       fde_pkg::STOP_THRESHOLD + 1));
+
       // record output held across the end of a swath with a dense last line
       c = dense_end_case(banks, 256, 12, rng);
       index = swaths_queued;
@@ -1211,6 +1374,9 @@
       dfct_ready_percent = 40;
       finish_case(index, c);
       dfct_mode = 0;
+      note($sformatf("BACKPRESSURE checked %0d times as set and %0d times as clear", backpressure_set_checks,
+                     backpressure_clear_checks));
+      if (backpressure_set_checks == 0 || backpressure_clear_checks == 0) fail("BACKPRESSURE not checked both ways");
     endtask
 
     task read_state_note(string what);
@@ -1260,7 +1426,7 @@
       reg_check(ADDR_RULE_DATA1, 32'hFFFF_FFFF, 32'h5A5A_5A5A, "RULE_DATA1");
       shadow_valid = 0;
       reg_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
-      reg_check(ADDR_ID, 32'hFFFF_FFFF, {16'h0FDE, 8'h01, 8'(banks)}, "ID");
+      reg_check(ADDR_ID, 32'hFFFF_FFFF, {16'h0FDE, REVISION, 8'(banks)}, "ID");
 
       // unlisted addresses read 0 with OKAY, writes change nothing
       foreach (unlisted[i]) begin
--- a/tests/bank/tb_bank.sv
+++ b/tests/bank/tb_bank.sv
@@ -355,8 +355,9 @@
       end
 
       // Drive lookups under the stop rule of the compactor
+      // Seen from the bank's port, the compactor's compare counts the takes seen here up to four cycles before.
       lk_valid = '0;
-      takes_seen = take_history[3];
+      takes_seen = take_history[4];
       allowed = (sent_total - takes_seen) < threshold;
       if (allowed && !hold_sends && send_queue.size() != 0) begin
         count = (send_queue.size() > 1 && cycle_below(100) < pair_percent) ? 2 : 1;
@@ -714,14 +715,22 @@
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
       queue_lookup(make_lookup(60 + (i % 3), 51, 500, 3, 3, 5, next_tag(), 0, 0), 0, 0);
     end
     wait_idle("stalled bank");
-    expect_true(cover_queue_max == STOP_THRESHOLD + 1 || threshold != STOP_THRESHOLD,
-                $sformatf("queue reached %0d entries behind a stall", cover_queue_max));
+    $display("coverage: stalled queue %0d at threshold %0d", cover_queue_max, threshold);
+    expect_true(cover_queue_max == threshold + 1,
+                $sformatf("queue reached %0d entries behind a stall, the stop rule allows %0d", cover_queue_max,
+                          threshold + 1));
     resolution_delay_min = 1;
     resolution_delay_max = 12;
     pair_percent = 50;
--- a/tests/bank/run.sh
+++ b/tests/bank/run.sh
@@ -46,6 +46,7 @@
   run "seed$seed" "+seed=$seed" "+lookups=$lookups"
 done
 run "threshold3" "+seed=11" "+threshold=3"
+run "threshold4" "+seed=12" "+threshold=4"
 
 # Raise the stop threshold past the queue depth: the overflow assertion must fire
 echo "run: threshold 8, expected to fail"
--- a/tests/front_end/front_end_tb.sv
+++ b/tests/front_end/front_end_tb.sv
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
@@ -317,6 +319,7 @@
   int line_error_count = 0;
   int swath_end_cycle = -1;
   int flush_done_cycle = -1;
+  int high_age = 0;
 
   always @(posedge clk) begin
     reset_age <= rst_n ? 0 : reset_age + 1;
@@ -346,6 +349,48 @@
     if (flush_done === 1'b1) begin
       flush_done_cycle = cycle;
     end
+    high_age <= rst_n ? high_age + 1 : 0;
+  end
+
+  // Backpressure: the port is open from the first cycle of a swath with pix_tready high to the cycle after the
+  // swath's last beat, only the FIFO's room may hold pix_tready low there, and a beat offered then gives one pulse
+  // two cycles later. swath_end, checked above against the last beat, marks the second cycle after it.
+  bit port_open = 0;
+  logic room_before = 1'b1;
+  logic [1:0] held_history = '0;
+  int held_pulses = 0;
+  int closed_offers = 0;
+
+  always @(posedge clk) begin
+    bit held;
+    held = 0;
+    if (!rst_n) begin
+      port_open = 0;
+    end else begin
+      if (swath_end === 1'b1) begin
+        port_open = 0;
+      end
+      if (port_open && !pix_tready) begin
+        if (room_before) begin
+          fail("pix_tready low in an open port with room in the compactor FIFO");
+        end
+        held = pix_tvalid;
+      end
+      if (!port_open && pix_tvalid && !pix_tready) begin
+        closed_offers++;
+      end
+      if (pix_tready) begin
+        port_open = 1;
+      end
+    end
+    room_before = fe_room;
+    held_history <= {held_history[0], held};
+    if (high_age >= 4 && backpressure !== held_history[1]) begin
+      fail($sformatf("backpressure %b, expected %b", backpressure, held_history[1]));
+    end
+    if (backpressure === 1'b1) begin
+      held_pulses++;
+    end
   end
 
   // rule table access through the port
@@ -609,6 +654,10 @@
       fail($sformatf("no mix of features: %0d of %0d lanes", features, 8 * lane_beats));
     end
     $display("lane beats %0d, features %0d, latency checked on %0d beats, FIFO maximum %0d of %0d", lane_beats, features, latency_checked, fifo_max, FIFO_DEPTH);
+    $display("backpressure pulses %0d, beats offered at a closed port %0d", held_pulses, closed_offers);
+    if (held_pulses == 0 || closed_offers == 0) begin
+      fail("no beat was held off in an open port, or none was offered at a closed one");
+    end
     if (errors != 0) begin
       $fatal(1, "FAIL: %0d errors", errors);
     end
--- a/tests/top_smoke/control_tb.sv
+++ b/tests/top_smoke/control_tb.sv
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
 
@@ -721,7 +726,7 @@
     logic [1:0] response;
     // register map
     $display("control_tb: register map");
-    read_expect(12'h000, 32'h0FDE_0104, 2'b00, "ID");
+    read_expect(12'h000, 32'h0FDE_0204, 2'b00, "ID");
     read_expect(12'h004, 32'h0, 2'b00, "CTRL reset");
     read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset");
     read_expect(12'h010, 32'h0, 2'b00, "STATUS reset");
@@ -742,7 +747,7 @@
     write_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS 2048");
     write_expect(12'h008, 32'd72, 2'b00, "LINE_BEATS 72");
     write_expect(12'h000, 32'h1234_5678, 2'b00, "ID write ignored");
-    read_expect(12'h000, 32'h0FDE_0104, 2'b00, "ID after write");
+    read_expect(12'h000, 32'h0FDE_0204, 2'b00, "ID after write");
     write_expect(12'h040, 32'h1234_5678, 2'b00, "unlisted write");
 
     // address and data in either order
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
--- a/tests/top_smoke/top_tb.sv
+++ b/tests/top_smoke/top_tb.sv
@@ -450,7 +450,7 @@
     outputs_settled = 1;
 
     axi_read(12'h000, value, response);
-    check($sformatf("ID %h", value), value == {16'h0FDE, 8'd1, 8'(BANKS)} && response == 2'b00);
+    check($sformatf("ID %h", value), value == {16'h0FDE, 8'd2, 8'(BANKS)} && response == 2'b00);
 
     // configuration and rules
     $display("top_tb: rule tables");
--- a/tests/back_end/back_end_tb.sv
+++ b/tests/back_end/back_end_tb.sv
@@ -463,9 +463,14 @@
 
   // Record port and bank stalls
   int ready_hold = 0;
+  int records_off = 0;
+  int records_off_cycles = 0;
 
   always @(posedge clk) begin
-    if (ready_hold > 0) begin
+    if (records_off > 0) begin
+      records_off <= records_off - 1;
+      dfct_tready <= 1'b0;
+    end else if (ready_hold > 0) begin
       ready_hold <= ready_hold - 1;
       dfct_tready <= 1'b0;
     end else if ($urandom_range(999) < ready_hold_percent) begin
@@ -512,6 +517,18 @@
   int same_bank_sends = 0;
   int lookups_total = 0;
 
+  // Lookups sent to each bank in the last WINDOW_MOST send decisions, newest first
+  localparam int WINDOW_MOST = 16;
+  int recent [BANKS][WINDOW_MOST];
+  int window_checks = 0;
+
+  // The specification's most lookups one bank receives in w consecutive cycles
+  function automatic int window_bound(input int w);
+    int bound;
+    bound = STOP_THRESHOLD + 1 + ((w > 6) ? w - 6 : 0);
+    return (bound < 2 * w) ? bound : 2 * w;
+  endfunction
+
   always @(posedge clk) begin
     if (rst_n) begin
       int added [BANKS];
@@ -543,8 +560,9 @@
               int k;
               k = bank_number(reach.cx[i], reach.cy[i], BANK_BITS);
               check(int'(send_bank[f][i]) == k, "lookup bank");
-              check(sent_lookups[k] - taken_lookups[k] < STOP_THRESHOLD,
-                    $sformatf("feature sent while bank %0d had %0d lookups not taken", k, sent_lookups[k] - taken_lookups[k]));
+              check(sent_lookups[k] - taken_lookups[k] - int'(take_seen[1][k]) < STOP_THRESHOLD,
+                    $sformatf("feature sent while bank %0d had %0d lookups not taken and a take %0d arriving", k,
+                              sent_lookups[k] - taken_lookups[k], take_seen[1][k]));
               added[k] = added[k] + 1;
               lookups_total = lookups_total + 1;
               expected_arrivals[k].push_back('{cycle: cycle + 3,
@@ -555,9 +573,23 @@
         end
       end
       for (int k = 0; k < BANKS; k++) begin
+        int window_sum;
         sent_lookups[k] = sent_lookups[k] + added[k];
         taken_lookups[k] = taken_lookups[k] + int'(take_seen[1][k]);
         check(added[k] <= 2, "more than two lookups to one bank in a cycle");
+        for (int i = WINDOW_MOST - 1; i > 0; i--) begin
+          recent[k][i] = recent[k][i - 1];
+        end
+        recent[k][0] = added[k];
+        window_sum = 0;
+        for (int w = 1; w <= WINDOW_MOST; w++) begin
+          window_sum = window_sum + recent[k][w - 1];
+          if (window_sum > window_bound(w)) begin
+            fail($sformatf("bank %0d received %0d lookups in %0d cycles, the bound is %0d", k, window_sum, w,
+                           window_bound(w)));
+          end
+        end
+        window_checks = window_checks + 1;
       end
       take_seen[1] = take_seen[0];
       take_seen[0] = bank_take;
@@ -755,6 +787,7 @@
     beat_index = 0;
     start = cycle;
     swath_active <= 1'b1;
+    records_off <= records_off_cycles;
     stream_on = 1;
     timeout = 0;
     while (beat_index < beats.size() && timeout < 2000000) begin
@@ -915,6 +948,33 @@
     end
   endfunction
 
+  // A bank stalled behind a reservation while the records wait, then single features and pairs into it
+  // Unmatched features first fill the record FIFO, so the join keeps the tagged feature's reservation. The feature
+  // after it waits in stage D on the reserved entry, and the later lookups fill the stages and the queue. Whether
+  // the queue ends at the bound or one below it depends on the timing of the pairs, which the number of singles
+  // shifts.
+  function automatic void stalled_bank_list(input int singles, output int bank);
+    int y;
+    clear_list();
+    y = 16 * 3 + 5;
+    bank = bank_number(80, 3, BANK_BITS);
+    for (int n = 0; n < 12; n++) begin
+      detect(160 + 16 * n + 5, y, 1);
+    end
+    void'(place(16 * 80, y, 2));
+    detect(16 * 80 - 1, y, 2);
+    detect(16 * 80 + 2, y, 2);
+    for (int n = 0; n < singles; n++) begin
+      detect(16 * 80 + 10 + 8 * n, y, 2);
+    end
+    for (int cx = 84; cx <= 96; cx += 4) begin
+      for (int i = 0; i < 4; i++) begin
+        void'(place(16 * cx + 3 + 3 * i, y, 2));
+        detect(16 * cx + 3 + 3 * i, y, 2);
+      end
+    end
+  endfunction
+
   // Features on the outer cells of the board
   function automatic void edge_list(input int count);
     clear_list();
@@ -962,6 +1022,11 @@
     end
     take_seen[0] = '0;
     take_seen[1] = '0;
+    for (int k = 0; k < BANKS; k++) begin
+      for (int i = 0; i < WINDOW_MOST; i++) begin
+        recent[k][i] = 0;
+      end
+    end
     wait_cycles(10);
     rst_n = 1'b1;
     wait_cycles(10);
@@ -971,6 +1036,22 @@
                        bank_rec_ready, bank_scan_start, scan_finished, coll_idle, dfct_tvalid}),
           "control output unknown after reset");
 
+    // first, so that the deepest queue of their bank is their own
+    for (int singles = 0; singles <= 3; singles++) begin
+      int bank;
+      stalled_bank_list(singles, bank);
+      records_off_cycles = 3000;
+      run_swath($sformatf("stalled bank, %0d single features", singles), singles, 0);
+      records_off_cycles = 0;
+      $display("stalled bank %0d after %0d single features: deepest queue so far %0d, bound %0d, depth %0d", bank,
+               singles, queue_most[bank], STOP_THRESHOLD + 1, QUEUE_DEPTH);
+      if (singles == 3) begin
+        check(queue_most[bank] == STOP_THRESHOLD + 1,
+              $sformatf("stalled bank %0d: queue reached %0d, the bound is %0d", bank, queue_most[bank],
+                        STOP_THRESHOLD + 1));
+      end
+    end
+
     random_list(120 * BANKS);
     ready_percent = 90;
     stall_percent = 2;
@@ -1004,6 +1085,8 @@
     stall_percent = 0;
     run_swath("dense clusters, no stalls", 5, 0);
 
+    $display("back-end testbench: lookup windows checked %0d times", window_checks);
+
     for (int k = 0; k < BANKS; k++) begin
       errors = errors + model_errors[k];
     end
--- a/tb/fde_cases.sv
+++ b/tb/fde_cases.sv
@@ -790,6 +790,26 @@
     return c;
   endfunction
 
+  // A bank stalled behind a reservation while the records wait, then one or two single features and pairs into it
+  // Twelve unmatched spots fill the record FIFO, so the join keeps the reservation of the tagged spot at 191. The spot
+  // at 194 waits in stage D on that entry, and the single spots from 202 on and the pairs of cells 16 to 28 fill the
+  // stalled bank's stages and queue. Whether the queue ends at the bound or one below it depends on the timing of
+  // the pairs, which the number of singles shifts.
+  function automatic fde_case stalled_bank_case(int banks, int singles);
+    fde_rules rules = standard_rules();
+    fde_case c = new($sformatf("stalled bank, %0d single features", singles), banks, 64, 16, rules);
+    for (int k = 0; k < 12; k++) c.image.put(8 * k + 2, 5);
+    c.image.put(191, 5);
+    c.add_cad(192, 5, CLASS_SPOT);
+    c.image.put(194, 5);
+    for (int n = 0; n < singles; n++) c.image.put(202 + 8 * n, 5);
+    for (int cx = 16; cx <= 28; cx += 4)
+      for (int i = 0; i < 4; i++) expected_spot(c, 16 * cx + 3 + 3 * i, 5);
+    c.want_unmatched = 13 + singles;
+    c.want_missing = 0;
+    return c;
+  endfunction
+
   // Many unmatched spots on every fourth line, matched spots between them
   function automatic fde_case flood_case(int banks, int lines);
     fde_rules rules = standard_rules();
--- a/tb/fde_model_check.sv
+++ b/tb/fde_model_check.sv
@@ -225,6 +225,10 @@
       $display("%0d banks: %s", b, c.summary());
       c = stall_case(b);
       c.finish(1);
+      for (int n = 1; n <= 2; n++) begin
+        c = stalled_bank_case(b, n);
+        c.finish(1);
+      end
       c = flood_case(b, 24);
       c.finish(1);
       c = dense_line_case(b, 2048);
