Sualocin-FDE floorplan
======================

The block is a 3:2 rectangle with a row of eight match banks along its
north edge, a row of eight along its south edge, and a middle band between
them that holds the front end and the spine. Pixels enter at the west end
of the band and move east through the line buffer, the window and the rule
lanes to the compactor in the middle of the band. The crossbar leaves the
compactor along the spine, and at every bank column a tap feeds the bank
above and the bank below. Every bank has its pins on the edge that faces
the band. The CSR block, the record output and the swath control sit east
of the south row, next to the south pins. A square keep-out takes the
northeast corner.

Coordinates below are in um from the southwest corner of the die.

Outline
-------

The outline was fixed at RTL freeze and is set in ``flow/fde/setup.tcl``
(``die_width``, ``die_height`` and ``keepout``). It no longer follows the
netlist, so an ECO keeps every macro, pin and strap where it stands.

It was derived from the synthesized design just before RTL freeze. The
area counts the top's synthesized cells, the twelve 256 x 64 macros of the
front end at their outline, and each of the 16 banks at the area of its
own cells and macros that its timing view gives. That sum was 48,974 um2. For a die
of width W and height 2W/3, less a square keep-out of side W/6, the area
left for the design is::

    W x 2W/3 - (W/6)^2 = 24W^2/36 - W^2/36 = 23W^2/36

With the design at 55% of that area, the width is::

    W = sqrt(36 x 48,974 / (0.55 x 23)) = 373.33 um

The width is rounded up to the 0.216 um site, the height (2W/3 =
248.98 um) up to the 0.27 um row, and the keep-out (W/6 = 62.24 um) to
the 0.054 um grid.

=====================================  ==============================
Item                                   Value
=====================================  ==============================
die                                    373.464 x 249.210 um
die area                               93,071 um2
keep-out                               62.262 x 62.262 um, 3,877 um2
die less the keep-out                  89,194 um2
core                                   x 1.08 to 372.384,
                                       y 1.08 to 248.130
synthesized design, derivation         48,974 um2, 54.9%
synthesized design at RTL freeze       49,157 um2, 55.1%
=====================================  ==============================

The plan's first estimate gave 366 x 244 um, and the outline was then
fixed from the synthesized design.

The last change before RTL freeze (commit b8645ac) gave each bank's
memories clock gates of their own, which added 183 um2. The floorplan
stage adds up the same area for the current netlist and prints it with the
die in ``build/flow/fde/logs/floorplan.log``. At RTL freeze it gives:

=============================  =====  ===========  ===========
Item                           Count  Each (um2)   Total (um2)
=============================  =====  ===========  ===========
top cells                                          5,403.8
256 x 64 macro (outline)       12     702.24       8,426.9
bank (timing view)             16     2,207.91     35,326.6
total                                              49,157.3
fill of the die less keep-out                      55.1%
=============================  =====  ===========  ===========

The floorplan check (``scripts/check_floorplan.py``, run by the
``ci-floorplan`` target in CI) holds the placed top to the outline. Its
item ``outline-fixed`` fails if the die differs from ``die_width`` and
``die_height`` by 1 nm or more, and ``outline-utilization`` fails if the
synthesized design fills less than 53% or more than 57% of the die less
the keep-out. ``tests/floorplan_check/run.sh`` widens the die by one site
and checks that ``outline-fixed`` fails on it.

Keep-out
--------

The keep-out is reserved for the chip's process and thermal monitor. It
covers x 311.202 to 373.464 and y 186.948 to 249.210, and is a placement
blockage and a routing blockage on M1 to M5. The rows stop 1 um short of
it on the west and south sides. The M6 and M7 wires and the M8 and M9
mesh may cross it.

Match bank
----------

The bank (``fde_bank``) is 32.4 x 86.4 um. The 256 x 128 entry store
stands on its west edge, mirrored so that its pins face east. The logic
column beside it, 14.6 um wide, holds the input queue, the match
pipeline, the reservation FIFO and the 32 x 46 claim store, which stands
in the southeast corner with its pins facing west. The signal pins are on
the north edge above the logic column.

