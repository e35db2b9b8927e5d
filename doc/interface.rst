Sualocin-FDE interface
======================

This document gives what you see at the ports and registers of ``fde``, the
top level, and of ``fde_bank``, the hardened match bank. Cycle counts are in
``clk`` cycles unless a register says otherwise.

``fde4``, the four-bank derivative, has exactly the ports of ``fde`` and the
registers of stepping B1 (*Sualocin-FDE integration notes*, Stepping B1),
with ``BANKS`` = 4. Its ID register reads 0x0FDE0304 (revision 3, 4 banks),
and a list is 1,024 words, which the rules of List load give with
``BANKS`` = 4.

Top-level ports
---------------

=================  =====  =====  ========  ======================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ======================================
``clk``            in     1      clk       core clock, 1.40 GHz
``rst_n``          in     1      clk       synchronous reset, active low
``bus_clk``        in     1      bus_clk   AXI4-Lite clock, ``clk`` / 2
``bus_rst_n``      in     1      bus_clk   synchronous reset, active low
``pix_tdata``      in     8      clk       eight pixels, pixel 0 in bit 0
``pix_tvalid``     in     1      clk
``pix_tready``     out    1      clk
``pix_tlast``      in     1      clk       last beat of a line
``pix_tuser``      in     1      clk       with ``pix_tlast``: last line of swath
``load_tdata``     in     128    clk       one entry word
``load_tvalid``    in     1      clk
``load_tready``    out    1      clk
``load_tlast``     in     1      clk       last word of the list
``dfct_tdata``     out    64     clk       defect record
``dfct_tvalid``    out    1      clk
``dfct_tready``    in     1      clk
``dfct_tlast``     out    1      clk       end-of-swath record
``csr_aw*``        in     12     bus_clk   ``csr_awaddr``, ``csr_awvalid``,
                                           ``csr_awready`` (out)
``csr_w*``         in     32     bus_clk   ``csr_wdata``, ``csr_wstrb`` (4),
                                           ``csr_wvalid``, ``csr_wready`` (out)
``csr_b*``         out    2      bus_clk   ``csr_bresp``, ``csr_bvalid``,
                                           ``csr_bready`` (in)
``csr_ar*``        in     12     bus_clk   ``csr_araddr``, ``csr_arvalid``,
                                           ``csr_arready`` (out)
``csr_r*``         out    32     bus_clk   ``csr_rdata``, ``csr_rresp`` (2),
                                           ``csr_rvalid``, ``csr_rready`` (in)
``csr_irq``        out    1      bus_clk   interrupt, active high, level
``scan_en``        in     1      clk       scan shift enable
``scan_in``        in     16     clk       scan chain inputs
``scan_out``       out    16     clk       scan chain outputs
=================  =====  =====  ========  ======================================

Every input and output is registered at its pin. All AXI4-Stream and
AXI4-Lite rules apply: a transfer happens in a cycle where valid and ready
are both high, and a source keeps valid and its data until the transfer.

Defect records
--------------

==========  ==============================================================
Bits        Field
==========  ==============================================================
63:62       kind: 0 unmatched feature, 1 missing feature, 2 end of swath
61:59       class (0 in the end-of-swath record)
58:56       orientation (0 for missing and end-of-swath records)
55:42       x (0 in the end-of-swath record)
41:27       y (0 in the end-of-swath record)
26:11       swath number
10:7        bank: the bank of the feature's own cell, or the bank that held
            the missing entry (0 at end of swath)
6:0         zero
==========  ==============================================================

An unmatched-feature record leaves for each detected feature that claimed
no entry, in the order in which the features were detected. Missing-feature
records follow DRAIN: for each bank, every entry that no feature claimed,
in word and slot order. The order between banks is free. The end-of-swath
record, with ``dfct_tlast``, is the last record of a swath. Records wait
for ``dfct_tready`` without loss; a long wait stops the pixel input.

Pixel stream
------------

``pix_tready`` is high only in RUN, and low while the compactor FIFO is
close to full. A line is ``LINE_BEATS`` beats of the configuration copy;
``pix_tlast`` is expected on the last beat of each line, and a mismatch
sets ``LINE_ERROR`` while the block goes on counting by its own length. The
line whose last beat carries ``pix_tuser`` ends the swath. ``pix_tuser`` on
a beat that is not the last of a line by the block's count is ignored, and
the swath goes on. Because ``pix_tready`` is registered, one beat offered
in the cycle after that last beat can be accepted; it is held in a skid
register and becomes the first beat of the next swath.

