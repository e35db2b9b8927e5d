Sualocin-FDE floorplan
======================

The block is a 3:2 rectangle with a row of eight match banks along its
north edge, a row of eight along its south edge, and a middle band between
them that holds the front end and the spine. Pixels enter at the west end
of the band and move east through the line buffer, the window and the rule
lanes to the compactor in the middle of the band. The crossbar leaves the
compactor along the spine, and at every bank column a tap feeds the bank
above and the bank below. Every bank has its pins on the edge that faces
the band. The CSR block, the record output and the swath control sit at
the east end of the south row, next to the south pins.

This floorplan is provisional. The outline is fixed at RTL freeze from the
synthesized and placed area, and every figure below will be recomputed
from it then. When you recompute it, keep the rules (55% of the die less
the keep-out, two bank rows, 6 um channels, the band in between) and
replace the estimates with the measured areas.

The layout flow sizes the die itself from the synthesized netlist at the
floorplan stage, with the same rules, and at commit 71f9eda it gives:

==================================  =================================
Item                                As built at 71f9eda
==================================  =================================
synthesized cells and macros, with  48,974 um2
each bank at its own cell and
macro area
die                                 373.464 x 249.210 um
keep-out                            62.262 um square
bank                                32.4 x 86.4 um
bank rows                           eight north (mirrored), eight south
==================================  =================================

The bank is wider than the 30 um of the estimate, because its logic column
must hold about 3,800 cells and about 1,000 hold cells beside the entry
store. The sections below keep the first estimate, from which the plan was
drawn.

Area
----

The first estimate is about 20,000 flops and 59,000 other cells, which
take about 14,500 um2 after scan insertion, the clock tree and repair. The
macro sizes are those of the kit's abstract views.

================================  ======  ==============  ==========  ===========
Item                              Count   Size (um)       Each (um2)  Total (um2)
================================  ======  ==============  ==========  ===========
cells (first estimate)            79,000                              14,500
256 x 64 line buffer and rules    12      16.72 x 42.00   702.24      8,426.88
256 x 128 entry store             16      16.72 x 84.00   1,404.48    22,471.68
32 x 46 claim store               16      6.08 x 16.80    102.14      1,634.30
total                                                                 47,032.86
================================  ======  ==============  ==========  ===========

The macros take 32,532.86 um2, about 32,533 um2.

Outline
-------

For a die of width W and height 2W/3, less a square keep-out of side W/6
at the northeast corner, the area left for cells and macros is::

    W x 2W/3 - (W/6)^2 = 24W^2/36 - W^2/36 = 23W^2/36

At 55% utilization the 47,033 um2 of cells and macros need 85,514 um2, so::

    W = sqrt(36 x 85,514 / 23) = 365.9 um

The die is therefore 366 x 244 um with a keep-out of 61 x 61 um. That
leaves 89,304 - 3,721 = 85,583 um2, and a utilization of 54.96%.

The keep-out is reserved for the chip's process and thermal monitor. It is
a placement blockage and a routing blockage on M1 to M5.

Coordinates below are in um from the southwest corner of the die.

Match banks
-----------

Each bank is 30 x 86 um. The entry macro (16.72 x 84 um) stands along one
side, and a logic column 13.28 um wide beside it holds the claim macro,
the input queue, the match pipeline and the reservation FIFO. At the
density of the first estimate (about 0.18 um2 a cell) the bank's 2,500
cells take about 460 um2. The logic column has 1,040 um2 once the claim
macro is placed, so it is filled to about 44%, and the bank as a whole to
76%.

A bank routes on M1 to M5 only and leaves M6 and M7 to the top, which
carries its own wires over the banks there.

Rows, band and channels
-----------------------

Each row holds eight banks with a channel of 6 um between neighbouring
bank columns::

    row length  = 8 x 30 + 7 x 6 = 282 um
    band height = 244 - 2 x 86   = 72 um

The north row ends 366 - 61 - 282 = 23 um short of the keep-out, and the
south row leaves 366 - 282 = 84 um at the east end for the CSR block, the
record output and the swath control.

=============  ============  ==========  ====================================
Region         x             y           Contents
=============  ============  ==========  ====================================
south row      0 to 282      0 to 86     banks 8 to 15, west to east
band           0 to 366      86 to 158   front end, compactor, crossbar
                                         root, join, list loader, spine
north row      0 to 282      158 to 244  banks 0 to 7, west to east
southeast      282 to 366    0 to 86     CSR block, record output, swath
                                         control
northeast      282 to 366    158 to 183  top logic and repeaters at the
               282 to 305    183 to 244  east end of the spine
keep-out       305 to 366    183 to 244  no cells, no routing on M1 to M5
=============  ============  ==========  ====================================

