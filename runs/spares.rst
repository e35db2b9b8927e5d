Spare cells and the base of release 1.2
=======================================

Release 1.2 lays stepping A and B out again with spare cells at both
levels, so that stepping B1 can be made in metal and via layers only
(``eco3_metal.rst``). The same builds carry the clock tree change of
finding J4 and a lower hold margin at the top. This record gives the
spares, the mapping of ECO 3 that was made before the base was laid out,
the clock tree builds, the hold cells, and the figures of the base against
release 1.1.

Spares
------

The place stage of each level inserts clusters of 21 cells after the
chains are stitched (``flow/common/spares.tcl``): two SDFHx1, four INVx1,
two BUFx2, four NAND2x1, four NOR2x1, one AOI22x1, one OAI22x1, one
XOR2x1, one TIEHIx1 and one TIELOx1, all RVT. The floorplan and clocking
document derives the counts and the placing rules.

=============================  ==================  ==================
Figure                         Top                 Bank
=============================  ==================  ==================
Clusters                       24                  4
Spare cells                    504                 84
Spare cell area                55.3 um2 (0.8%)     9.2 um2 (1.3%)
Clusters at the CSR block      3                   n/a
Clusters in the southeast      3                   n/a
Unit's middle register to its  1.1 to 23.2 um      at most 9.4 um
nearest cluster
Cluster size after             at most 8.8 um      at most 6.4 um
legalizing
=============================  ==================  ==================

The figures are those of the release's place stages; 23.2 um is the top's
own four loose registers. Areas are shares of the level's standard-cell
area. The spare gates, ties
and tie nets are held from repair. The flops are not, and the tree builder
left them alone, since their clock pins are tied low. One step had to
change: the scan step's sweep of buffers left without loads took the spare
buffers and inverters, whose outputs are open, and now leaves held cells.

``make spares-check`` compares each routed layout with the place stage's
record (``spares.tsv``) and passed on the bank (84 spares), stepping A, ECO
1 and ECO 2 (504 each), and on stepping B1 with its 21 spares taken over.
``make spares-check-fault`` writes a copy of the routed top with
``spare_05_flop_1`` moved by one site and one with ``spare_11_inv_2``
removed, and the check failed on each, as it must. The sign-off runs raised
nothing on the tied clock pins or the open outputs.

ECO 3 on the planned clusters
-----------------------------

Before the base was laid out again, ECO 3 was mapped onto release 1.1's
stepping B with a stand-in record of three clusters planned on a 15 um
circle around the CSR registers (finding E1). The first mapping copied the
whole new cone of read data bit 2, because its change shows only when the
read address is 0x014 and the new enable is set, which random states never
drew, and it needed four AOI22 against the three that three clusters hold.
The term search now adds the prover's witness of a difference and 255
states near it to its draws. Read data bit 2 then took a term of four
literals on its old net, and the mapping fitted three clusters:

==========================  ===========================================
Spare type                  Used of three clusters
==========================  ===========================================
SDFH                        1 of 6
INV                         9 of 12
NAND2                       7 of 12
NOR2                        4 of 12
AOI22                       1 of 3
OAI22, XOR2, BUF            0
==========================  ===========================================

Every one of the 15,280 register, memory, block and port inputs of the
patched netlist was proved equal to the new netlist's, and a copy of the
patch with two connections swapped was found different. The mix of the plan
was therefore kept. When a type runs short the mapping is made again
without it, and inverters beyond the spares go on NAND2 or NOR2 spares with
joined inputs; a stand-in record with no AOI22 and six inverters was mapped
and proved that way.

ECO 1 and ECO 2 on the new base
-------------------------------

Both ECOs ran again on the spare base with their patches unchanged. The
patch's sweep of gates left without loads skips every spare, and the ECO
step stops on a patch line that names a spare or a spare's net (a patch
with ``remove spare_00_inv_0`` added stopped it). On the first spare
base, ECO 1 ended at -52.7 ps at SS on a path from ``head_pending_q[7]`` to
``g_window[3].entry_q[29]`` through stepping A's cells, which the ECO may
not resize. The ECO step's repairs now also close ends within reach
(``tools/``), and both ECOs met timing.

The first columns are the build of 18e89ba with the clock change and the
bank's ``scan_in`` minimum still at 30 ps, the last those of the release
commit c13f998 (its release run):

=====================  ============  ============  ============  ============
Figure                 ECO 1,        ECO 2,        ECO 1,        ECO 2,
                       18e89ba       18e89ba       c13f998       c13f998
=====================  ============  ============  ============  ============
Cells added            250           147           265           91
Cells removed          63            44            76            49
Resized, moved         0             0             0             0
ECO limit              250 of 300    147 of 300    265 of 300    91 of 300
Spares changed         none          none          none          none
=====================  ============  ============  ============  ============

Clock tree (finding J4)
-----------------------