============================  =========================================
Item                          Value
============================  =========================================
outline                       32.4 x 86.4 um
core                          x 0.54 to 31.86, y 0.54 to 85.32
entry store, 256 x 128, FN    x 0.540 to 17.260, y 0.576 to 84.576
claim store, 32 x 46, N       x 25.758 to 31.838, y 0.576 to 17.376
signal pins                   north edge, x 17.82 to 31.32
synthesized cells             3,758 (568 um2)
routed cells                  4,027 and 514 hold cells, besides
                              taps and fillers
routed area                   2,238 um2, 84% of the core
area in the timing view       2,171.36 um2
============================  =========================================

The bank is wider than the 30 um of the first estimate, because its logic
column had to hold about 3,800 cells and about 1,000 hold cells beside the
entry store. Since release 1.1 it holds about 500 hold cells. The core ends 1.08 um below the north edge, twice the margin
of the other edges, to leave room above the ring for the pin wires.

A bank routes on M5 and below and leaves M6 and M7 to the top,
which carries its own wires over the banks there.

Rows, band and channels
-----------------------

The south row stands on the core's south edge with its banks placed N.
The north row is mirrored (FS) against the core's north edge, so both
rows face the band. Bank i of the north row and bank i + 8 of the south
row share a column.

======  ==================  ==========  ==========
Column  x                   North row   South row
======  ==================  ==========  ==========
0       1.152 to 33.552     bank 0      bank 8
1       39.456 to 71.856    bank 1      bank 9
2       77.904 to 110.304   bank 2      bank 10
3       116.352 to 148.752  bank 3      bank 11
4       154.656 to 187.056  bank 4      bank 12
5       193.104 to 225.504  bank 5      bank 13
6       231.552 to 263.952  bank 6      bank 14
7       269.856 to 302.256  bank 7      bank 15
======  ==================  ==========  ==========

The columns stand at a pitch of 38.4 um on average, with channels of
5.904 or 6.048 um between them. The floorplan stage stops if eight banks
and their channels do not fit west of the keep-out, and the north row
ends 8.9 um short of it.

===========  ========================  ======================  ===================================
Region       x                         y                       Contents
===========  ========================  ======================  ===================================
south row    1.152 to 302.256          1.08 to 87.48           banks 8 to 15, west to east
band         1.08 to 372.384           87.48 to 161.46         front-end macros and logic,
                                                               compactor, crossbar root, join,
                                                               list loader, spine, clock trunk
north row    1.152 to 302.256          161.46 to 247.86        banks 0 to 7, west to east
southeast    302.256 to 373.464        0 to 87.48              CSR block, record output, swath
                                                               control, south pins
northeast    302.256 to 373.464        161.46 to 186.948       top cells
             302.256 to 311.202        186.948 to 249.210
keep-out     311.202 to 373.464        186.948 to 249.210      no cells, no routing on M1 to M5
===========  ========================  ======================  ===================================

The band is 73.98 um high. The sketch gives the real coordinates, but its
height is not to scale. ``LB`` marks a pair of line-buffer macros and
``0 1`` the pair of rule lanes 0 and 1::

                                                              x=311.2
  y=249.2   +-----+-----+-----+-----+-----+-----+-----+-----+-+---------+
            |  0  |  1  |  2  |  3  |  4  |  5  |  6  |  7  | |keep-out |
            |     |     |     |     |     |     |     |     | |         |
            |     |     |     |     |     |     |     |     | +---------+ y=186.9
  y=161.5   +-----+-----+-----+-----+-----+-----+-----+-----+-----------+
            | north strip: spine, taps of banks 0 to 7                  |
  pix_ ->   | [LB ]   [LB ]   [0 1]   compactor [2 3]    [4 5]   [6 7]  |
            | south strip: spine, taps of banks 8 to 15                 |
  y=87.5    +-----+-----+-----+-----+-----+-----+-----+-----+-----------+
            |  8  |  9  | 10  | 11  | 12  | 13  | 14  | 15  | CSR,      |
            |     |     |     |     |     |     |     |     | records,  |
            |     |     |     |     |     |     |     |     | swath     |
  y=0       +-----+-----+-----+-----+-----+-----+-----+-----+-----------+
            x=0                                             x=302.3     x=373.5

The north row's channels take the load bus down to the band and hold the
``load_`` port registers. The south row's channels have no rows, because
logic placed there crowded the vertical layers where the channels meet
the band. The band has no rows in the 8 um in front of a bank's pins, since the
wires of its 290 or so pins fan out there.

Middle band
-----------

