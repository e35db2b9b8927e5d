# ECO 3 of stepping B1: IRQ_ENABLE bit 2 enables an interrupt on STATUS.BACKPRESSURE, and revision 3
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -129,8 +129,9 @@ fields read 0, and writes to them are ignored.
 ======  ===========  ====  =========================================  =======
 Offset  Name         Acc   Fields                                     Reset
 ======  ===========  ====  =========================================  =======
-0x000   ID           RO    [31:16] 0x0FDE, [15:8] revision 2 (1
-                           in stepping A), [7:0] BANKS
+0x000   ID           RO    [31:16] 0x0FDE, [15:8] revision 3 (2
+                           in stepping B, 1 in stepping A), [7:0]
+                           BANKS
 0x004   CTRL         RW    [0] ENABLE: accept a list in LOAD          0
 0x008   LINE_BEATS   RW    [11:0] beats a line, 64 to 2048, a         2048
                            multiple of 8; other values: SLVERR
@@ -139,7 +140,8 @@ Offset  Name         Acc   Fields                                     Reset
                            BACKPRESSURE, [3] LINE_ERROR, [6:4] state
                            (RO: 0 LOAD, 1 RUN, 2 FLUSH, 3 DRAIN, 4
                            SCAN, 5 DONE)
-0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [3] LINE_ERROR   0
+0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [2]              0
+                           BACKPRESSURE, [3] LINE_ERROR
 0x020   RULE_ADDR    RW    [7:0] table address, [15:8] lane mask      0
 0x024   RULE_DATA0   RW    rule entry bits 31:0                       0
 0x028   RULE_DATA1   RW    rule entry bits 63:32                      0
@@ -168,9 +170,19 @@ last beat, in which a skid beat can still be taken. ``pix_tready`` is also
 low in LOAD, in the first cycles of RUN and from the second cycle after the
 last beat on, and a beat offered there leaves the bit as it is. A source
 that offers its beats early therefore sets the bit only when the records or
-the match banks fall behind for long enough to fill the FIFO. IRQ_ENABLE
-has no bit for it, so it never raises ``csr_irq``. Stepping A has no such
-flop, and its bit 2 reads 0.
+the match banks fall behind for long enough to fill the FIFO. Stepping A
+has no such flop, and its bit 2 reads 0.
+
+IRQ_ENABLE bit 2 enables the interrupt of BACKPRESSURE. It is a ``bus_clk``
+flop like bits 0, 1 and 3, so a bus reset clears it while the sticky status
+bit stays set, and ``csr_irq`` then falls. ``rst_n`` alone clears the status
+bit and leaves the enable bit set, so ``csr_irq`` falls at the first
+``bus_clk`` edge after the reset reaches the status bit, before the minimum
+length of ``rst_n`` has passed. The term joins the other three in the
+``csr_irq`` register, so ``csr_irq`` changes at the first ``bus_clk`` edge
+after a status or enable bit changes, as it does for DONE, LIST_ERROR and
+LINE_ERROR. In stepping B and stepping A the enable bit is reserved and
+reads 0, and the backpressure bit raises no interrupt.
 
 Addresses are decoded in full, so an offset that is not listed, including
 one with bits 1:0 not zero, reads 0 and completes with OKAY. A write to ID
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -632,3 +632,24 @@ swath control like the other sticky bits, so a bus reset leaves it and a
 write of 1 clears it. IRQ_ENABLE bit 2 stays reserved, so the bit raises
 no interrupt. The revision field of the ID register reads 2, against 1 in
 stepping A, which changes a few tie cells.
+
+ECO 3 makes stepping B1, on stepping B's masks with only metal and via
+layers changed, because the host wants an interrupt while the pixel input
+is held off. IRQ_ENABLE bit 2 becomes read-write with reset value 0, held
+in a new ``bus_clk`` register, ``irq_enable_backpressure``, that the bus
+reset clears as it clears bits 0, 1 and 3. The register ``irq_enable``
+keeps its name and width, so no existing flop changes. ``csr_irq`` is also
+high while STATUS.BACKPRESSURE and IRQ_ENABLE bit 2 are both set, and the
+revision field of the ID register reads 3. The backpressure bit is set,
+cleared and kept through a bus reset as in stepping B. The change is one
+flop, its write enable and read-back bit, one AND-OR term in front of the
+``csr_irq`` register and the revision constant, all in
+``fde_csr_registers``.
+
+Every level carries spare cells from stepping A on, and ECO 3 is mapped
+onto the spares near the CSR block. No cell is added, removed, resized or
+moved, so the base layers of stepping B stay as they are. The new flop's
+clock pin joins the ``bus_clk`` leaf of the CSR registers, and the flop
+joins the scan chain after a ``bus_clk`` flop of that leaf, inside the
+chain's ``bus_clk`` segment, so shift gains no new crossing between
+``clk`` and ``bus_clk``.
--- a/rtl/fde_csr_registers.sv
+++ b/rtl/fde_csr_registers.sv
@@ -98,7 +98,9 @@ module fde_csr_registers
   logic rule_is_read;
   logic swath_busy;
   logic line_beats_legal;
