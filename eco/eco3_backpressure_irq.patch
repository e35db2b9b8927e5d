# ECO 3 of stepping B1: IRQ_ENABLE bit 2 enables an interrupt on STATUS.BACKPRESSURE, and revision 3
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -121,8 +121,9 @@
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
@@ -131,7 +132,8 @@
                            BACKPRESSURE, [3] LINE_ERROR, [6:4] state
                            (RO: 0 LOAD, 1 RUN, 2 FLUSH, 3 DRAIN, 4
                            SCAN, 5 DONE)
-0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [3] LINE_ERROR   0
+0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [2]              0
+                           BACKPRESSURE, [3] LINE_ERROR
 0x020   RULE_ADDR    RW    [7:0] table address, [15:8] lane mask      0
 0x024   RULE_DATA0   RW    rule entry bits 31:0                       0
 0x028   RULE_DATA1   RW    rule entry bits 63:32                      0
@@ -153,9 +155,16 @@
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
+bit stays set, and ``csr_irq`` then falls. The term joins the other three
+in the ``csr_irq`` register, so the interrupt follows the status and enable
+bits with the same one-register delay. In stepping B and stepping A the
+enable bit is reserved and reads 0, and the backpressure bit raises no
+interrupt.
 
 Addresses are decoded in full, so an offset that is not listed, including
 one with bits 1:0 not zero, reads 0 and completes with OKAY. LINE_BEATS
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -581,3 +581,24 @@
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
@@ -99,6 +99,7 @@
   logic swath_busy;
   logic line_beats_legal;
   logic [2:0] irq_enable;
+  logic irq_enable_backpressure;
   logic write_error;
   logic read_error;
   logic [31:0] read_value;
@@ -162,6 +163,7 @@
       line_beats <= 12'd2048;
       swath_number <= '0;
       irq_enable <= '0;
+      irq_enable_backpressure <= 1'b0;
       rule_address <= '0;
       rule_lanes <= '0;
       rule_data <= '0;
@@ -220,6 +222,7 @@
           end
           IRQ_ENABLE: begin
             irq_enable <= {write_value[3], write_value[1:0]};
+            irq_enable_backpressure <= write_value[2];
           end
           RULE_ADDR: begin
             rule_address <= write_value[7:0];
@@ -274,8 +277,8 @@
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
@@ -294,7 +297,7 @@
         end
       end
       IRQ_ENABLE: begin
-        read_value[3:0] = {irq_enable[2], 1'b0, irq_enable[1:0]};
+        read_value[3:0] = {irq_enable[2], irq_enable_backpressure, irq_enable[1:0]};
       end
       RULE_ADDR: begin
         read_value[15:0] = {rule_lanes, rule_address};
@@ -340,7 +343,8 @@
     end else begin
       csr_irq <= (irq_enable[0] && status_done)
               || (irq_enable[1] && status_list_error)
-              || (irq_enable[2] && status_line_error);
+              || (irq_enable[2] && status_line_error)
+              || (irq_enable_backpressure && status_backpressure);
     end
   end
 