The band holds the twelve 256 x 64 macros in six back-to-back pairs, pins
facing out, each pair 33.44 x 42.00 um. The west macro of a pair is
placed N and the east one FN.

====  ========================  ==================
Pair  Macros                    x
====  ========================  ==================
1     line buffer 0 and 1       10.314 to 43.754
2     line buffer 2 and 3       62.208 to 95.648
3     rule lanes 0 and 1        114.048 to 147.488
4     rule lanes 2 and 3        225.936 to 259.376
5     rule lanes 4 and 5        277.830 to 311.270
6     rule lanes 6 and 7        329.724 to 363.164
====  ========================  ==================

Every pair stands at y 106.416 to 148.416, 3 um north of the band's
middle, because the strip south of the pairs carries the wires to the
southeast pins. That leaves a strip of 18.9 um below the pairs and one of
13.0 um above them. Three pairs stand on each side of a 60 um gap at the
middle of the die. Each side's pairs are spread evenly over their stretch
of the band, the east pairs up to the core's east edge under the
keep-out, which leaves about 18.4 um between neighbouring pairs and
78.4 um between pairs 3 and 4. That space holds the compactor with the
crossbar root, the join and the record collector. The lane logic stands
between the pairs.

The spine runs east and west from the compactor in the strips north and
south of the macros and through the gaps between the pairs. The north
strip feeds the taps of the north row and the south strip those of the
south row. The spine carries the crossbar, the take pulses and busy bits,
the outcome paths, the resolutions, the load bus and the record chain.
Wires that cross the pairs go over them on M5 to M7. The middle of the
die is about 170 um from the farthest bank column.

The clock trunk runs along the middle of the band at y 124.47, with a tap
for each bank column and one more for the east end. A trunk buffer that
would land on a macro moves to the strip above or below it.

Outside the banks and the band's macros, the die less the keep-out leaves
35,978 um2 for the top's own cells. The placer spreads them at a target
density of 0.50, so they reach into the north channels and the east end
as well as the band.

Macros
------

Every macro keeps orientation N, FN, S or FS, because its pins are on M4
along its west edge. The south row's banks are placed N and the north
row's banks FS, so that every bank's pins face the band.

Pins
----

Every port but the two clocks has a register next to its pin.

=====  ================================================  ====================  ======  ====
Edge   Ports                                             Stretch               Layers  Pins
=====  ================================================  ====================  ======  ====
west   ``pix_tdata[7:0]``, ``pix_tvalid``,               y 87.48 to 161.46     M4      13
       ``pix_tready``, ``pix_tlast``, ``pix_tuser``,
       ``clk``
north  ``load_tdata[127:0]``, ``load_tvalid``,           x 1.08 to 311.202     M3, M5  131
       ``load_tready``, ``load_tlast``
south  ``scan_en``, ``scan_in[15:0]``,                   x 308.28 to 318.28    M3, M5  33
       ``scan_out[15:0]``
south  ``dfct_*`` (67), ``csr_*`` (107), ``bus_clk``,    x 318.28 to 372.384   M3, M5  177
       ``rst_n``, ``bus_rst_n``
east   none                                                                            0
=====  ================================================  ====================  ======  ====

In the current build the west pins stand at y 100.3 to 127.6 and the load
pins at x 148.8 to 278.5, over bank columns 4 to 7. The scan pins take
the west end of the south stretch, next to the cells of the southeast
corner, because the chains are stitched after placement. The east and
north sides of the keep-out lie on the die edge and carry no pins.

Clock tree
----------

The ``clk`` pin is at the west end of the band. A trunk of BUFx16f buffers
runs from it along the middle of the band: two repeaters to the trunk's
centre, at most 80 um apart, then two branch buffers, each of which drives
the tap buffers of four bank columns, and a tap for the east end beside the
last column's. Every sink is hung on the tap of the column that it stands
in, the banks among them, and the tree builder makes each column's tree
below its tap. It builds the trees behind the clock gates first, and then
the column's own, balanced against those trees and against the banks'
insertion delay from their timing views. Every tree's root is a BUFx16f,
like the trunk's stages, which drive long wires and many loads. Against
BUFx12 cells there, they brought the flow's mean arrival at the registers
from 434 to 396 ps at SS. The early taps are then delayed
by BUFx2 buffers in front of them, about 15 ps each at SS, each only while
a whole buffer still fits below the latest column's mean arrival. A
column's mean counts each bank's clock pin plus its insertion delay for the
bank's 1,020 registers, since a few top flops of one column otherwise set
the target for every other column.

