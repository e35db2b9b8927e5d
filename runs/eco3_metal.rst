Stepping B1: ECO 3 in metal and via layers
==========================================

Stepping B1 is stepping B with ECO 3 (the backpressure interrupt and
revision 3), made on stepping B's routed top with only metal and via
layers changed. ``make eco-layout`` builds it after ECO 2, and ``make
eco-compare-eco3`` compares its layout with stepping B's. Every figure
below comes from the build of the release commit unless it says otherwise.

Patch
-----

``scripts/eco_spares.py`` synthesizes nothing of its own. It takes stepping
B1's netlist, synthesized with stepping B's operator choices, and looks for
each changed register input as the old net OR (or AND NOT) a term of up to
five existing signals, each term proved by the equivalence tool's hook.
Random states never showed the change of read data bit 2, so the prover's
witness of a difference and 255 states near it join the draws. The new
logic is then mapped onto the spare cell types only (NAND, NOR, XOR, AOI22,
OAI22, inverters and buffers) and each gate takes the nearest free spare of
its type, from the gates that drive it on. No cell is added, removed,
resized or moved, and gates left without loads stay where they are.

====================================  ======================================  ================================
New function                          Reused nets                             Spares
====================================  ======================================  ================================
``irq_enable_backpressure`` and its   the IRQ_ENABLE write enable and its     SDFH 1, AOI22 1, INV 2
input (write of bit 2, hold, reset)   inverse, write data bit 2 with reset
``csr_irq`` input: old input OR       the old input, ``reset_q``,             NAND2 2, NOR2 1, INV 3
(reset AND backpressure AND enable)   STATUS.BACKPRESSURE
read data bit 2: old input OR         the old input, the IRQ_ENABLE read      NAND2 2, NOR2 2 (one shared with
(reset AND read load AND IRQ_ENABLE   decode, the read load and ``reset_q``   bit 8), INV 2
decode AND enable)
read data bit 8 (revision 3): old     the old input, three ID decode nets     NAND2 3, INV 2
input OR (reset AND ID decode)        and ``reset_q``
====================================  ======================================  ================================

The 21 spares taken are AOI22 1, INV 9, NAND2 7, NOR2 3 and SDFH 1, from
clusters ``spare_00`` and ``spare_02``, two of the three that the place
stage put among the CSR registers, and ``spare_03`` beside them in the
southeast. The farthest lies 43.4 um from the cells that it joins. Every one of the
15,280 register, memory, block and port inputs of the patched netlist was
proved equal to the new netlist's, and a copy of the patch with the inputs
of ``csr_irq`` and read data bit 2 swapped was found different. The full
mapping is ``build/flow/eco3/spares_used.tsv``.

Stepping B and B1
-----------------

The whole sign-off runs of the two revisions on the layouts of the
release commit (``signoff run --record``):

==================================  ===============  ===============
Figure                              Stepping B       Stepping B1
==================================  ===============  ===============
Verdict                             PASS, 30 checks  PASS, 30 checks
Setup slack, SS                     +18.3 ps         +18.3 ps
Hold slack, FF                      +9.5 ps          +9.5 ps
Mean ``clk`` arrival, SS            373.3 ps         373.3 ps
Mean ``bus_clk`` arrival, SS        384.31 ps        384.36 ps
Port skew                           28.4 ps          28.4 ps
Power, clock power                  127.860, 9.741   127.861, 9.741
                                    mW               mW
Placed cells, cell area             44,414,          44,414,
                                    7,260.4 um2      7,260.4 um2
Wire length                         790,356 um       790,857 um
Vias                                623,887          624,082
Cells added, removed, resized,      91, 49, 0, 0     0, 0, 0, 0
moved (against the revision
before)
Nets rerouted                       362              42
Lines, branches covered             98.6%, 97.7%     98.8%, 98.0%
Mutants, control mutants            96.7%, 95%       96.7%, 95%
==================================  ===============  ===============