Two builds of release 1.1's top that differed only in seven bank port
buffers gave sign-off mean ``clk`` arrivals 27 ps apart and clock power of
8.86 and 10.32 mW. Both builds were made again and their trees compared
column by column. Clustering did not differ. The column trees followed the
deepest tree behind a clock gate on their tap, and the gates whose
registers placement spreads over the die had trees whose depth moved with
placement. The tree of the front end's build gate (51 registers from x 77
to 306 um) had 28 buffers in 6 levels and 203.4 ps in release 1.1's build,
and 12 buffers in 3 levels and 137.1 ps in the other. Columns 6 and 7 then
reached 237 ps against 205 to 213 ps, the latest tap set a target of 419.9
against 393.3 ps, and the taps were padded 2 2 2 2 1 1 0 0 1 BUFx2 (west
to east) against 0 0 1 0 0 0 0 0 1. Release 1.1's tree had 1,370 tree
buffers against 1,206.

Two first fixes failed. Hanging every gate back at its tap after the
column trees made the deep gates arrive up to 37 ps late, since they are
deeper than any column, and the east tap, which has no banks, then set a
target of 437 ps. Choosing the gates by their timed tree depth changed the
builder's columns by up to 25 ps. A build with a placement density of 0.51
also showed a column two levels deeper than the rest with no spread gate
in it. The change therefore takes two parts (floorplan and clocking
document): a gate whose registers span more than three column pitches is
fed from the trunk ahead of its tap and padded there, and a tap more than
one tree level after the median is fed a trunk stage earlier.

Flow estimate of the mean ``clk`` arrival at SS after the clock tree stage,
on builds of the top without spares: release 1.1 is built from commit
ebb326b, whose layouts equal those of release 1.1's commit bc0278c, and the
change is commit e161bc5, each built as it stands and with the one
difference named:

=====================================  ========  ========  ============================
Build                                  Mean      Tree      Taps padded, west to east
                                       (ps)      buffers
=====================================  ========  ========  ============================
release 1.1                            422.7     1,370     2 2 2 2 1 1 0 0 1
release 1.1, bank without port         395.9     1,206     0 0 1 0 0 0 0 0 1
buffers
release 1.1, placement density 0.51    431.0     not       3 3 3 2 0 1 0 1 2
                                                 counted
change, no spares                      397.6     1,400     0 1 0 0 0 0 0 0 0, one tap
                                                           fed a stage up
change, no spares, density 0.51        394.1     1,398     0 0 0 0 1 0 0 0 0, two taps
                                                           fed two stages up
=====================================  ========  ========  ============================

Under the density change the mean moved 3.5 ps and the tree by 2 buffers
with the change, against 8.3 ps without it. The bank port buffers of the
original finding were not built again with the change. The routed build
without spares read a sign-off mean of 367.6 ps at SS (``signoff run
--only clocks``), against 386.2 ps at release 1.1, with 2,350 hold cells at
the top against 2,231.

Hold cells
----------

The spare base with the clock change (the build of 18e89ba, counted by
``make bank-holds`` and ``make top-holds``) took 553 hold cells in each bank and
2,566 at the top with the top's hold margin of 10 ps, 11,414 in all against
the 10,882 asked, and the top's hold then ended at +12.2 ps at FF in the
flow. Most of the top's rise stood on register-to-register paths (1,473
cells, against about 1,172 between columns at release 1.1). The top was
built again with lower margins (8 ps on the working tree, 7 ps as commit
1950dde), the bank left as it was, and flat timing
was run at FF in mode ``func`` on each:

======================  ===========  =================  ===============  ==============
Top hold margin         Top cells    Flow hold at FF    Die, 16 banks    Flat hold, FF
======================  ===========  =================  ===============  ==============
10 ps                   2,566        +12.2 ps           11,414           +11.5 ps
8 ps                    2,036        +7.2 ps            10,884           +0.4 ps
7 ps                    1,928        +8.2 ps            10,776           -6.2 ps
======================  ===========  =================  ===============  ==============

At 7 ps the sign-off command's hold at FF read +3.0 ps (``csr_wdata[2]``
into ``write_value[2]``), and flat timing failed on ``pix_tdata[6]`` into
``u_front_end.pixel_input.data_q[6]``: the port budget counts from the
mean arrival of the registers that the timing sees, and in the flat die,
where the banks' 16,320 registers outnumber the top's, that mean lies
27 ps before the top's at FF (225.0 against 251.6 ps). The flow repairs
the port paths against the top's mean, so a lower margin left them short
in the flat die. The margin went back to 10 ps, and the hold cells stay
over the 10,882 asked. The spare base without the clock change (margin
10 ps) read +3.4 ps of flat hold at FF, and the clock change without
spares +7.6 ps. A margin of its own for the port paths, or port budgets
counted in the flow from the flat die's registers, might keep the port
paths while the register paths take fewer cells; neither was tried.

That top then delivered the bank's ``scan_in`` to bank 15 at 26.7 ps, below
the bank's minimum input delay of 30 ps, and ``make bank-budgets`` failed.
The minimum became 15 ps by the rule of the floorplan and clocking
document, and the bank and everything after it were built again. The final
build, whose layouts equal those of the release run of c13f998 byte for
byte, takes 554 hold cells in each bank and 2,175 at the top (``make
bank-holds`` and ``make top-holds`` on the working build), 11,039 in all, 157 (1.4%) over the 10,882 asked, with flat hold
at FF of +9.9 ps. The hold cells target is therefore not met, and it is
listed open in the README with this figure.