::

  y=244 +----+----+----+----+----+----+----+----+--+---------+
        | 0  | 1  | 2  | 3  | 4  | 5  | 6  | 7  |  |keep-out |
        |    |    |    |    |    |    |    |    |  +---------+ y=183
  y=158 +----+----+----+----+----+----+----+----+------------+
        | pix_, line buffer, lanes 0-3, compactor, lanes 4-7 |
        |====================== spine =======================|
  y=86  +----+----+----+----+----+----+----+----+------------+
        | 8  | 9  | 10 | 11 | 12 | 13 | 14 | 15 |CSR, record |
        |    |    |    |    |    |    |    |    |output      |
  y=0   +----+----+----+----+----+----+----+----+------------+
        x=0                                   x=282        x=366

The channels take the load bus down to the band, the top's repeaters and
the clock branches. No channel is narrower than 6 um.

If the width beside the keep-out (5W/6) is less than the 282 um of an
eight-bank row, which happens below W = 338.4 um, the north row holds
seven banks (246 um) and the south row nine (318 um). Banks 0 to 6 then
stand in the north row and banks 7 to 15 in the south row.

Middle band
-----------

The band holds the twelve 256 x 64 macros in back-to-back pairs, pins
facing out, each pair 33.44 um wide and 42 um high. The pairs stand
across the middle of the band's height and leave a strip of 15 um above
and below. A gap of 40 um at the middle of the die holds the compactor
with the crossbar root and the join. West of it the line buffer and rule
lanes 0 to 3 (four pairs) are spread evenly from the west edge, behind the
pixel input at the ``pix_`` pins, and east of it rule lanes 4 to 7 (two
pairs) are spread evenly up to the west edge of the keep-out. The lane
logic stands between the pairs. The six pairs take 200.6 um of the band's
366 um.

The spine runs east and west from the compactor in the strips north and
south of the macros and through the gaps between the pairs. The north
strip feeds the taps of the north row and the south strip those of the
south row. The spine carries the crossbar, the take pulses and busy bits,
the outcome paths, the resolutions, the load bus and the record chain.
Wires that cross the pairs go over them on M5 to M7. Because the compactor
is in the middle of the band, no bank column is more than about 150 um
from the crossbar root.

The top's own logic, about 7,200 um2 of cells with 8,427 um2 of macros,
would fill the band alone to 59%. The southeast and northeast regions and
the channels add 17,951 um2, so the top as a whole is planned at about 35%,
which leaves room for the crossbar's wiring and repeaters.

Macros
------

Every macro keeps orientation N, FN, S or FS, because its pins are on M4
along its west edge. The south row's banks are placed N and the north
row's banks FS, so that every bank's pins face the band.

Pins
----

Every port but the two clocks has a register next to its pin.

=====  ================================================  =====
Edge   Ports                                             Pins
=====  ================================================  =====
west   ``pix_tdata[7:0]``, ``pix_tvalid``,               13
       ``pix_tready``, ``pix_tlast``, ``pix_tuser``,
       ``clk``, in the band
north  ``load_tdata[127:0]``, ``load_tvalid``,           131
       ``load_tready``, ``load_tlast``, over the bank
       columns, west of the keep-out
south  ``dfct_*`` (67), ``csr_*`` (107), ``bus_clk``,    210
       ``rst_n``, ``bus_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, east
       of the middle
=====  ================================================  =====

The ``load_`` port registers stand at the north ends of the channels
between the north banks, next to their pins. The east and north sides of
the keep-out lie on the die edge and carry no pins.

Routing layers and power grid
-----------------------------

=========  ==========================================  ============================
Layer      Top (``fde``)                               Bank (``fde_bank``)
=========  ==========================================  ============================
M1, M2     rails and signal                            rails and signal
M3 to M5   signal, M5 straps outside the banks         signal, M5 straps and
                                                       supply pins
M6, M7     signal over banks and macros, M6 straps     not used
           joining the banks' M5
M8, M9     power mesh, fed from M9 bump points         not used
=========  ==========================================  ============================

The top's M5 straps connect its rails and the supply pins of the band's
macros, which are on M4. The M6 straps cross the whole die and join the
banks' M5 supply pins and the top's M5 straps. The M8 and M9 mesh covers
the die, and its M9 points sit at the chip's bump pitch.

IR drop
-------

Static IR drop is limited to 3% per rail in all. Because the drops of the
two levels add, the limit is shared between them. At 0.63 V (SS) the
shares are:

==========  =====  =======  ================================================
Level       Share  At SS    Path
==========  =====  =======  ================================================
top         2.0%   12.6 mV  from the M9 points to the banks' M5 pins and to
                            the top's own rails
bank        1.0%   6.3 mV   from the bank's M5 pins to its rails
in all      3.0%   18.9 mV  per rail
==========  =====  =======  ================================================

The analysis takes 1.4 mW for each 256 x 128, 0.9 mW for each 256 x 64 and
0.3 mW for each 32 x 46 macro, 38.0 mW for the 44 macros. The cells' power
comes from the activity of the testbench's sustained workload. Both rest
on the kit's abstract SRAM models, so the IR figures are estimates.