The worst slacks of both corners and modes stay those of stepping B, so no
path through ECO 3's spares is the worst of the die. The new register and its logic add
500 um of wire and 195 vias, and the one new clock sink moves the mean
``bus_clk`` arrival by 0.05 ps. The frozen check passed with the spare
flop as the one exception, and the goals of no cell added, removed,
resized or moved passed.

Layout
------

``flow/fde/eco_metal.tcl`` applies the patch to stepping B's routed
database. The spare flop ``spare_00_flop_1`` becomes
``irq_enable_backpressure``: its clock pin joins ``clknet_leaf_0_bus_clk``,
the ``bus_clk`` leaf of the CSR registers nearest it, and it joins chain 15
after ``rule_lost`` and before ``rule_wait``, both on that leaf, inside the
chain's ``bus_clk`` segment. ``scripts/eco_wiring.py`` then cuts the
wiring of each net that lost a pin back to its junction, and never above
M4. A scratch session of the router reads that layout as DEF, holds every
other net's wires as special wires, and routes on M2 to M4 only the new
nets and, for each net that gains pins, a branch from a temporary pin on
its nearest old wire. The new wiring is spliced into the trimmed layout,
splitting an old segment where a branch joins it inside, and the result is
loaded and extracted as the other revisions are.

The log of the build::

    eco: eco3: spare_00_flop_1 becomes u_csr.u_registers.irq_enable_backpressure on clknet_leaf_0_bus_clk, ...
    eco: eco3: 21 spares taken, 1 of them registers
    eco: eco3: 42 nets changed, 10 of them lose pins and 36 gain pins
    eco route: eco3: _35179_ has no wire on M2-M4 to branch from, and is routed again whole
    eco route: eco3: eco2_net155 has no wire on M2-M4 to branch from, and is routed again whole
    eco route: eco3: 45749 nets held as special wires, 13 branches
    eco route: eco3: 2 router markers, and 94 more between a changed net's held wires and its branch

Two nets lost their only wiring on M2 to M4 when their old load left, so
they were routed again whole, on M1 to M4. The scratch router's markers
lie between a net's held wires and its own new branch, which are one net
once spliced, and the two other markers were not traced; sign-off's
routing and DRC checks of the spliced layout decide.

In the release run of c13f998, sign-off's routing check of ``fde_eco3``
ran the router's rule checker afresh over the whole spliced layout, once
in tiles of 17 um and once in tiles of 21.3 um, each in three strips. The
checker's logs give 78 markers (19, 34 and 25) and 15 markers (5, 8 and
2). The check leaves out the false markers that the checker reports at its
tiles' edges, and its items found no violation::

    rules: 0 violations
    shorts: 0 shorts
    opens: 0 of 45785 signal nets open

Its figure ``router_violations`` is 0. Stepping B's run (``fde_eco2``)
in the same release run gave the same marker counts in every strip. The
two markers of the scratch router that were not traced are therefore no
violation that the routing check finds in the spliced layout. They were
still not located, and the DRC deck ran on part of the die only (DRC
windows, below).

Masks
-----

The layer-by-layer comparison of the GDS files of steppings B and B1
(``build/flow/eco3/gds_layers.tsv``) finds six layers that differ, and
``scripts/mask_nets.py`` lists the nets whose DEF wiring changed on each
layer (``build/flow/eco3/mask_nets.tsv``):

==========  ===============  ===========================
Layer       Differing area   Nets with changed wiring
==========  ===============  ===========================
M1          none             40
V1          0.027 um2        40
M2          0.18 um2         42
V2          0.028 um2        35
M3          8.0 um2          35
V3          0.051 um2        33
M4          2.7 um2          33
==========  ===============  ===========================

The nets, by the layers on which their wiring changed:

============================  ==============================================================
Layers                        Nets
============================  ==============================================================
M1, V1, M2, V2, M3, V3, M4    18 of the 21 new nets between the spares (``eco3_*``); the nets
                              that gained a spare as a load, ``_10091_`` (``reset_q``'s
                              QN), ``_14787_``, ``_14794_``, ``_14827_``, ``_14836_``,
                              ``_15363_``, ``_15364_``, ``eco2_net122``, ``eco2_net127``
                              and ``eco2_net152``; ``clknet_leaf_0_bus_clk``, the new
                              flop's clock; and ``_35179_`` and ``eco2_net155``, routed
                              again whole