List load
---------

``load_tready`` is high in LOAD while ``CTRL.ENABLE`` is set. A list is
exactly ``BANKS x 256`` words; word k goes to bank ``k mod BANKS``, word
``k / BANKS``, and clears that word's claim bits. ``load_tlast`` on word
``BANKS x 256 - 1`` ends the load and starts RUN. ``load_tlast`` on any
other word sets ``LIST_ERROR``, and so does the last word without
``load_tlast``, which is then not written. The block drops words up to and
including the next ``load_tlast`` and waits for a whole list again.

``load_tlast`` on a word before the last ends the bad list at that word. A
last word without ``load_tlast`` starts the dropping, which lasts up to and
including the next ``load_tlast``. The word that shows the error is not
written, and words written before it stay written, so a whole list must
follow. ``load_tready`` is low for one cycle after each cycle in which it
could take the last word of a list, and from that word until the change to
RUN. Clearing ``CTRL.ENABLE`` pauses a list and does not restart it.

CSR map
-------

Registers are 32 bits wide at byte addresses, and a write with
``csr_wstrb`` other than ``4'hF`` is taken whole. Bits outside a register's
fields read 0, and writes to them are ignored.

======  ===========  ====  =========================================  =======
Offset  Name         Acc   Fields                                     Reset
======  ===========  ====  =========================================  =======
0x000   ID           RO    [31:16] 0x0FDE, [15:8] 1, [7:0] BANKS      
0x004   CTRL         RW    [0] ENABLE: accept a list in LOAD          0
0x008   LINE_BEATS   RW    [11:0] beats a line, 64 to 2048, a         2048
                           multiple of 8; other values: SLVERR
0x00C   SWATH        RW    [15:0] swath number for the records        0
0x010   STATUS       RW1C  [0] DONE, [1] LIST_ERROR, [2] reserved     0
                           (backpressure in stepping B), [3]
                           LINE_ERROR, [6:4] state (RO: 0 LOAD, 1
                           RUN, 2 FLUSH, 3 DRAIN, 4 SCAN, 5 DONE)
0x014   IRQ_ENABLE   RW    [0] DONE, [1] LIST_ERROR, [3] LINE_ERROR   0
0x020   RULE_ADDR    RW    [7:0] table address, [15:8] lane mask      0
0x024   RULE_DATA0   RW    rule entry bits 31:0                       0
0x028   RULE_DATA1   RW    rule entry bits 63:32                      0
0x02C   RULE_CMD     WO    [0] write the entry to every selected
                           lane, [1] read the lowest selected lane
                           into RULE_DATA0 and RULE_DATA1
======  ===========  ====  =========================================  =======

``csr_irq`` is high while any STATUS bit that IRQ_ENABLE selects is set.
STATUS bits 0, 1 and 3 are sticky ``clk`` flops: a bus reset leaves them,
and writing 1 clears them. Every access taken after a STATUS write sees
its clear. The clear acts at the second ``clk`` edge after the ``bus_clk``
edge that raises the write's OKAY response, so an event that sets a bit at
that edge or later leaves it set, and one that sets it earlier is cleared
with it.
Read data normally comes at the first ``bus_clk`` edge after the read is
taken. A read taken at the edge that raises the OKAY response of a STATUS
write gets it one edge later, from the cleared bits. The state field shows DONE
for one cycle only.

A write to CTRL, LINE_BEATS, SWATH, IRQ_ENABLE, RULE_ADDR, RULE_DATA0 or
RULE_DATA1 takes effect at the first ``bus_clk`` edge after it is taken,
and ``csr_irq`` follows one edge later.

Addresses are decoded in full, so an offset that is not listed, including
one with bits 1:0 not zero, reads 0 and completes with OKAY. A write to ID
or to an offset not listed completes with OKAY and changes nothing.
LINE_BEATS checks all 32 bits of the written value. RULE_CMD with both bits
set writes. With neither it completes with OKAY and no access, but with
SLVERR during RUN, FLUSH or DRAIN and while the ``clk`` domain is in reset,
like every RULE_CMD write. With no lane selected a write changes nothing
and a read returns 0. An AXI read of RULE_CMD returns 0, with SLVERR during
RUN, FLUSH or DRAIN. The read command (bit 1) is a RULE_CMD write and is
refused as one. A read and a write taken in the same cycle see the value
before the write.

