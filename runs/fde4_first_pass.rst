Four-bank derivative: first pass
================================

The derivative ``fde4`` is stepping B1's design with ``BANKS`` set to 4
(``rtl/fde4.sv``), laid out in an outline of its own around four copies of
the released bank. This record follows it from its first synthesis through
the floorplan to one whole sign-off run. The bank and the three
sixteen-bank revisions were rebuilt from the same commits and came out
byte for byte equal to release 1.2 (below).

Synthesis
---------

The first synthesis of ``fde4`` (``make fde4-synth``) gave 24,283 cells,
8,502 of them registers, in the synthesis log. Sign-off counts 24,267
synthesized cells and 24,247 logic cells, buffers and ties aside. Against
the specification's table:

=====================  =============  ===========================
Level                  Specification  Measured (sign-off)
=====================  =============  ===========================
top, ``fde4``          24,220         24,267 synthesized,
                                      24,247 logic
bank, ``fde_bank``     3,741          3,758 synthesized,
                                      3,756 logic
all levels, 4 banks    39,184         39,271 logic
=====================  =============  ===========================

The top is 0.2% over the table, which is well inside the locked ceiling
of 48,440 cells.

Outline
-------

The outline was derived as ``fde``'s was, from the area that the
floorplan stage adds up for the synthesized netlist
(``build/flow/fde4/logs/floorplan.log``):

=============================  =====  ===========  ===========
Item                           Count  Each (um2)   Total (um2)
=============================  =====  ===========  ===========
top cells                                          4,111.3
256 x 64 macro (outline)       12     702.24       8,426.9
bank (timing view)             4      2,185.71     8,742.8
total                                              21,281.0
=============================  =====  ===========  ===========

W = sqrt(36 x 21,281.0 / (0.55 x 23)) = 246.09 um. The width is rounded
up to the 0.216 um site (246.240 um), the height (2W/3 = 164.06 um) up to
the 0.27 um row (164.160 um), and the keep-out (W/6 = 41.02 um) up to the
0.054 um grid (41.040 um). The die is 40,423 um2, the die less the
keep-out 38,738 um2, and the design fills 54.9% of it. The plan's estimate
was about 246 x 164 um. The outline is set in ``flow/fde4/setup.tcl`` and
derived in the floorplan and clocking document.

Floorplan at placement
----------------------

The first placement (commit 6e18734) spread the band's four pairs evenly
from the west edge to the CSR column. It placed with +39.0 ps of setup
slack, and the first routed build reached GDS with +10.9 ps at SS, +13.6
ps of hold at FF, 5 gcell edges into the global router's reserve and no
router violation. Sign-off's layout and timing checks on that build gave
+0.4 ps of setup at SS and 31.9 ps of port skew.

The floorplan check then measured the channel at each memory's pin edge
(finding D1) and failed on 7 of 16 edges, all in the band: 8.8 um at the
west edge and 17.6 um between facing pairs, against 9.2 um an edge, the
narrowest that the sixteen-bank top routed with. The pairs now stand
18.5 um apart from the band's west end (commit a50a239), which gives
9.234 um at the core's edge and 18.508 um between pairs, and leaves
45.6 um east of the last pair. The same build routed with +33.7 ps of
setup at SS and one gcell edge into the reserve.

