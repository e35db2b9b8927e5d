Hold and clock recovery
=======================

Hold repair and the clock tree take a share of the area and power of both
levels. This record gives that share at release 1.0, before any recovery, and
after it at release 1.1. The scripts that made the figures
read only the flow's naming of its cells (``hold`` and a number, the HB
delay cells, ``clktrunk_``, ``clkdelay_`` and ``clkbuf_``), so you can run
them unchanged on a recovered layout and its sign-off run.

What was measured
-----------------

Every figure comes from release 1.0's routed build of commit 7fd5838: the
routed bank and stepping A's routed top (``final.odb``, ``final.def``,
``final.spef``), the bank's timing views, and the release run's sign-off
reports of both levels (``build/signoff/fde_bank`` and ``build/signoff/fde``).
The final DEF of each level has the SHA-256 that its sign-off report lists
as an input, and ``power_split.py`` stops if it does not. No layout was
rebuilt. Where the stage stamps of a build are out of date, keep make from
rebuilding by passing ``-o`` with each routed database and bank view, for
example ``make -o build/flow/fde/final.odb ... top-holds``.

==================  ===================================  =============================================  =======
Target              Script                               Writes in ``build/flow/LEVEL/reports``          Seconds
==================  ===================================  =============================================  =======
``bank-holds``      ``scripts/hold_cells.tcl``           ``hold_cells.rpt``, ``hold_cells.tsv`` and     2.4
                                                         ``hold_cells_worst.rpt``
``top-holds``       the same, with ``HOLD_CELLS_LEVEL``  the same at the top                            12.7
``clock-segments``  ``scripts/clock_segments.tcl``       ``clock_segments_SS.rpt`` and ``_FF.rpt``      104.6
``power-split``     ``scripts/power_split.py``           ``power_split.rpt`` of each level              1.6
==================  ===================================  =============================================  =======

The hold script times the level at SS and FF in both modes with its SPEF.
The top reads its banks through their SS and FF Liberty views. The bank's
report is byte for byte the one that the script wrote before it learnt the
top. The clock script times the top's functional mode at one corner, with
propagated clocks and the routed SPEF, and reads the DEF, since the open
timer cannot read the layout tool's database. The power script reads the
sign-off reports. It judges nothing, and only refuses a report, table or
list that does not belong to the layout.

Each script stops with FAIL and exit 1 when a file, a figure or a section
that it needs is missing, and when it finds no hold cell, no sink of a
kind, or a trunk cell of unknown name. Each was seen to do so. The hold
script failed on the placed top, which has no SPEF, and on a copy of the
placed bank, which has no hold cell. The clock script failed on a bank view
without its clock tree paths, and the power script on ECO 2's layout
against stepping A's report.

Hold cells
----------

A hold cell is a cell named ``hold`` and a number, or an HB delay cell,
which the flow bars outside hold repair. Worst hold is the least slack over
SS and FF and both modes at the endpoints that a group's cells feed. The
worst paths in ``hold_cells_worst.rpt`` all lie at FF. The endpoint
"scan input" is a register's SI pin, "scan enable" its SE pin.

=====================  ===================  ===================
Figure                 Bank, before         Top, before
=====================  ===================  ===================
Hold cells             1,017                4,525
Named hold<N>          1,017                4,524
HB delay cells         1,005                4,411
Area                   71.41 um2 (9.5%)     307.54 um2 (4.1%)
Worst hold, level      +11.1 ps             +10.1 ps
=====================  ===================  ===================

Area shares are of the level's ``cell_area_um2`` in its sign-off report.
With 16 banks the die holds 20,797 hold cells of 1,450.1 um2, 7.5% of
the 19,451 um2 of standard cells at both levels. The top's one HB cell not
named ``hold`` is ``load_slew43791``, a placement buffer that hold repair
resized. The top's stage logs count 2,065 hold buffers at the clock tree
stage and 2,451 at global routing, and the route stage repaired no hold.
That is eight fewer than the cells named ``hold``, and where those eight
came from was not traced.