A RULE_CMD access during RUN, FLUSH or DRAIN completes with SLVERR and
changes nothing. A RULE_CMD write and any STATUS access need the ``clk``
domain: while ``rst_n`` is low, or the ``clk`` domain is still in its reset
pipeline, they complete with SLVERR and change nothing. A write response
for RULE_CMD is sent once the table access has completed.

Resets
------

``rst_n`` alone returns the ``clk`` domain to LOAD with empty pipelines,
clears the sticky status, drops the swath in progress and drops a beat
held in the skid register. The entry and rule tables keep their contents,
and claim bits are cleared by the next list. While the ``clk`` domain is
in reset, ``pix_tready`` and ``load_tready`` are low and ``dfct_tvalid``
is low.

``bus_rst_n`` alone returns the CSR registers to their reset values and
ends any AXI4-Lite transfer; the ``clk`` domain and its configuration copy
go on, and the sticky status bits keep their values. A STATUS clear whose
response a bus reset cuts may or may not act. While the bus domain
is in reset every ``csr_*`` ready and valid output is low and ``csr_irq``
is low.

Each reset must be held for its minimum length (``rst_n`` 8 ``clk`` cycles,
``bus_rst_n`` 4 ``bus_clk`` cycles). A reset takes effect at the ports in
the fourth cycle after its pin falls, and a transfer in the three cycles
before may still be taken and is then lost. Counting the first rising edge
that samples the pin high as edge 0, a port can complete its first
transfer at edge 4. The CSR block treats the ``clk`` domain as in reset
from one ``bus_clk`` cycle after ``rst_n`` falls until the ``clk`` domain's
pipeline has ended, so STATUS and RULE_CMD accesses in that time complete
with SLVERR, and a RULE_CMD write cut by ``rst_n`` completes with SLVERR
although its entry may already have been written. A RULE_CMD read cut by
``rst_n`` completes with SLVERR and leaves RULE_DATA0 and RULE_DATA1 as they
were.

Match bank ports
----------------

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1
``rst_n``          in     1      synchronous reset, active low
``lk_valid``       in     2      one bit for each lookup slot
``lk_data``        in     100    slot 0 in bits 49:0, slot 1 in 99:50
``take``           out    1      a lookup left the queue for stage A
``busy``           out    1      input, queue, pipeline or reservations in use
``oc_valid``       out    1      outcome of one lookup
``oc_tag``         out    5
``oc_index``       out    2
``oc_hit``         out    1
``res_valid``      in     1      resolution of the oldest reservation
``res_commit``     in     1      1: claim it, 0: release it
``ld_we``          in     1      list word write
``ld_word``        in     8
``ld_data``        in     128
``scan_start``     in     1      pulse: start the swath-end scan
``scan_done``      out    1      scan finished and its last record accepted
``rec_valid``      out    1
``rec_ready``      in     1
``rec_data``       out    34     [22:0] entry, [25:23] slot, [33:26] word
``scan_en``        in     1
``scan_in``        in     1      the bank's scan chain
``scan_out``       out    1
=================  =====  =====  ==============================================

A lookup slot is, from bit 0: home word (8), alternate word (8), cy (11),
rx (6, signed), ry (6, signed), class (3), tag (5), index (2), and
``multi`` (1), set for a tagged feature. Slot 0 of a cycle is ahead of
slot 1, and a cycle with slot 1 alone valid is taken as that cycle's first
lookup. All outputs are registered, and inputs are registered in the bank
before any logic.

Because both sides register their inputs, a bank record is transferred in
a cycle in which ``rec_valid`` is high and ``rec_ready`` was high in the
cycle before. ``scan_done`` stays high from the acceptance of the last
record until the next ``scan_start`` or a reset. ``busy`` covers the input
registers, the queue, the stages, the outcome register, the reservations,
a pending claim-store write and a scan, so it is also high for a cycle
after each list word. A list word may be written only while the bank
holds no lookup.