The plan's area figures (finding D3) held: the routed top's own cells
take 5,323 um2 (sign-off's cell area), against the plan's 5,200 um2, and
the placer filled the band, the channels beside the stacked pairs and
the CSR column at a target density of 0.50 without overflow.

The plan puts the compactor between the stacked pairs and the middle of
the bank row and the CSR block in the column under the keep-out. No guide
holds either, and the placer put the compactor's FIFO (1,800 registers)
under the keep-out east of the stacked pairs, with the CSR block and the
swath control just west of it; the crossbar stands under the middle of
the bank row. Timing and routing met with that placement, so no guide was
added in this pass. The floorplan and clocking document gives each unit's
place.

Clock tree
----------

With one tap for the whole east end, 94 um of band east of the bank row,
the east end's registers arrived 43 ps after the bank columns' at SS. On
the build of a50a239, flat timing read the banks' registers 25 ps before
the top's at SS and the top's spread over 64 ps, and it failed hold at FF
by 9.3 ps on 85 paths from ``load_tdata`` and ``pix_*``. Their input
delays count from a register at the mean arrival, which the early banks
pulled forward. The derivative's settings now continue the bank columns
by one column at their pitch east of the row, so the east end hangs on two
taps (commit 0176d0d):

==============================  ==============  ==============
Flat timing, func               One east tap    Two east taps
==============================  ==============  ==============
bank registers, mean at SS      296.5 ps        320.6 ps
top registers, mean at SS       321.8 ps        324.1 ps
top registers, spread at SS     64.1 ps         50.1 ps
top registers, spread at FF     51.2 ps         34.9 ps
setup at SS                     +21.3 ps        +15.8 ps
hold at FF                      -9.3 ps         +7.3 ps
==============================  ==============  ==============

The sixteen-bank top keeps no continued column (``east_columns`` 0).

Sign-off
--------

One whole run of ``signoff run signoff/fde4.toml --record`` on the
layout of commit 0176d0d, from the tree of commit 6cab788, with the bank's
release 1.2 run as its level, ended::

    PASS  ir           2 of 2 items passed, 594 s
    PASS  drc          3 of 3 items passed, 640 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst items were::

    setup/func/SS   0.030827 ns (at least 0), load_tdata[35] to u_fde.u_list_loader.data_q[35]$_DFF_P_/D
    hold/func/FF    0.010669 ns (at least 0), u_fde.u_compactor.window_head_q[0]$_DFF_P_/QN to
                    u_fde.u_compactor.send_bank[20]$_DFF_P_/SI
    port_skew/func/SS/clk  0.030325 ns (at most 0.0357), u_fde.u_front_end.pixel_input.data_q[6]$_DFF_P_/CLK
                    at 0.3314, mean 0.3011; 0 of 292 port registers over
    drop/VDD        0.91157 % (at most 2), 6.38 mV at u_fde.u_front_end.g_lane[7].rule_lane.rule_memory.memory

The record check wrote the derivative's figures into ``runs/signoff.csv``
and compared nothing, as on any first run. The own checks ran on the same
layout (``make fde4-checks fde4-floorplan-check
fde4-floorplan-check-tests fde4-budgets fde4-bench``), and each passed
and found its bad inputs.

The whole ``make signoff`` on a clean checkout of commit cf7b794, beside
the locked limits, then built every level and revision from its sources
and ran the sign-off command on each configuration and every own check,
in 152.7 minutes on 15 cores (a clean CI run shared the machine for its
last 18 minutes). It ended with exit 0 and::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fde_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``fde4`` run compared its figures with ``runs/signoff.csv`` and passed
the record check, and gave the same figures as the run above. Its layout
of ``fde4`` equals that of the run above byte for byte, and those of the
bank, stepping A, ECO 1, ECO 2 and stepping B1 equal release 1.2's. The
release bars were not applied.

Beside release 1.2's sixteen-bank top
-------------------------------------

=====================================  ============================  ============================
Figure                                 ``fde`` (release 1.2)         ``fde4`` (first pass)
=====================================  ============================  ============================
sign-off                               PASS, 30 checks               PASS, 29 checks
die                                    373.464 x 249.210 um,         246.240 x 164.160 um,
                                       93,071 um2                    40,423 um2
keep-out                               62.262 um                     41.040 um
synthesized cells, top                 33,726                        24,267
logic cells, all levels                93,802                        39,271
placed cells, top                      44,183                        28,828
spare cells, top                       504 in 24 clusters            357 in 17 clusters
setup slack, SS                        +28.1 ps                      +30.8 ps
hold slack, FF                         +9.5 ps                       +10.7 ps
flat timing, func, SS / FF             +13.6 / +9.9 ps               +15.8 / +7.3 ps
flat timing, shift, SS / FF            +3,486.5 / +9.9 ps            +3,328.6 / +7.3 ps
mean ``clk`` arrival, SS               373.3 ps                      301.1 ps
port skew, ``clk``                     28.4 ps                       30.3 ps
power at the workload, TT              127.83 mW                     83.13 mW
clock power, TT                        9.74 mW                       6.19 mW
static IR drop, VDD / VSS              0.77% / 0.63%                 0.91% / 0.73%
SLVT share, routed                     12.51%                        6.11%
coverage, lines / branches             98.5% / 97.6%                 99.3% / 98.4%
mutants, all / control                 29 of 30, 19 of 20            28 of 30, 18 of 20
line rate in a swath                   683.6 klps                    683.6 klps
router violations, DRC, LVS            0, 0, clean                   0, 0, clean
=====================================  ============================  ============================

The derivative's figures are those of the run above and of ``make
fde4-checks`` on the same layout. Power and drop rest on the kit's
abstract memory views, which have typical timing only, so they are
estimates. Port skew is 5.4 ps inside its limit of 35.7 ps, the least
margin of the run.

The released levels
-------------------

The derivative's flow shares the top's scripts, which moved the floorplan
steps, the chain search and the column finder into procedures and gave
the clock columns and the spares' unit names a setting each. Every level
of release 1.2 was built again from those scripts (``make bank top-gds
eco-layout``), and the bank's final DEF, GDS, netlist, parasitics, LEF
and three timing views, and the final DEF, GDS, netlist and parasitics
of stepping A, ECO 1, ECO 2 and stepping B1, equal those of the release
run of c13f998 byte for byte, as does B1's layer comparison.

Not run or open
---------------

- The hand-off views of ``fde4`` (LEF, Liberty) were not built, and no
  release bar was applied to its run.
- The DRC deck ran on 85 of 425 windows.
- Hold cells of the derivative were not counted and have no target.
- The record check of ``fde4`` has compared nothing yet.