From ``build/flow/fde/logs/hold_cells.log``::

    hold cells: 4525 cells in build/flow/fde/final.odb, 4524 named hold*, 4411 HB delay cells
    hold cells: 307.54 um2 of cells
    hold cells: worst hold slack of the level 10.1 ps

Top, by group:

==================  =========================  =====  =========  ==========
Endpoint            Startpoint                 Cells  Endpoints  Worst hold
==================  =========================  =====  =========  ==========
memory pin          register                   1,653  833        +18.2 ps
register D          register                   1,303  814        +14.4 ps
scan input          register                   898    578        +11.0 ps
register D          ``load_*``                 381    129        +21.3 ps
register D          bank output pin            93     43         +40.2 ps
register D          ``csr_*`` and register     66     58         +13.2 ps
scan input          ``scan_*``                 43     16         +22.7 ps
register D          ``dfct_*`` and register    23     133        +30.5 ps
register D          ``pix_*``                  21     9          +22.6 ps
register D          ``csr_*``                  19     21         +16.9 ps
register D and SI   register                   11     25         +23.4 ps
memory pin and SI   register                   4      8          +46.1 ps
register D          ``rst_*``                  3      1          +38.9 ps
memory pin and D    register                   2      2          +27.1 ps
register D          ``bus_*``                  2      1          +17.4 ps
register D          bank output pin and        2      1          +53.9 ps
                    register
register D          ``load_*`` and register    1      1          +29.0 ps
==================  =========================  =====  =========  ==========

Input startpoints are grouped by the prefix of the port's name, as the
top's constraints budget them. The timer starts a path out of a bank at
the bank's clock pin, through the clock-to-output arc of its view. No hold
cell at the top feeds a bank input pin or an output port, and none is fed
from a memory output.