A clock gate is placed by its enable logic, which can lie far from its
registers, and its gated tree then ran out to them and back, up to 229 ps
deep at SS behind the gate. Every other register was delayed to meet it.
Each gate is therefore moved to the middle of its registers before the
trunk is built, so that it hangs on the tap of their column. Copies of the
gates in each further column of their registers brought sign-off's mean
arrival from 405.3 to 395.7 ps on otherwise equal builds, but the
equivalence of the routed top to its RTL found no relation between its
registers through the copies in 39 minutes, where it proves the top in
9 s without them, so no gate is copied.

Some gates still have registers that placement spreads over most of the
die (the window, wait and build gates of the front end, its late gates and
the compactor's window gates). Their trees take 140 to 230 ps, and their
depth moved by up to 66 ps between builds that differed only in detail.
Hung on a tap, such a gate set its column's depth, and every other tap was
padded to meet that column, which moved the mean arrival by 27 ps and the
clock power by 1.5 mW between two such builds. A gate whose registers span
more than three column pitches (114.9 um) is therefore taken off its tap
before the column trees are built. Once the taps are balanced, it is fed
through a trunk buffer of its own from the nearest trunk net above its tap
that can still meet the taps' target, and padded with BUFx2 steps like a
tap. A tap whose registers arrive more than one tree level (20 ps) after
the median tap is fed one trunk stage earlier in the same way, so that the
banks and each column's own registers set the target and no single deep
column does.

The memories' clock pins are taken off the clock before the tree is built
and hung on it afterwards, so that the tree builder does not clock them
apart from the registers. Each memory asks for 50 ps of hold at every input
at every corner, and clocked with the registers that write it, it needs
about two delay cells on each input. A memory is therefore hung higher in
the tree than the leaf beside it, by as many levels as its paths allow:

=======================================  ======  ===========================================
Memory clock                             Levels  Setup of the paths it moves, at SS
=======================================  ======  ===========================================
front-end memories (12), top             3       every input over 140 ps, every read over 120 ps
claim store write port, bank             2       write address, data and mask over 200 ps
entry store, bank                        1       address about 30 ps after the tree
claim store read port, bank              0       read address about 25 ps, the bank's least
=======================================  ======  ===========================================

``bus_clk`` is delayed at its root to meet the ``clk`` flops within 40 um
of the ``bus_clk`` flops, at the CSR block.

The tree's targets are:

=================================================  =========================================
Item                                               Target
=================================================  =========================================
mean ``clk`` arrival at the top's registers, SS    at most 400 ps, by the sign-off measure
skew within a column, SS                           20 ps, the tree builder's limit
column means after the taps are delayed            within one delay buffer (about 15 ps at SS)
port registers                                     within the sign-off limit of their mean,
                                                   5% of the period (35.7 ps), at every corner
clock slew                                         the kit's limits at SS, 60 ps at clock pins
                                                   at TT
=================================================  =========================================

Sign-off's mean arrival counts the top's own registers only, never a
bank's registers or a macro's clock pin: the 10,032 ``clk`` flops and the
``clk`` scan lock-up latch, 10,033 pins. It takes each pin's arrival as the
mean of its early and late arrival, which largely cancels the derate of
5% either way, on its own extraction of the final layout. The clock report of
``make top-clocks`` counts the same flops without the latch, and neither
counts the 48 spare flops, whose clock pins are tied low. The report's
column table gives the late arrival alone, so it reads about 22 ps above
sign-off at SS. Its last lines give the mean of early and late on the
flow's parasitics. On the release build of c13f998 at SS:

================================================  ======  ===============
Measure                                           Pins    Mean ``clk``
                                                          arrival
================================================  ======  ===============
report, late arrival (column table)               10,032  395.7 ps
report, mean of early and late                    10,032  368.8 ps
the same, with sign-off's parasitics              10,032  373.3 ps
sign-off (``clock_arrival_clk``)                  10,033  373.3 ps
================================================  ======  ===============

The 400 ps target applies to sign-off's figure. The report's mean of
early and late comes within 5 ps of it, and its late figure does not
stand for it.

Spare cells
-----------

Every level carries clusters of spare cells for changes made in metal and
via layers only. A cluster holds two SDFH scan flops, four inverters, two
buffers, four NAND2, four NOR2, one AOI22, one OAI22, one XOR2 and one
tie-high and one tie-low cell, 21 cells of the smallest RVT sizes. Its
gate inputs are tied to its own tie cells (NAND2, AOI22 and OAI22 inputs
high, the rest low) and its outputs are left open. The spare flops' data,
scan and clock pins are tied low, so they load no clock tree and join no
chain. Spare gates, ties and tie nets are held from repair and resizing,
while the spare flops are left free, because a held flop stops the tree
builder. Spares are in no synthesized netlist.

About 1.5% of a level's synthesized cells, as synthesis counts them, are
spares. The top's count moves with the bank's views, against which it is
synthesized:

==========  ==================  ========  =============  ==============
Level       Synthesized cells   Clusters  Spare cells    Share
==========  ==================  ========  =============  ==============
top         33,754 to 34,592    24        504            1.46 to 1.49%
bank        3,760               4         84             2.2%
==========  ==================  ========  =============  ==============

The bank takes four clusters instead of the 2.7 that its share gives, one
every 21 um along its 85 um logic column, so that every unit of the bank
has a cluster within 10 um.

The place stage inserts the clusters after the chains are stitched,
finding each unit's registers by the first part of their names. At least
three clusters go among the CSR registers and three in the southeast
corner (x 302.256 to 373.464 um, y 0 to 87.48 um), where the CSR block,
the record output and the swath control lie and where a late change of
the CSR map falls. Every unit then gets a cluster within 25 um of its
middle register, and the rest are spread by register density (seeded on a
50 um grid and moved to the centres of their registers). The stage writes
a record of every spare with its master, place and tie connections, and
``make spares-check`` finds every spare of the routed bank, the routed top
and each revision as recorded. Stepping B1's spares taken over by ECO 3
keep their masters and places, and lose their ties.

Port budgets of the bank
------------------------

Every input and output of the bank has a maximum delay of 428 ps in
``func`` (60% of the period, for the top's side of the path across the
band) and 5 ns in ``shift``, and every output a minimum delay of 0 ps, all
counted from the bank's clock reference, the register nearest the bank's
mean clock arrival. The minimum delay of each input group comes from the
routed top. In the routed top, the top's hold slack at a bank pin, timed
against the bank's views, less the bank's own hold slack from that input
with no minimum delay, is the most that the input's minimum delay can be,
because the bank's internal paths, its hold requirement and the clock tree
below its clock pin are the same in both and cancel. The top's launch
clock, the late capture clock and pessimism removal are those of the
timing itself. Each group's minimum delay is the least of these figures
over its pins and the 16 banks, less 10 ps, rounded down to 5 ps, and the
same in both modes. ``make bank-budgets`` (``scripts/bank_input_budgets.tcl``)
gives the figures of a build and fails where a group arrives below its
minimum. Set ``BUDGET_TOP_DIR`` to check another revision's routed top
(``build/flow/eco1``, for instance). ``make signoff`` checks stepping A and
every ECO revision, and ``make bank-budgets-fault`` shows that the check
fails on a copy of the minimums that raises ``scan_in``'s to the next 5 ps
above its arrival.

The arrivals move with each build of the top, since the top is
synthesized against the bank's views and placed again. Over the first five
builds with the reworked clock tree they moved by up to 22 ps, and
``rst_n``'s from 46 to 156 ps. Each group's minimum is therefore the least
arrival over those builds less 10 ps, rounded down to 5 ps, and ``rst_n``,
one pin, keeps a minimum of 0 ps. The first top with spare cells delivered
``scan_in`` to bank 15 at 26.7 ps, below its minimum of 30 ps, and the
check failed there, so ``scan_in``'s minimum follows the same rule from
that build (15 ps). The outputs keep 0 ps, and no hold cell of the bank
serves an output. On the release's layouts ``make bank-budgets`` gives
each group's arrival in the last columns, every one at or above its
minimum.

=================  =============  ===============  =============  =============
Input group        Least arrival  Minimum delay    Release 1.1    Release 1.2
                   (ps)           (ps)             arrival (ps)   arrival (ps)
=================  =============  ===============  =============  =============
``ld_data``        41.8           30               46.1           55.1
``lk_data``        43.0           30               40.1           57.7
``scan_in``        26.7           15               34.6           54.7
``scan_start``     43.1           30               44.6           56.0
``ld_word``        49.1           35               57.8           62.1
``ld_we``          52.7           40               57.5           64.4
``lk_valid``       54.4           40               66.5           64.6
``rec_ready``      55.4           45               73.6           74.8
``res_commit``     60.0           50               69.4           71.1
``res_valid``      68.2           55               80.3           74.1
``rst_n``          45.5           0                52.8           85.7
=================  =============  ===============  =============  =============

Routing layers and power grid
-----------------------------

=========  ==========================================  ============================
Layer      Top (``fde``)                               Bank (``fde_bank``)
=========  ==========================================  ============================
M1, M2     rails and signal                            rails and signal
M3 to M5   signal, M5 straps outside the banks         signal, M5 straps and
                                                       supply pins
M6, M7     signal over banks and macros, M6 and M7     not used
           straps
M8, M9     power mesh, supply pins on M9               not used
=========  ==========================================  ============================

The top's straps are set in ``flow/fde/setup.tcl`` and built by
``flow/fde/pdn.tcl``. Each strap is a VDD and VSS pair, and the spacing
is the gap between the two.

=====  ===========  ==========  ============  ==========  ================================
Layer  Direction    Width (um)  Spacing (um)  Pitch (um)  Joins
=====  ===========  ==========  ============  ==========  ================================
M1     along rows   0.018                     row         cells' supply pins
M2     along rows   0.018                     row         M1 rails
M5     north-south  0.12        0.24          2.4         M2 rails, memories' M4 pins
M6     east-west    0.288       0.096         5.4         M5 straps, banks' M5 supply pins
M7     north-south  0.544       2.456         12.5        M6 and M8
M8     east-west    1.5         1.5           6.25        M7 and M9
M9     north-south  1.5         1.5           6.25        supply pins
=====  ===========  ==========  ============  ==========  ================================

M6 and M8 both run east to west, so narrow M7 straps join them, each M7
pair under an M9 pair. M8 and M9 carry no signal, so their pairs stand at
6.25 um. The vias from M6 up to M9 use a wider cut pitch than the default
arrays, which break the kit's via spacing rules there. The mesh covers the
die, and its M9 straps take the supplies from the chip's bumps.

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

The analysis feeds the top's mesh at the chip's bumps, on a 50 um grid for
each supply with the VSS bumps 25 um north of the VDD bumps. Each bump is
a 16 um pad over the M9 straps of its supply, which it feeds at three
points 8 um apart. ``scripts/bump_sources.py`` writes these points into
the sign-off configuration.

To the power that the macros' Liberty views state, the analysis adds
1.4 mW for each 256 x 128, 0.9 mW for each 256 x 64 and 0.3 mW for each
32 x 46 macro, 38.0 mW for the 44 macros. The cells' power comes from the
activity of the testbench's sustained workload. Both rest on the kit's
abstract SRAM models, so the IR figures are estimates.

Four-bank derivative
--------------------

The derivative ``fde4`` has a die of its own around four copies of the
same bank. One row of four banks stands along the north edge, mirrored to
face the band below it, and the band runs the whole width of the die
along the south edge. Pixels enter at the band's west end and move east
through the line buffer's two pairs and the first rule lanes' two pairs.
The last rule lanes' two pairs stand stacked between the last bank and
the keep-out. The band's east end under the keep-out, next to the south
pins, is left to the CSR block, the record output, the swath control and
the compactor, and the crossbar's root stands under the middle of the
bank row. Its settings are in ``flow/fde4/setup.tcl``, on top of the top's,
and its floorplan in ``flow/fde4/floorplan.tcl``. The other stages run the
top's scripts.

The outline was derived from the derivative's first synthesis in the same
way as ``fde``'s, from 4,111.3 um2 of top cells, the twelve 256 x 64
macros at their outline (8,426.9 um2) and the four banks at their timing
view's area (8,742.8 um2), 21,281.0 um2 in all. At 55% of 23W^2/36 this
gives W = 246.09 um, rounded as before.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
die                                    246.240 x 164.160 um, 40,423 um2
keep-out                               41.040 x 41.040 um, x 205.200 to
                                       246.240, y 123.120 to 164.160
die less the keep-out                  38,738 um2
synthesized design                     21,281 um2, 54.9%
core                                   x 1.08 to 245.160, y 1.08 to 163.080
bank row, placed FS                    y 76.410 to 162.810, x 1.152,
                                       39.456, 77.904 and 116.352
band                                   y 1.08 to 76.410
band pairs, y 14.880 to 56.880         line buffer x 10.314 and 62.262,
                                       rule lanes 0 to 3 x 114.210 and
                                       166.158, each 33.44 um wide
stacked pairs, x 160.218 to 193.658    rule lanes 4 and 5 y 77.760 to
                                       119.760, lanes 6 and 7 y 119.904
                                       to 161.904
CSR column                             x 205.200 to 245.160, under the
                                       keep-out
=====================================  ====================================

A bank row and a band cannot hold six pairs side by side at this size, so
two of them stand stacked. The band's pairs stand 18.5 um apart, with
9.234 um between the west pair and the core's edge, because the
sixteen-bank top routed with 18.4 um between facing pairs and 9.2 um at
the core's edge. Spread evenly up to the CSR column, they stood 17.6 um
apart and the floorplan check failed. The stacked pairs have 11.5 um to
the last bank and to the keep-out. The floorplan check measures every
pin edge's channel on both tops.

The band's pairs stand 3 um south of the band's middle, because the
strip north of them holds the compactor's window, the crossbar and the
wires to the banks' pins. The channels between banks keep their rows, and
the placer puts every ``load_`` port register there. It spreads the top's
cells at a target density of 0.50 and places no unit by a guide. In the
first pass it put the compactor's FIFO under the keep-out, east of the
stacked pairs, where the eight lanes' outputs meet, with the CSR block and
the swath control just west of it and the record output in the south
strip next to the south pins. The cells below are those that keep their
unit's name, its registers and clock gates:

========================  =========  ==================  ==================
Unit                      Cells      Median x, y (um)    Spread of x (um)
========================  =========  ==================  ==================
compactor FIFO            1,800      218.0, 69.1         204 to 231
compactor window          240        145.0, 65.3         118 to 194
crossbar                  712        90.0, 64.5          41 to 155
collector ring            1,280      108.8, 13.5         74 to 156
record output             477        171.2, 7.6          134 to 203
CSR registers             222        196.8, 28.2         188 to 204
list loader               285        75.1, 131.5         37 to 204
========================  =========  ==================  ==================

=====  ================================================  ====================  ======
Edge   Ports                                             Stretch               Layers
=====  ================================================  ====================  ======
west   ``pix_*``, ``clk``                                y 1.08 to 76.68       M4
north  ``load_*``                                        x 1.08 to 148.68      M3, M5
south  ``scan_*``                                        x 175.16 to 185.16    M3, M5
south  ``dfct_*``, ``csr_*``, ``bus_clk``, ``rst_n``,    x 185.16 to 245.16    M3, M5
       ``bus_rst_n``
=====  ================================================  ====================  ======

The clock trunk runs along the middle of the band at y 38.74, with a tap
for each bank column, one more column at the banks' pitch east of the
row, and a tap for the east end, six in all. With the east end on one
tap its registers arrived 43 ps after the bank columns' at SS, and the
banks' registers 25 ps before the top's, which left flat timing 9.3 ps
short of hold at FF on the port paths. The column trees, the spread clock
gates and ``bus_clk`` are balanced as in ``fde``.

The power grid has the top's straps and mesh on the smaller die, with the
keep-out free of M1 to M5, and ``scripts/bump_sources.py`` writes the
derivative's bump points from both settings files into
``signoff/fde4_power.toml``. The top's share of the drop stays 2.0%.

Chain k for k from 0 to 3 runs from a top flop beside its scan pins
through bank k's own chain, 1,022 flops. Chains 4 to 15 run through top
flops alone, cut into stripes from west to east with equal counts, 707 or
708 flops each, so no chain is longer than a chain through a bank. Chain
15 holds the ``bus_clk`` segment between its lock-up latches, as in
``fde``. The 17 spare clusters (357 cells) follow the top's rules, three of
them among the CSR block's registers and three in the CSR column.

``runs/fde4_first_pass.rst`` gives the derivative's figures from its first
sign-off run.