+  // IRQ_ENABLE bits 3, 1 and 0, and bit 2
   logic [2:0] irq_enable;
+  logic irq_enable_backpressure;
   logic write_error;
   logic read_error;
   logic [31:0] read_value;
@@ -164,6 +166,7 @@ module fde_csr_registers
       line_beats <= 12'd2048;
       swath_number <= '0;
       irq_enable <= '0;
+      irq_enable_backpressure <= 1'b0;
       rule_address <= '0;
       rule_lanes <= '0;
       rule_data <= '0;
@@ -222,6 +225,7 @@ module fde_csr_registers
           end
           IRQ_ENABLE: begin
             irq_enable <= {write_value[3], write_value[1:0]};
+            irq_enable_backpressure <= write_value[2];
           end
           RULE_ADDR: begin
             rule_address <= write_value[7:0];
@@ -287,8 +291,8 @@ module fde_csr_registers
     read_response = OKAY;
     case (read_index)
       ID: begin
-        // revision 2, stepping B
-        read_value = {16'h0FDE, 8'd2, 8'(BANKS)};
+        // revision 3, stepping B1
+        read_value = {16'h0FDE, 8'd3, 8'(BANKS)};
       end
       CTRL: begin
         read_value[0] = enable;
@@ -307,7 +311,7 @@ module fde_csr_registers
         end
       end
       IRQ_ENABLE: begin
-        read_value[3:0] = {irq_enable[2], 1'b0, irq_enable[1:0]};
+        read_value[3:0] = {irq_enable[2], irq_enable_backpressure, irq_enable[1:0]};
       end
       RULE_ADDR: begin
         read_value[15:0] = {rule_lanes, rule_address};
@@ -355,7 +359,8 @@ module fde_csr_registers
     end else begin
       csr_irq <= (irq_enable[0] && status_done)
               || (irq_enable[1] && status_list_error)
-              || (irq_enable[2] && status_line_error);
+              || (irq_enable[2] && status_line_error)
+              || (irq_enable_backpressure && status_backpressure);
     end
   end
 
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -52,7 +52,7 @@ module fde_tb;
   localparam int STATE_SCAN = 4;
 
   localparam int CSR_TIMEOUT = 3000;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam int TAGS = 32;
   localparam real CORE_GHZ = 1.40;
 
@@ -321,6 +321,7 @@ module fde_tb;
   longint core_low_cycles = 0;
   int backpressure_set_checks = 0;
   int backpressure_clear_checks = 0;
+  longint backpressure_maybe_cycle = -100;
 
   fde_expect expect_queue[$];
   int swaths_queued = 0;
@@ -462,6 +463,8 @@ module fde_tb;
       if (pix_tready === 1'b1 && cycle_count != user_cycle + 1) port_open = 1;
       if (pix_fired && pix_tuser === 1'b1) user_cycle = cycle_count;
     end
+    // The bit may still be set while rst_n passes its pipeline.
+    if (held_any || (rst_n !== 1'b1 && core_low_run <= 6)) backpressure_maybe_cycle = cycle_count;
 
     // list words
     load_fired = (load_tvalid === 1'b1 && load_tready === 1'b1);
@@ -521,16 +524,83 @@ module fde_tb;
   longint rule_cmd_write_cycle = -1;
   bit trace_csr = 0;
 
+  // IRQ_ENABLE and csr_irq expected from the transfers at the port
+  // A write is known from its response on, and may act at any edge between its handshakes and the response. With
+  // only bit 2 enabled, csr_irq must follow STATUS.BACKPRESSURE wherever the port model is sure of that bit.
+  logic [11:0] aw_addresses[$];
+  logic [31:0] w_values[$];
+  logic [11:0] ar_addresses[$];
+  longint ar_cycles[$];
+  longint bus_cycle = 0;
+  logic [3:0] irq_enable_model = '0;
+  bit irq_enable_known = 0;
+  bit irq_enable_writing = 0;
+  bit backpressure_clearing = 0;
+  longint irq_enable_since = 0;
+  int irq_enable_reads = 0;
+  int id_reads = 0;
+  int irq_low_checks = 0;
+  int irq_high_checks = 0;
+
+  // ID and IRQ_ENABLE as read at the port
+  function automatic void check_read(logic [11:0] addr, longint ar_cycle);
+    if (addr == ADDR_ID) begin
+      id_reads++;
+      if (csr_rresp !== 2'(OKAY) || csr_rdata[31:8] !== {16'h0FDE, REVISION})
+        fail($sformatf("ID reads %08h with response %0d, expected 0FDE%02hxx with OKAY", csr_rdata, csr_rresp, REVISION));
+    end
+    if (addr == ADDR_IRQ_ENABLE && irq_enable_known && !irq_enable_writing && irq_enable_since < ar_cycle) begin
+      irq_enable_reads++;
+      if (csr_rresp !== 2'(OKAY) || csr_rdata !== {28'd0, irq_enable_model})
+        fail($sformatf("IRQ_ENABLE reads %08h with response %0d, expected %08h with OKAY", csr_rdata, csr_rresp,
+                       {28'd0, irq_enable_model}));
+    end
+  endfunction
+
+  // csr_irq two edges after IRQ_ENABLE settled: low with no enable, else the backpressure term alone
+  function automatic void check_irq();
+    bit surely_set;
+    bit surely_clear;
+    if (!irq_enable_known || irq_enable_writing || bus_cycle - irq_enable_since < 2 || !core_started) return;
+    if (irq_enable_model == 4'h0) begin
+      irq_low_checks++;
+      if (csr_irq !== 1'b0) fail("csr_irq high with IRQ_ENABLE at 0");
+    end else if (irq_enable_model == 4'h4 && !backpressure_clearing) begin
+      surely_set = held_set && held_first_cycle <= cycle_count - 10 && rst_n === 1'b1;
+      surely_clear = cycle_count - backpressure_maybe_cycle >= 8;
+      if (surely_set) begin
+        irq_high_checks++;
+        if (csr_irq !== 1'b1) fail("csr_irq low with BACKPRESSURE set and IRQ_ENABLE bit 2 alone");
+      end else if (surely_clear) begin
+        irq_low_checks++;
+        if (csr_irq !== 1'b0) fail("csr_irq high with BACKPRESSURE clear and IRQ_ENABLE bit 2 alone");
+      end
+    end
+  endfunction
+
   always @(posedge bus_clk) begin
     if (trace_csr)
       $display("%0t csr rst %b aw %b%b %03h w %b%b %08h b %b%b %0d ar %b%b %03h r %b%b %0d %08h irq %b", $time, bus_rst_n,
                csr_awvalid, csr_awready, csr_awaddr, csr_wvalid, csr_wready, csr_wdata, csr_bvalid, csr_bready,
                csr_bresp, csr_arvalid, csr_arready, csr_araddr, csr_rvalid, csr_rready, csr_rresp, csr_rdata, csr_irq);
+    bus_cycle++;
     if (bus_rst_n !== 1'b1) begin
       bus_low_run++;
       bus_high_run = 0;
+      irq_enable_known = 0;
+      irq_enable_writing = 0;
+      backpressure_clearing = 0;
+      aw_addresses.delete();
+      w_values.delete();
+      ar_addresses.delete();
+      ar_cycles.delete();
     end else begin
-      if (bus_low_run > 0) bus_last_low = bus_low_run;
+      if (bus_low_run > 0) begin
+        bus_last_low = bus_low_run;
+        irq_enable_known = (bus_low_run >= 4);
+        irq_enable_model = '0;
+        irq_enable_since = bus_cycle;
+      end
       bus_low_run = 0;
       bus_high_run++;
       if (bus_last_low >= 4) bus_started = 1;
@@ -560,14 +630,44 @@ module fde_tb;
       if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
         if (aw_count <= b_count || w_count <= b_count) fail("write response without a write");
         b_count++;
+        if (aw_addresses.size() > 0 && w_values.size() > 0) begin
+          if (aw_addresses[0] == ADDR_IRQ_ENABLE && csr_bresp === 2'(OKAY)) begin
+            irq_enable_model = w_values[0][3:0];
+            irq_enable_since = bus_cycle;
+          end
+          void'(aw_addresses.pop_front());
+          void'(w_values.pop_front());
+        end
+        irq_enable_writing = 0;
+        backpressure_clearing = 0;
       end
       if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
         if (ar_count <= r_count) fail("read data without a read");
         r_count++;
+        if (ar_addresses.size() > 0) begin
+          check_read(ar_addresses[0], ar_cycles[0]);
+          void'(ar_addresses.pop_front());
+          void'(ar_cycles.pop_front());
+        end
+      end
+      if (csr_awvalid === 1'b1 && csr_awready === 1'b1) begin
+        aw_count++;
+        aw_addresses.push_back(csr_awaddr);
+      end
+      if (csr_wvalid === 1'b1 && csr_wready === 1'b1) begin
+        w_count++;
+        w_values.push_back(csr_wdata);
+      end
+      if (csr_arvalid === 1'b1 && csr_arready === 1'b1) begin
+        ar_count++;
+        ar_addresses.push_back(csr_araddr);
+        ar_cycles.push_back(bus_cycle);
+      end
+      if (aw_addresses.size() > 0 && w_values.size() > 0) begin
+        if (aw_addresses[0] == ADDR_IRQ_ENABLE) irq_enable_writing = 1;
+        if (aw_addresses[0] == ADDR_STATUS && w_values[0][2]) backpressure_clearing = 1;
       end
-      if (csr_awvalid === 1'b1 && csr_awready === 1'b1) aw_count++;
-      if (csr_wvalid === 1'b1 && csr_wready === 1'b1) w_count++;
-      if (csr_arvalid === 1'b1 && csr_arready === 1'b1) ar_count++;
+      check_irq();
       if (csr_awaddr == ADDR_RULE_CMD && aw_count > b_count && w_count > b_count && rule_cmd_write_cycle < 0)
         rule_cmd_write_cycle = cycle_count;
       prev_b_stall = (csr_bvalid === 1'b1 && csr_bready !== 1'b1);
@@ -1284,10 +1384,11 @@ module fde_tb;
       if (!held_set) fail("no beat was held off during the long stall");
       reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE after the long stall");
       reg_write(ADDR_IRQ_ENABLE, 32'hF);
-      reg_check(ADDR_IRQ_ENABLE, 32'hF, 32'hB, "IRQ_ENABLE bit 2 is reserved");
+      reg_check(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE with bit 2");
       repeat (8) @(posedge bus_clk);
-      if (csr_irq !== 1'b0) fail("csr_irq high with BACKPRESSURE alone set");
+      if (csr_irq !== 1'b1) fail("csr_irq low with BACKPRESSURE set and enabled");
       bus_reset(4);
+      if (csr_irq !== 1'b0) fail("csr_irq high after bus_rst_n with BACKPRESSURE kept");
       reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE kept through bus_rst_n");
       reg_write(ADDR_CTRL, 32'h1);
       write_expect(ADDR_STATUS, 32'hB, OKAY);
@@ -1386,8 +1487,8 @@ module fde_tb;
       csr_write(ADDR_SWATH, 32'h0000_1234, resp, 4'b0001);
       if (resp != OKAY) fail("SWATH write with a partial strobe");
       reg_check(ADDR_SWATH, 32'hFFFF, 32'h1234, "SWATH written with strobe 0001 is taken whole");
-      reg_write(ADDR_IRQ_ENABLE, 32'hB);
-      reg_check(ADDR_IRQ_ENABLE, 32'hB, 32'hB, "IRQ_ENABLE");
+      reg_write(ADDR_IRQ_ENABLE, 32'hF);
+      reg_check(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");
       reg_write(ADDR_IRQ_ENABLE, 32'h0);
       reg_write(ADDR_RULE_ADDR, 32'h0000_A55A);
       reg_check(ADDR_RULE_ADDR, 32'hFFFF, 32'hA55A, "RULE_ADDR");
@@ -1718,7 +1819,7 @@ module fde_tb;
       start_run();
       reg_write(ADDR_LINE_BEATS, 32'd1000);
       reg_write(ADDR_SWATH, 32'h1234);
-      reg_write(ADDR_IRQ_ENABLE, 32'hB);
+      reg_write(ADDR_IRQ_ENABLE, 32'hF);
       reg_write(ADDR_RULE_ADDR, 32'hA5C3);
       reg_write(ADDR_RULE_DATA0, 32'h1234_5678);
       reg_write(ADDR_RULE_DATA1, 32'h0000_001F);
@@ -1732,7 +1833,7 @@ module fde_tb;
       reg_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL reset value");
       reg_check(ADDR_LINE_BEATS, 32'hFFF, 32'd2048, "LINE_BEATS reset value");
       reg_check(ADDR_SWATH, 32'hFFFF, 32'h0, "SWATH reset value");
-      reg_check(ADDR_IRQ_ENABLE, 32'hB, 32'h0, "IRQ_ENABLE reset value");
+      reg_check(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE reset value");
       reg_check(ADDR_RULE_ADDR, 32'hFFFF, 32'h0, "RULE_ADDR reset value");
       reg_check(ADDR_RULE_DATA0, 32'hFFFF_FFFF, 32'h0, "RULE_DATA0 reset value");
       reg_check(ADDR_RULE_DATA1, 32'hFFFF_FFFF, 32'h0, "RULE_DATA1 reset value");
@@ -2475,6 +2576,238 @@ module fde_tb;
       run_case(c, 13004);
     endtask
 
+    // Bus edges, each seen at the next falling clk edge, until csr_irq is at the level
+    task wait_irq(logic level, int limit, string what, output int edges);
+      edges = 0;
+      while (csr_irq !== level) begin
+        @(posedge bus_clk);
+        @(negedge clk);
+        edges++;
+        if (edges > limit) begin
+          fail($sformatf("%s: csr_irq not %0d within %0d bus cycles", what, level, limit));
+          break;
+        end
+      end
+      aligned_time = $realtime;
+    endtask
+
+    // Two read addresses offered back to back, each to be answered once and in order
+    task read_pair(logic [11:0] first, logic [11:0] second);
+      int ar_before;
+      int r_before;
+      int edges;
+      ar_before = ar_count;
+      r_before = r_count;
+      bus_align();
+      pins.csr_araddr = first;
+      pins.csr_arvalid = 1'b1;
+      pins.csr_rready = 1'b1;
+      for (edges = 0; edges < 40 && r_count - r_before < 2; edges++) begin
+        @(posedge bus_clk);
+        @(negedge clk);
+        if (ar_count - ar_before >= 1) pins.csr_araddr = second;
+        if (ar_count - ar_before >= 2) pins.csr_arvalid = 1'b0;
+      end
+      csr_drop();
+      repeat (4) @(posedge bus_clk);
+      @(negedge clk);
+      aligned_time = $realtime;
+      if (ar_count - ar_before != 2 || r_count - r_before != 2)
+        fail($sformatf("reads of %03h and %03h back to back: %0d addresses taken, %0d answered", first, second,
+                       ar_count - ar_before, r_count - r_before));
+    endtask
+
+    // Wait until the pixel port has held a beat off for some cycles
+    task wait_held(longint limit, string what);
+      longint start;
+      start = cycle_count;
+      while (!held_set || cycle_count < held_first_cycle + 40) begin
+        @(posedge clk);
+        if (cycle_count - start > limit) begin
+          fail($sformatf("%s: no beat held off within %0d cycles", what, limit));
+          return;
+        end
+      end
+    endtask
+
+    // csr_irq low in each of some bus cycles
+    task hold_irq_low(int cycles, string what);
+      for (int i = 0; i < cycles; i++) begin
+        @(posedge bus_clk);
+        @(negedge clk);
+        if (csr_irq !== 1'b0) begin
+          fail($sformatf("%s: csr_irq high", what));
+          break;
+        end
+      end
+      aligned_time = $realtime;
+    endtask
+
+    // Interrupt on STATUS.BACKPRESSURE: enable, clear and each reset alone, with the input held off
+    task test_irq_backpressure();
+      logic [3:0] patterns[9] = '{4'h4, 4'hB, 4'hF, 4'hB, 4'h4, 4'h1, 4'h2, 4'h8, 4'h0};
+      fde_case c;
+      logic [31:0] data;
+      int resp;
+      int index;
+      int edges;
+      int done_rise;
+      int done_fall;
+      int backpressure_rise;
+      int backpressure_fall;
+      longint fall_start;
+      start_run();
+
+      // revision 3, and bit 2 written and read back apart from bits 0, 1 and 3
+      reg_check(ADDR_ID, 32'hFFFF_FFFF, {16'h0FDE, REVISION, 8'(banks)}, "ID of stepping B1");
+      reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
+      foreach (patterns[i]) begin
+        reg_write(ADDR_IRQ_ENABLE, 32'(patterns[i]));
+        reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'(patterns[i]), $sformatf("IRQ_ENABLE written with %h", patterns[i]));
+      end
+      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+      reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE written with all ones");
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      read_pair(ADDR_IRQ_ENABLE, ADDR_ID);
+      read_pair(ADDR_ID, ADDR_IRQ_ENABLE);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      hold_irq_low(8, "no STATUS bit set, every interrupt enabled");
+      read_expect(ADDR_RULE_CMD, data, OKAY, "in LOAD");
+      if (data !== 32'h0) fail($sformatf("RULE_CMD reads %08h in LOAD", data));
+
+      // slow record sink with bit 2 off and the other enables on: the bit is set, csr_irq stays low
+      reg_write(ADDR_IRQ_ENABLE, 32'hB);
+      c = flood_case(banks, 24);
+      index = swaths_queued;
+      dfct_mode = 1;
+      dfct_ready_percent = 10;
+      run_case(c, 14001, 0);
+      wait_started(index);
+      wait_held(40000, "slow record sink");
+      reg_check(ADDR_STATUS, 32'hF, 32'h4, "STATUS with the input held off");
+      read_expect(ADDR_RULE_CMD, data, SLVERR, "with the input held off");
+      hold_irq_low(32, "BACKPRESSURE set with IRQ_ENABLE bit 2 at 0");
+
+      // bit 2 set in mid-traffic: csr_irq rises and stays through the swath
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      wait_irq(1'b1, 8, "IRQ_ENABLE bit 2 written with BACKPRESSURE set", backpressure_rise);
+      dfct_mode = 0;
+      finish_case(index, c);
+      if (csr_irq !== 1'b1) fail("csr_irq fell with BACKPRESSURE kept after the swath");
+
+      // a write of 1 to the other bits leaves it, a write of 1 to bit 2 clears it and csr_irq falls
+      write_expect(ADDR_STATUS, 32'hB, OKAY);
+      repeat (8) @(posedge bus_clk);
+      if (csr_irq !== 1'b1) fail("csr_irq fell after writing 1 to the other STATUS bits");
+      reg_check(ADDR_STATUS, 32'hF, 32'h4, "STATUS after writing 1 to the other bits");
+      write_expect(ADDR_STATUS, 32'h4, OKAY);
+      wait_irq(1'b0, 8, "BACKPRESSURE cleared by a write of 1", backpressure_fall);
+      reg_check(ADDR_STATUS, 32'hF, 32'h0, "STATUS after writing 1 to bit 2");
+      hold_irq_low(16, "BACKPRESSURE cleared");
+
+      // DONE through the same register: the same delays from the write response
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      c = single_spot_case(banks, "done for the interrupt delay", 1);
+      index = swaths_queued;
+      run_case(c, 14002, 0);
+      wait_done(index, case_limit(c), c.name);
+      repeat (16) @(posedge bus_clk);
+      hold_irq_low(4, "DONE set with IRQ_ENABLE at 0");
+      reg_write(ADDR_IRQ_ENABLE, 32'h1);
+      wait_irq(1'b1, 8, "IRQ_ENABLE bit 0 written with DONE set", done_rise);
+      reg_write(ADDR_STATUS, 32'h1);
+      done_clear_cycle = cycle_count;
+      wait_irq(1'b0, 8, "DONE cleared by a write of 1", done_fall);
+      note($sformatf("csr_irq after the write response: rises in %0d bus cycles for BACKPRESSURE and %0d for DONE, falls in %0d and %0d",
+                     backpressure_rise, done_rise, backpressure_fall, done_fall));
+      if (backpressure_rise != done_rise || backpressure_fall != done_fall)
+        fail("the BACKPRESSURE interrupt does not follow its bits with the delay of the DONE interrupt");
+
+      // bus_rst_n alone in mid-traffic: the enable clears, the sticky bit stays and csr_irq falls
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      c = flood_case(banks, 24);
+      index = swaths_queued;
+      run_case(c, 14003, 0);
+      wait_started(index);
+      dfct_mode = 2;
+      wait_held(20000, "stalled record output before bus_rst_n");
+      wait_irq(1'b1, 16, "BACKPRESSURE set with IRQ_ENABLE bit 2", edges);
+      dfct_mode = 1;
+      dfct_ready_percent = 50;
+      repeat (200) @(posedge clk);
+      bus_reset(4);
+      csr_read(ADDR_IRQ_ENABLE, data, resp, 1);
+      note($sformatf("bus_rst_n in mid-traffic: IRQ_ENABLE read first, taken at bus edge %0d after the rise, %s %08h",
+                     last_handshake_edges - 1, resp_text(resp), data));
+      if (resp != OKAY || data !== 32'h0 || last_handshake_edges > 5)
+        fail($sformatf("first read of IRQ_ENABLE after bus_rst_n: %s %08h at bus edge %0d", resp_text(resp), data,
+                       last_handshake_edges - 1));
+      if (csr_irq !== 1'b0) fail("csr_irq high after bus_rst_n cleared IRQ_ENABLE");
+      reg_check(ADDR_STATUS, 32'h4, 32'h4, "BACKPRESSURE kept through bus_rst_n in mid-traffic");
+      hold_irq_low(16, "after bus_rst_n with BACKPRESSURE kept");
+      dfct_mode = 0;
+      finish_case(index, c);
+
+      // a write of bit 2 as the first access after bus_rst_n raises csr_irq on the kept bit
+      bus_reset(4);
+      csr_write(ADDR_IRQ_ENABLE, 32'h4, resp, 4'hF, 1);
+      note($sformatf("bus_rst_n: IRQ_ENABLE written first, taken at bus edge %0d after the rise, %s",
+                     last_handshake_edges - 1, resp_text(resp)));
+      if (resp != OKAY || last_handshake_edges > 5)
+        fail($sformatf("first write of IRQ_ENABLE after bus_rst_n: %s at bus edge %0d", resp_text(resp),
+                       last_handshake_edges - 1));
+      wait_irq(1'b1, 8, "IRQ_ENABLE bit 2 written first after bus_rst_n", edges);
+      reg_write(ADDR_CTRL, 32'h1);
+
+      // rst_n alone in mid-traffic: the sticky bit clears, so csr_irq falls, and the enable stays
+      c = flood_case(banks, 24);
+      index = swaths_queued;
+      run_case(c, 14004, 0);
+      wait_started(index);
+      dfct_mode = 2;
+      repeat (600) @(posedge clk);
+      if (csr_irq !== 1'b1) fail("csr_irq low before rst_n with BACKPRESSURE kept");
+      @(negedge clk);
+      pins.rst_n = 1'b0;
+      forget_core_traffic();
+      dfct_mode = 0;
+      fall_start = cycle_count;
+      while (csr_irq !== 1'b0 && cycle_count - fall_start < 8) @(negedge clk);
+      note($sformatf("rst_n in mid-traffic: csr_irq fell %0d cycles after the pin", cycle_count - fall_start));
+      if (csr_irq !== 1'b0) fail("csr_irq still high after rst_n was low for its minimum length");
+      while (core_low_run < 8) @(negedge clk);
+      pins.rst_n = 1'b1;
+      records_ignored = 0;
+      csr_read(ADDR_IRQ_ENABLE, data, resp);
+      note($sformatf("rst_n: IRQ_ENABLE read first, taken at bus edge %0d, %s %08h", last_handshake_edges, resp_text(resp),
+                     data));
+      if (resp != OKAY || data !== 32'h4) fail($sformatf("IRQ_ENABLE after rst_n: %s %08h, expected 4", resp_text(resp), data));
+      csr_read(ADDR_STATUS, data, resp, 1);
+      note($sformatf("rst_n: STATUS read next, %s %08h", resp_text(resp), data));
+      if (resp == OKAY && data[3:0] !== 4'h0) fail($sformatf("STATUS after rst_n reads %08h", data));
+      else if (resp != OKAY && resp != SLVERR) fail($sformatf("STATUS after rst_n: %s", resp_text(resp)));
+      reg_check(ADDR_STATUS, 32'hF, 32'h0, "STATUS after rst_n in mid-traffic");
+      hold_irq_low(16, "after rst_n cleared BACKPRESSURE");
+
+      // the kept enable raises csr_irq again on the next held-off beat
+      c = flood_case(banks, 24);
+      index = swaths_queued;
+      run_case(c, 14005, 0);
+      wait_started(index);
+      dfct_mode = 2;
+      wait_held(20000, "stalled record output after rst_n");
+      wait_irq(1'b1, 16, "BACKPRESSURE set again with the enable kept through rst_n", edges);
+      dfct_mode = 0;
+      finish_case(index, c);
+      write_expect(ADDR_STATUS, 32'h4, OKAY);
+      wait_irq(1'b0, 8, "BACKPRESSURE cleared at the end", edges);
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      note($sformatf("IRQ_ENABLE read %0d times and ID %0d times against the model, csr_irq checked %0d times high and %0d low",
+                     irq_enable_reads, id_reads, irq_high_checks, irq_low_checks));
+      if (irq_enable_reads == 0 || id_reads == 0 || irq_high_checks == 0 || irq_low_checks == 0)
+        fail("the interrupt or the register reads were not checked both ways");
+    endtask
+
   endclass
 
   bench_tasks bench = null;
@@ -2504,6 +2837,7 @@ module fde_tb;
       "random": bench.test_random();
       "tag_ring": bench.test_tag_ring();
       "reset_edges": bench.test_reset_edges();
+      "irq_backpressure": bench.test_irq_backpressure();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
--- a/tests/bench_runs.txt
+++ b/tests/bench_runs.txt
@@ -15,3 +15,4 @@
 +test=reset_edges +seed=11
 +test=random_start +seed=12 +resets_apart=bus_first
 +test=random_start +seed=13 +resets_apart=core_first
++test=irq_backpressure +seed=14
--- a/tests/top_smoke/control_tb.sv
+++ b/tests/top_smoke/control_tb.sv
@@ -726,7 +726,7 @@ module control_tb;
     logic [1:0] response;
     // register map
     $display("control_tb: register map");
-    read_expect(12'h000, 32'h0FDE_0204, 2'b00, "ID");
+    read_expect(12'h000, 32'h0FDE_0304, 2'b00, "ID");
     read_expect(12'h004, 32'h0, 2'b00, "CTRL reset");
     read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset");
     read_expect(12'h010, 32'h0, 2'b00, "STATUS reset");
@@ -735,8 +735,12 @@ module control_tb;
     read_expect(12'h009, 32'h0, 2'b00, "unaligned address");
     write_expect(12'h00C, 32'hFFFF_1234, 2'b00, "SWATH");
     read_expect(12'h00C, 32'h1234, 2'b00, "SWATH read");
+    write_expect(12'h014, 32'h4, 2'b00, "IRQ_ENABLE bit 2 alone");
+    read_expect(12'h014, 32'h4, 2'b00, "IRQ_ENABLE bit 2 read back");
+    write_expect(12'h014, 32'hFFFF_FFFB, 2'b00, "IRQ_ENABLE all but bit 2");
+    read_expect(12'h014, 32'hB, 2'b00, "IRQ_ENABLE bits 0, 1 and 3");
     write_expect(12'h014, 32'hF, 2'b00, "IRQ_ENABLE");
-    read_expect(12'h014, 32'hB, 2'b00, "IRQ_ENABLE bit 2 reserved");
+    read_expect(12'h014, 32'hF, 2'b00, "IRQ_ENABLE read back");
     write_expect(12'h008, 32'd64, 2'b00, "LINE_BEATS 64");
     write_expect(12'h008, 32'd63, 2'b10, "LINE_BEATS 63");
     write_expect(12'h008, 32'd2056, 2'b10, "LINE_BEATS 2056");
@@ -747,7 +751,7 @@ module control_tb;
     write_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS 2048");
     write_expect(12'h008, 32'd72, 2'b00, "LINE_BEATS 72");
     write_expect(12'h000, 32'h1234_5678, 2'b00, "ID write ignored");
-    read_expect(12'h000, 32'h0FDE_0204, 2'b00, "ID after write");
+    read_expect(12'h000, 32'h0FDE_0304, 2'b00, "ID after write");
     write_expect(12'h040, 32'h1234_5678, 2'b00, "unlisted write");
 
     // address and data in either order
@@ -835,10 +839,19 @@ module control_tb;
     read_expect(12'h010, 32'h0000_000C, 2'b00, "STATUS backpressure and line error left");
     write_expect(12'h010, 32'h0000_0008, 2'b00, "STATUS clear line error");
     repeat (2) @(negedge bus_clk);
-    check("interrupt cleared with backpressure set", csr_irq == 0);
+    check("interrupt held by backpressure", csr_irq == 1);
     read_expect(12'h010, 32'h0000_0004, 2'b00, "STATUS backpressure left");
+    write_expect(12'h014, 32'h0000_000B, 2'b00, "IRQ_ENABLE bit 2 off");
+    repeat (2) @(negedge bus_clk);
+    check("interrupt off with bit 2 off", csr_irq == 0);
+    write_expect(12'h014, 32'h0000_0004, 2'b00, "IRQ_ENABLE bit 2 alone");
+    repeat (2) @(negedge bus_clk);
+    check("interrupt from backpressure alone", csr_irq == 1);
     write_expect(12'h010, 32'h0000_0004, 2'b00, "STATUS clear backpressure");
     read_expect(12'h010, 32'h0000_0000, 2'b00, "STATUS after clearing backpressure");
+    repeat (2) @(negedge bus_clk);
+    check("interrupt cleared with backpressure", csr_irq == 0);
+    write_expect(12'h014, 32'hF, 2'b00, "IRQ_ENABLE all");
   endtask
 
   task automatic test_list_errors();
@@ -871,6 +884,8 @@ module control_tb;
     backpressure = 0;
     repeat (4) @(negedge clk);
     check("backpressure set before clk reset", status_backpressure == 1);
+    repeat (2) @(negedge bus_clk);
+    check("interrupt from backpressure before clk reset", csr_irq == 1);
     fork
       clk_reset(8);
       begin
@@ -879,6 +894,8 @@ module control_tb;
       end
     join
     check("state LOAD after clk reset", state == 3'd0);
+    check("interrupt cleared by clk reset", csr_irq == 0);
+    read_expect(12'h014, 32'hF, 2'b00, "IRQ_ENABLE kept over clk reset");
     read_expect(12'h004, 32'h1, 2'b00, "CTRL kept over clk reset");
     // the first accesses after the reset pipeline
     read_expect(12'h010, 32'h0, 2'b00, "STATUS after clk reset");
@@ -1004,8 +1021,13 @@ module control_tb;
     backpressure = 1;
     @(negedge clk);
     backpressure = 0;
+    write_expect(12'h014, 32'h4, 2'b00, "IRQ_ENABLE bit 2 before bus reset");
+    repeat (2) @(negedge bus_clk);
+    check("interrupt from backpressure before bus reset", csr_irq == 1);
     bus_reset(4);
     repeat (4) @(negedge bus_clk);
+    check("interrupt cleared by bus reset", csr_irq == 0);
+    read_expect(12'h014, 32'h0, 2'b00, "IRQ_ENABLE reset by bus reset");
     check("copy kept over bus reset", line_beats == 12'd80 && swath_number == 16'h0042);
     read_expect(12'h008, 32'd2048, 2'b00, "LINE_BEATS reset by bus reset");
     read_expect(12'h004, 32'h0, 2'b00, "CTRL reset by bus reset");
--- a/tests/top_smoke/top_tb.sv
+++ b/tests/top_smoke/top_tb.sv
@@ -450,7 +450,7 @@ module top_tb #(
     outputs_settled = 1;
 
     axi_read(12'h000, value, response);
-    check($sformatf("ID %h", value), value == {16'h0FDE, 8'd2, 8'(BANKS)} && response == 2'b00);
+    check($sformatf("ID %h", value), value == {16'h0FDE, 8'd3, 8'(BANKS)} && response == 2'b00);
 
     // configuration and rules
     $display("top_tb: rule tables");