Bank, by group (the same report as in the record "Bank clock tree and
routing", section "Hold cells of the signed-off netlist", which gives the
bank's causes):

==================  ========================  =====  =========  ==========
Endpoint            Startpoint                Cells  Endpoints  Worst hold
==================  ========================  =====  =========  ==========
register D          input port                539    238        +15.1 ps
memory pin          register                  240    222        +25.2 ps
scan input          register                  210    205        +20.1 ps
register D          input port and register   8      6          +22.6 ps
scan enable         input port                7      333        +22.6 ps
memory pin          memory and register       6      7          +29.8 ps
scan input          input port                4      1          +28.2 ps
register D          register                  2      2          +31.5 ps
register D and SI   register                  1      2          +30.1 ps
==================  ========================  =====  =========  ==========

At the top, the three largest groups (3,854 cells) start at registers and
end at memory pins, D pins and SI pins. In the worst path of the memory
group and of the scan group the launching register hangs on the east tap
and the capturing pin on the tap of the last bank column, so the two clock
paths share only the trunk down to ``clktrunk_centre_1_1``. Each side's
column tree, 140 to 150 ps at FF, is then timed early at launch and late at
capture, and pessimism removal gives back only the 15.1 ps of the shared
trunk. A memory also asks for 50 ps of hold. From
``hold_cells_worst.rpt``, memory group, mode ``func`` at FF::

    15.6  285.6 ^ clkbuf_leaf_20_clknet_trunk_east/Y (BUFx12_ASAP7_75t_SL)
     2.2  287.8 ^ u_front_end.g_lane[4].rule_lane.memory_enable_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    44.1  331.9 ^ u_front_end.g_lane[4].rule_lane.memory_enable_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    14.6  346.5 v _35573_/Y (INVx2_ASAP7_75t_R)
    45.7  392.2 v hold51526/Y (HB2xp67_ASAP7_75t_R)
     0.5  392.7 v u_front_end.g_lane[4].rule_lane.rule_memory.memory/ce_in (fakeram_256x64)
    ...
    25.6  164.4 ^ clkdelay_clktrunk_centre_1_1_148176/Y (BUFx4_ASAP7_75t_SL)
    ...
     3.9  331.5 ^ u_front_end.g_lane[4].rule_lane.rule_memory.memory/clk (fakeram_256x64)
     8.0  339.5   clock uncertainty
   -15.1  324.4   clock reconvergence pessimism
    50.0  374.4   library hold time
          18.2   slack (MET)

The scan group's worst path has the same shape, from
``u_compactor.head_y_q[5]`` (clocked at 282.5 ps, behind a clock gate on
the east tap) to the SI pin of ``u_crossbar.tap_data_q[725]`` (329.7 ps),
with 8.1 ps of library hold and +11.0 ps of slack.

Clock insertion by segment
--------------------------

``clock_segments.tcl`` traces each clock pin back to its port and gives
each cell, with the wire into it, to a segment by its name:

- port to centre: ``clktrunk_feed_*`` and ``clktrunk_centre``
- centre to tap: the deeper trunk levels ``clktrunk_centre_*`` and
  ``clktrunk_east``
- tap padding: ``clkdelay_clktrunk_*`` in front of the taps, and
  ``clkdelay_bus_clk*`` on ``bus_clk``
- column tree: every other cell, from the tap's output to the pin, clock
  gates included

The bank's own insertion is the mean of the early and late clock tree
paths of its Liberty view, as the flow balances the banks. Figures are the
late arrival in ps, as mean (least to most) over the pins of a kind. A pin
whose path has no cell of a segment counts with 0 ps there, so the means
add up to the mean arrival. "Absent" means that no pin of the kind passes
through the segment. 6,416 of the 10,032 ``clk`` registers and 9 of the 12
memories sit behind tap padding.

At SS:

===============  ======================  ======================  ======================  ======================
Segment          ``clk`` registers       ``bus_clk`` registers   Bank clock pins         Memory clock pins
===============  ======================  ======================  ======================  ======================
Port to centre   111.5                   absent                  111.5                   111.5
Centre to tap    122.3 (108.6 to 135.6)  absent                  113.1 (108.6 to 117.9)  118.1 (108.6 to 135.6)
Tap padding      36.2 (0.0 to 69.5)      426.5                   52.8 (36.9 to 69.5)     37.4 (0.0 to 69.5)
Column tree      224.9 (200.2 to 255.4)  75.2 (73.9 to 76.1)     61.5 (53.7 to 87.7)     233.5 (215.5 to 263.0)
Arrival at pin   495.0 (475.0 to 514.0)  501.6 (500.3 to 502.6)  338.9 (322.5 to 354.0)  500.5 (487.3 to 511.5)
Bank insertion                                                   130.6
Pin + insertion                                                  469.5 (453.1 to 484.6)
===============  ======================  ======================  ======================  ======================

At FF:

===============  ======================  ======================  ======================  ======================
Segment          ``clk`` registers       ``bus_clk`` registers   Bank clock pins         Memory clock pins
===============  ======================  ======================  ======================  ======================
Port to centre   72.6                    absent                  72.6                    72.6
Centre to tap    85.0 (74.9 to 95.1)     absent                  78.0 (74.9 to 80.6)     81.7 (74.9 to 95.1)
Tap padding      23.7 (0.0 to 44.7)      270.9                   34.5 (25.6 to 44.7)     24.5 (0.0 to 44.7)
Column tree      141.0 (124.2 to 167.7)  48.9 (46.6 to 49.9)     40.7 (35.5 to 57.8)     148.2 (135.7 to 169.2)
Arrival at pin   322.4 (308.6 to 335.5)  319.8 (317.5 to 320.8)  225.8 (214.8 to 236.6)  327.0 (317.9 to 336.9)
Bank insertion                                                   81.4
Pin + insertion                                                  307.2 (296.2 to 318.0)
===============  ======================  ======================  ======================  ======================

The column trees take the largest part of a register's or memory's
insertion (45% and 47% at SS), and ``bus_clk`` spends 426.5 ps of its
501.6 ps in its 19 delay buffers to meet ``clk``. The cells on the traced
paths:

===============  =====  ========
Segment          Cells  Area um2
===============  =====  ========
Port to centre   3      0.70
Centre to tap    15     3.50
Tap padding      36     3.67
Column tree      1,404  339.22
===============  =====  ========

From ``build/flow/fde/logs/clock_segments_SS.log``::

    clock segments: timing SS on build/flow/fde/final.def with build/flow/fde/final.spef, bank insertion 130.6 ps
    clock segments: clk registers: 10032 pins, mean arrival 495.0 ps
    clock segments: bank clock pins: 16 pins, mean arrival 338.9 ps

Power by level
--------------

The sign-off command measures power on the workload run in mode ``func`` at
TT. Its internal, switching and leakage figures are the sums of
``power/instances.tsv``. The total adds to that table the fixed power that
the locked limits give each memory (1.4 and 0.3 mW in the bank, 0.9 mW for
each of the top's 12) and, at the top, each bank's 3.188 mW from the bank's
own run. Shares are of the level's total, and in parentheses of its cells'
power, the total less ``macro_power_mw``. Hold cells are those that the
hold script lists. Clock tree cells are the trunk, delay and tree buffers
by name and the ICG clock gates. At both levels their sum equals sign-off's
clock group.

============================  ==================  ====================
Figure, mW                    Bank, before        Top, before
============================  ==================  ====================
``power_mw``                  3.1876              128.1590
``internal_power_mw``         0.9777              59.9813
``switching_power_mw``        0.2463              4.6623
``leakage_power_mw``          0.2637              1.7142
``clock_power_mw``            0.4292              9.9148
``sequential_power_mw``       0.6384              9.2116
``combinational_power_mw``    0.0122              0.4192
``macro_power_mw``            2.1078              108.6134
Cells' power                  1.0798              19.5456
Hold cells                    0.00153 (0.048%,    0.02019 (0.016%,
                              0.14%)              0.10%)
Clock tree cells              0.4292 (13.5%,      9.9148 (7.7%,
                              39.7%)              50.7%)
Trunk buffers                 absent              0.3336 (18 cells)
Delay buffers                 absent              0.1248 (36 cells)
Tree buffers                  0.4161 (87 cells)   9.3650 (1,308 cells)
Clock gates                   0.0131 (23 cells)   0.0913 (98 cells)
============================  ==================  ====================

With the 16 banks counted, clock tree cells draw 16.78 mW of the die's
128.16 mW (13.1%) and hold cells 0.045 mW. Recovering hold cells will
therefore gain area rather than power, and the clock tree holds the power
to be recovered.

From ``build/flow/fde/reports/power_split.rpt``::

    hold cells                                               4525 cells    0.02019 mW   0.016% of the total   0.103% of the cells' power
    tree buffers                                             1308 cells    9.36504 mW   7.307% of the total  47.914% of the cells' power
    clock tree cells                                          9.91479 mW   7.736% of the total, against sign-off's clock group of 9.9148 mW

Sign-off's size and clock figures
---------------------------------

======================================  ============  ============
Figure (``report.json``)                Bank, before  Top, before
======================================  ============  ============
``placed_cells``                        5,039         45,458
``logic_cells``                         3,756         33,769
``cell_area_um2``                       749.56        7,458.50
``clock_arrival_clk_func_SS_ns``        0.1391        0.4679
``clock_arrival_clk_func_FF_ns``        0.0832        0.3082
======================================  ============  ============

Sign-off's clock arrival is its own figure and was not reconciled with the
segment report's mean register arrival.

What was not measured
---------------------

- The bank's logic-column utilization. No script of the repository gives
  it: ``scripts/check_floorplan.py`` reports the placed area over the whole
  die with the macros' outlines, and on the routed DEF it counts the filler
  cells as well.
- The clock segments of the shift mode, and the segments inside the bank,
  which enter only as its insertion delay.
- The two scan lockup latches' clock paths. Their leaf buffers
  (``clkbuf_leaf_27_clknet_trunk_east`` and ``clkbuf_leaf_6_bus_clk``) are
  in the power split's tree buffers but not in the segment report's cell
  count, which traces registers, banks and memories only.

The recovery of release 1.1
---------------------------

Each cause that the figures above show was mended where it starts, and no
margin was given away: the 21 ps and 8 ps uncertainty, the 5% OCV, the
flow's 10 ps hold margin and its setup margins stand as before, and no
path is constrained away. The floorplan and clocking document gives the
plan, and the design review its eight findings (C1 to C8).

==============================  ===============================================
Cause                           Mend
==============================  ===============================================
bank inputs counted from 0 ps   each input group's minimum delay is its least
                                arrival in the routed top less 10 ps
                                (``make bank-budgets``)
bank memories clocked after     the claim store's write gate hangs two tree
their writing registers         levels above its leaf, the entry store's one
bank chain stitched across      the chain is ordered by clock leaf, the latest
clock leaves                    leaf first, after the tree is built
top's memories clocked with     their clock buffers hang three levels above
their registers                 their leaves
top's gated trees across the    each clock gate stands in the middle of its
band, up to 229 ps deep         registers, on the tap of their column
two binary trunk levels         each branch buffer drives four taps
taps padded past the latest     BUFx2 steps, only while a whole step fits,
column, to a few top flops      and each bank counts for its 1,020 registers
BUFx12 trunk and tree roots     BUFx16f
==============================  ===============================================

The figures below come from the layouts of commit 00e6644, built in the
working folder with the committed sources (the stamps of every stage
matched them), by the same scripts as the figures of release 1.0. The
release run of release 1.1 built the same layouts (see the release record).

Hold cells
~~~~~~~~~~

=======================  ===========  ===========  ===========  ===========
Figure                   Bank, 1.0    Bank, 1.1    Top, 1.0     Top, 1.1
=======================  ===========  ===========  ===========  ===========
Hold cells               1,017        514          4,525        2,231
Area                     71.41 um2    31.62 um2    307.54 um2   144.62 um2
Worst hold, level        +11.1 ps     +10.8 ps     +10.1 ps     +7.1 ps
=======================  ===========  ===========  ===========  ===========

With 16 banks the die holds 10,455 hold cells at release 1.1, against
20,797 at release 1.0 by the same count. The records of release 1.0 gave
5,492 for the top, the buffers that the stage logs counted, and 21,764 in
all; by either count the hold cells fell by more than half. From
``build/flow/fde_bank/logs/hold_cells.log`` and the top's::

    hold cells: 514 cells in build/flow/fde_bank/final.odb, 514 named hold*, 497 HB delay cells
    hold cells: 2231 cells in build/flow/fde/final.odb, 2231 named hold*, 2188 HB delay cells

Bank, by group:

======================  ===============  =====  =========  ==========
Endpoint                Startpoint       Cells  Endpoints  Worst hold
======================  ===============  =====  =========  ==========
register D              input port       344    232        +15.1 ps
memory pin              register         155    132        +22.8 ps
scan enable             input port       6      238        +17.5 ps
memory pin              memory and       5      5          +33.2 ps
                        register
scan input              register         3      3          +21.0 ps
memory pin and enable   register         1      2          +33.2 ps
======================  ===============  =====  =========  ==========

The bank's input cells fell from 558 to 350 (156 on ``ld_data``, 183 on
``lk_data``, 3 on ``ld_word``, 6 on ``scan_en`` and 2 on ``rst_n``), its memory
cells from 246 to 161, and its scan cells from 211 to 3. ``lk_data`` still
takes more than one cell a bit: its capture registers are clocked after
the bank's reference register, and its minimum delay is 30 ps.

Top, by group:

======================  ======================  =====  =========  ==========
Endpoint                Startpoint              Cells  Endpoints  Worst hold
======================  ======================  =====  =========  ==========
register D              register                1,172  745        +22.6 ps
register D              ``load_*``              354    129        +18.4 ps
scan input              register                285    195        +16.1 ps
register D              bank output pin         149    64         +38.8 ps
memory pin              register                119    119        +28.7 ps
register D              ``csr_*`` and register  56     56         +7.1 ps
scan input              ``scan_*``              43     16         +27.4 ps
register D              ``pix_*``               18     10         +19.0 ps
register D              ``csr_*``               13     15         +12.8 ps
others                                          22
======================  ======================  =====  =========  ==========

The memories' group fell from 1,653 to 119 cells and the scan group from
898 to 285. The register group (1,303 to 1,172) is the one that the
recovery moved least: its paths run between columns, whose trees share
only the trunk, so the timer takes each side's column tree early at
launch and late at capture, less the pessimism removal of the trunk. The
``load_*`` group (381 to 354) starts at ports whose budgets count from the
register nearest the mean arrival, and at FF the list loader's registers
are clocked about 36 ps after it (see the integration notes).

Clock insertion by segment
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mean late arrival at the top's 10,032 ``clk`` registers, in ps:

===============  =========  =========  =========  =========
Segment          SS, 1.0    SS, 1.1    FF, 1.0    FF, 1.1
===============  =========  =========  =========  =========
Port to centre   111.5      98.6       72.6       67.3
Centre to tap    122.3      70.3       85.0       49.4
Tap padding      36.2       33.1       23.7       23.1
Column tree      224.9      212.0      141.0      133.1
Arrival at pin   495.0      414.0      322.4      272.9
===============  =========  =========  =========  =========

The banks' clock pins arrive at 262.1 ps at SS (338.9 before) and their
registers, with the bank's insertion of 132.4 ps, at 394.5 ps; the
memories' clock pins at 341.0 ps, 73 ps before the registers around them
(500.5 ps before, with them). ``bus_clk`` spends 338.8 ps in its delay
buffers (426.5 before). The traced clock paths hold 1,511 cells of
356.51 um2 at release 1.1, against 1,458 cells of 347.09 um2: the trunk
and padding have fewer cells, and the column trees more. Sign-off's mean
``clk`` arrival at SS, its own figure, is 386.2 ps against 467.9 ps. From
``build/flow/fde/logs/clock_segments_SS.log``::

    clock segments: clk registers: 10032 pins, mean arrival 414.0 ps

The column trees still take half of a register's insertion: each is
balanced against the banks' insertion of 132 ps and against the trees
behind the clock gates, and a column's few top flops can arrive well after
its banks.

Placed cells
~~~~~~~~~~~~

Sign-off's ``placed_cells`` counts every cell of a level but the taps,
fillers and decaps and the macros and banks. The final DEF of each level
splits it by the flow's names: hold cells (``hold``), clock cells
(``clkbuf``, ``clktrunk``, ``clkdelay``), port buffers (``port_buffer``),
the buffers of timing and design repair (``load_slew``, ``rebuffer``,
``split``, ``wire`` and the like), cells that repair remapped
(``remap``), and the rest, which synthesis made.

=====================  ==========  ==========  ==========  ==========
Group                  Bank, 1.0   Bank, 1.1   Top, 1.0    Top, 1.1
=====================  ==========  ==========  ==========  ==========
synthesized logic      3,750       3,739       33,714      33,797
hold cells             1,017       514         4,524       2,231
repair buffers         126         133         5,616       4,684
clock cells            87          87          1,362       1,415
port buffers           55          62          191         191
remapped by repair     4           6           51          105
``placed_cells``       5,039       4,541       45,458      42,423
=====================  ==========  ==========  ==========  ==========

With 16 banks the placed cells fell from 126,082 to 115,079. What
remains besides the synthesized logic: hold cells on paths between
columns and on the ports, whose budgets count from the register nearest
the mean arrival; the top's repair buffers, most of them on the long nets
across the band and the macro field that setup and slew repair buffer;
the clock trees; and a buffer at every switching port that sign-off asks
for, seven more in the bank since hold cells no longer stand at those
inputs. The top's clock cells grew by 53 while its trunk and padding
shrank, because its column trees came out larger.

Power
~~~~~

=============================  ==========  ==========  ===========  ===========
Figure, mW                     Bank, 1.0   Bank, 1.1   Top, 1.0     Top, 1.1
=============================  ==========  ==========  ===========  ===========
``power_mw``                   3.1876      3.1969      128.1590     128.5052
``clock_power_mw``             0.4292      0.4314      9.9148       10.3187
``sequential_power_mw``        0.6384      0.6437      9.2116       9.0250
``combinational_power_mw``     0.0122      0.0139      0.4192       0.4020
``leakage_power_mw``           0.2637      0.2659      1.7142       1.6980
hold cells                     0.00153     0.00087     0.02019      0.01118
tree buffers                   0.4161      0.4178      9.3650       9.8463
trunk and delay buffers        absent      absent      0.4584       0.3840
=============================  ==========  ==========  ===========  ===========

The power at the workload did not fall: the top's went up by 0.35 mW
(0.27%) and the bank's by 0.009 mW. The hold cells draw almost nothing, so
their recovery gave area and not power, and the top's clock network,
which holds the power that could be recovered, came out 0.40 mW higher:
its column trees have 62 more buffers (1,370 against 1,308), each behind
a BUFx16f root. The trunk and the taps' delay buffers draw less. On run 8
of the table below, whose top differed from the release's only by the
bank's seven port buffers, the sign-off power check read the top's clock
network at 8.86 mW, and its cells' power 1.17 mW below release 1.0's; the
column trees, and with them the clock power, move by that much between
builds. The bank's clock power grew by 0.002 mW, which was not traced further.
Both power targets stay open.

From ``build/flow/fde/reports/power_split.rpt``::

    tree buffers                                             1370 cells    9.84627 mW   7.662% of the total  49.866% of the cells' power
    clock tree cells                                         10.31866 mW   8.030% of the total, against sign-off's clock group of 10.3187 mW

Runs toward the clock target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These builds of the top were made in the working folder between commits
abf7b33 and 00e6644, each judged by ``signoff run signoff/fde.toml --only
timing``. The flow's figure is the mean late arrival at the top's
registers after the clock tree stage; sign-off's is its own mean ``clk``
arrival at SS. Port skew is the functional mode's at SS.

===  ==============================================  =======  ========  ========  ======  =========
Run  Change                                          Flow     Sign-off  Setup     Hold    Port skew
===  ==============================================  =======  ========  ========  ======  =========
1    trunk of four taps a branch, gates copied to    432.9    401.4     +13.8     +11.8   10.6
     each column and placed at their registers
2    the bank rebuilt with its first input budgets   445.6    408.4     +6.3      +12.1   14.2
3    taps delayed only while a whole BUFx4 fits      428.8    391.0     +16.4     +6.3    25.5
4    BUFx2 steps                                     433.5    397.2     -2.7      +12.1   13.6
5    the bank with its final budgets, setup margin   450.1    not run
     at global routing
6    banks counted in the taps                       428.2    395.7     +27.5     +11.7   22.2
7    no gate copies                                  433.7    405.3     +31.8     +5.4    31.7
8    BUFx16f trunk and tree roots                    395.9    359.4     +20.1     +12.3   24.1
9    the bank's bare inputs buffered                 422.7    386.2     +17.4     +6.7    21.8
===  ==============================================  =======  ========  ========  ======  =========

Run 3 left the columns up to a BUFx4 step apart, every register up to
31.6 ps from the mean in ``shift`` and the port registers 25.5 ps in
``func`` (the limit is 35.7 ps), so run 4 took the smallest buffer. Run 4 missed setup by 2.7 ps on ``load_tdata[111]`` to
``u_list_loader.data_q[111]``: the list loader's registers are clocked 50 ps
before the SS reference register and 49 ps after the FF one, so the path
took 250 ps of hold cells at SS and then lost setup on the extracted
wires, and the route stage, which repairs setup to its margin, brought it
back only to +2.8 ps. Global routing now repairs setup to the margin too.
In run 5 a column of four top flops, 28 ps after its own banks, set the
target for every other column, until the taps counted each bank for its
registers in run 6. The copies of the gates gained about 10 ps (runs 6
and 7) but kept the equivalence of the routed top from relating its
registers, so they were dropped. In run 9 the bank changed only by seven port
buffers (see the release record), and the top, synthesized again against
the bank's new views and placed again, came out 27 ps later in the flow's
figure and 27 ps later at sign-off. The top's arrival thus moves by that
much between builds that differ only in detail. Run 9 is the layout of the
release.

Two settings were tried and not taken. A bank with 40 ps less insertion
in its views moved the top's mean by 2.4 ps before the gates were placed
at their registers and by 17.7 ps after, and the bank's own tree with
BUFx16f roots and larger clusters gave at most 4 ps less insertion.
``-no_tree_balance`` changed nothing.