M2, V2, M3, V3, M4            ``_10106_`` and ``net40346``, cut back where they lost a pin
M1, V1, M2, V2, M3            ``spare_00_low``, ``spare_02_high``, ties of taken spares
M1, V1, M2                    ``spare_00_high``, ``spare_02_low``, ``spare_03_high``,
                              ``spare_03_low``, ties of taken spares, and the other three new
                              nets, between neighbouring spares
============================  ==============================================================

The DEF adds M1 via pads on the changed nets, but each lies inside a
cell's M1 pin, so the M1 mask is unchanged. No layer from V4 up differs, so
the three attempts that would decide whether a mask above M4 must change
were not needed. Sign-off's frozen check of ``fde_eco3`` holds M5 to M9
and V4 to V8 to stepping B's wiring.

DRC windows
-----------

Sign-off's DRC check divides the die into 950 windows and ran the kit's
deck on 190 of them. Its report gives those counts and not which windows,
and another ``--seed`` draws others. The run keeps the cut of each window
that it checked, and the cuts show windows of 9.83 x 9.97 um, 38 columns
from the west by 25 rows from the south. ``scripts/drc_windows.py``
places each cut on the grid, holds the placement to the report's markers
(all 197,254 lie in placed windows, and each of the 190 holds some), and
counts in each window the wiring that ``scripts/mask_nets.py`` finds
changed between steppings B and B1::

    klayout -zz -rd before=build/flow/eco2/final.def -rd after=build/flow/eco3/final.def \
      -rd drc=build/signoff/fde_eco3/drc -rd report=build/checks/eco3/drc_windows.tsv \
      -r scripts/drc_windows.py

On the release run of c13f998 the changed wiring touches 19 windows, and
the deck ran on 8 of them. Shapes are the wire segments and vias added or
removed, each counted in every window that it crosses:

======  =====  ===========  ===========  ======  ====  =============
Column  Row    x (um)       y (um)       Shapes  Nets  Checked
======  =====  ===========  ===========  ======  ====  =============
31      5      304.7-314.5  49.8-59.8    5       1     no
31      6      304.7-314.5  59.8-69.8    1       1     window146
31      7      304.7-314.5  69.8-79.7    140     10    window65
31      8      304.7-314.5  79.7-89.7    8       1     window61
32      0      314.5-324.3  0.0-10.0     8       1     no
32      2      314.5-324.3  19.9-29.9    8       1     window99
32      3      314.5-324.3  29.9-39.9    56      3     no
32      4      314.5-324.3  39.9-49.8    19      3     no
32      5      314.5-324.3  49.8-59.8    14      3     no
32      6      314.5-324.3  59.8-69.8    92      5     no
32      7      314.5-324.3  69.8-79.7    430     17    window49
33      0      324.3-334.2  0.0-10.0     16      2     window126
33      1      324.3-334.2  10.0-19.9    4       2     window162
33      2      324.3-334.2  19.9-29.9    301     18    no
33      3      324.3-334.2  29.9-39.9    44      8     no
33      4      324.3-334.2  39.9-49.8    10      6     window165
33      5      324.3-334.2  49.8-59.8    6       6     no
33      6      324.3-334.2  59.8-69.8    10      6     no
33      7      324.3-334.2  69.8-79.7    100     9     no
======  =====  ===========  ===========  ======  ====  =============

The checked windows hold 617 of the 1,272 changed shapes. They cover the
cluster ``spare_03`` and most of ``spare_00`` (column 32, row 7), but not
the cluster ``spare_02`` (column 33, row 2), the east end of ``spare_00``
(column 33, row 7) or most of the wiring between the clusters (rows 3 to
6). No DRC of the unchecked windows was run. A sign-off run with another
seed, or on every window, would cover them. The script stopped, as it must,
on a copy of the report that gave 988 windows in place of 950, which puts
the cuts off the grid, and on a copy of the markers with one added at
``spare_02``.
