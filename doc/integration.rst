Sualocin-FDE integration notes
==============================

Sualocin-FDE is delivered as one hard block, ``fde``, that finds defects
in the binarized image of one camera head. It holds 16 instances of the
hardened match bank ``fde_bank``, placed and routed inside it, and the
chip carries four copies of the block, one for each head. The copies share
nothing, and each has its own ports, clocks, resets, supplies and scan
chains. The block is built in ASAP7 for 1.40 GHz at the SS corner (0.63 V,
100 C), with hold closed at FF.

There are three revisions, and all three were signed off in the release
run of release 1.2 (commit c13f998), which adds spare cells to both levels
and stepping B1. Every figure below is of release 1.2's stepping A unless
it says otherwise. Stepping B adds two functional ECOs to the top, and
stepping B1 a third made in metal and via layers only; both are described
at the end, followed by the four-bank derivative ``fde4``. The
ports and registers that you drive are given in *Sualocin-FDE
interface*, and the outline, the rows and the power grid are derived in
*Sualocin-FDE floorplan*.

Outline and keep-out
--------------------

The die is 373.464 x 249.210 um (93,071 um2). The layout's settings fixed
it at RTL freeze, so both revisions share it. A square keep-out of
62.262 um takes the northeast corner (x 311.202 to 373.464, y 186.948 to
249.210) for the chip's process and thermal monitor. Its north and east
sides lie on the die edge, so you reach the monitor from outside the
block.

The keep-out is a placement blockage and a routing blockage on M1 to M5,
and the rows stop 1 um short of it on its west and south sides. In the
final layout of the build of commit 577f773 only the power straps of M6 to
M9 cross it, and no signal wire enters it. The blockage leaves M6 and M7
open to the block's router, so keep the monitor's own wiring on M5 and
below inside the keep-out. The LEF abstract of ``make views`` obstructs
every layer that the block uses over the whole outline, except the
keep-out on M1 to M5 and on the implant layers, which stays open for the
monitor. M6 to M9 stay obstructed over the keep-out as well, because the
block's straps cross it there. The abstract step stops with an error if
the routed block has a cell in the keep-out, or a signal wire or via there
on a layer that the abstract opens. Signal wires on the strap layers may
cross it. ``make views-check-fault`` shows the stop on a copy of the
routed top with a signal wire on M4 across the keep-out.

Pins
----

Every port but the two clocks has a register next to its pin. The pins
below are those of the final layout of the build of commit 577f773.

=====  ==============================================  ====================  ======  ====
Edge   Ports                                           Position (um)         Layers  Pins
=====  ==============================================  ====================  ======  ====
west   ``pix_*``, ``clk``                              y 100.332 to 127.596  M4      13
north  ``load_*``                                      x 148.812 to 278.508  M3, M5  131
south  ``scan_en``, ``scan_in[15:0]``,                 x 308.313 to 316.332  M3, M5  33
       ``scan_out[15:0]``
south  ``dfct_*`` (67), ``csr_*`` (107), ``bus_clk``,  x 318.321 to 372.321  M3, M5  177
       ``rst_n``, ``bus_rst_n``
east   none                                                                          0
=====  ==============================================  ====================  ======  ====

The layout flow keeps each group within a stretch of its edge: ``pix_*``
and ``clk`` within the band on the west edge, ``load_*`` west of the
keep-out on the north edge, and the south groups east of the south row of
banks, with the scan pins in the first 10 um. Take the exact pin shapes
from the LEF.

Clocks
------

=============  =====  ===========  ===========  ==========================
Clock          Pin    ``func``     ``shift``    Source
=============  =====  ===========  ===========  ==========================
``clk``        west   1.40 GHz     100 MHz      the chip's core clock
``bus_clk``    south  700 MHz      100 MHz      ``clk`` divided by two,
                                                in phase
=============  =====  ===========  ===========  ==========================

``bus_clk`` must be made from ``clk`` by a synchronous divide by two, so
that every rising edge of ``bus_clk`` falls on a rising edge of ``clk``.
Both clocks are defined at their pins with a common origin, and the paths
between them are timed as ordinary synchronous paths, with no exception.
You must therefore deliver the two rising edges aligned at the pins. The
block was closed with a clock uncertainty of 21 ps for setup and 8 ps for
hold on both clocks, and your jitter and the skew between the two pins
must fit into it. In ``shift`` both clocks run at 100 MHz in phase. There
are no asynchronous inputs.

The block builds its own trees. It delays the root of ``bus_clk`` so that
the ``bus_clk`` flops meet the ``clk`` flops at the CSR block. The release
run of release 1.2 gave a mean ``clk`` arrival at the registers of
373.3 ps at SS and 251.5 ps at FF, a latency of 384.3 ps and a skew of
47.7 ps at SS (release 1.1: 386.2 ps, 386.9 ps and 54.7 ps). Flat timing
of the same build, with every bank read from its own routed netlist and
parasitics, gave these late arrivals at the clock pins:

==========================  ==================  ==================
Clock pins                  SS (ps)             FF (ps)
==========================  ==================  ==================
10,033 top ``clk`` flops    369.5 to 420.5      233.3 to 278.1
16,320 bank flops           367.2 to 394.7      242.9 to 270.5
60 memory clock pins        297.1 to 408.6      197.4 to 276.2
223 ``bus_clk`` flops       407.7 to 414.2      246.0 to 250.7
==========================  ==================  ==================

The memories are clocked before the registers that write them, by design:
their clock pins hang higher in the tree, because each asks 50 ps of hold
at every input.

Resets
------

Both resets are synchronous and active low, and no flop of the block has
an asynchronous reset. Drive each reset from logic on its own clock, within
the port budget below.

===================================  ===================  =====================
Item                                 ``rst_n``            ``bus_rst_n``
===================================  ===================  =====================
clock                                ``clk``              ``bus_clk``
domain                               everything but the   AXI4-Lite slave and
                                     CSR block            CSR registers
minimum length                       8 ``clk`` cycles     4 ``bus_clk`` cycles
first transfer after the pin rises   at most 4 cycles     at most 4 cycles
===================================  ===================  =====================

The minimum lengths come from the requests between the two domains, which
the ``bus_clk`` domain sees only at its own edges. Either reset can be
applied alone or both together. What each does alone is given in
*Sualocin-FDE interface*, Resets.

Port timing
-----------

Each budget is the part of the clock period that the chip's side of a
port path may take, given to the block as the maximum input delay of an
input or the maximum output delay of an output. The minimum delay is 0 ps
on every port. Both are counted from the clock arrival at the block's
registers (the register nearest their mean arrival), not from the clock
pin, so your registers at the other end of each path must be clocked in
step with the block's registers, within the uncertainty above. The block
was closed with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on
every output.

=================  ==========================  =====  ===========  ==================
Interface          Ports                       Edge   Clock        ``func`` budget
=================  ==========================  =====  ===========  ==================
pixel stream       ``pix_*``                   west   ``clk``      285 ps of 714 ps
list load          ``load_*``                  north  ``clk``      357 ps of 714 ps
defect records     ``dfct_*``                  south  ``clk``      321 ps of 714 ps
AXI4-Lite          ``csr_*``                   south  ``bus_clk``  714 ps of 1,428 ps
core reset         ``rst_n``                   south  ``clk``      357 ps of 714 ps
bus reset          ``bus_rst_n``               south  ``bus_clk``  357 ps of 1,428 ps
scan               ``scan_in``, ``scan_out``   south  ``clk``      357 ps of 714 ps
scan enable        ``scan_en``                 south               held at 0
=================  ==========================  =====  ===========  ==================

In ``shift`` every port, ``scan_en`` included, has 5 ns of the 10 ns
period. The release run of release 1.2 signed off the three revisions
with these budgets: stepping A at +28.1 ps of setup at SS and +9.5 ps of
hold at FF over both modes, and steppings B and B1 at +18.3 ps and
+9.5 ps (release 1.1: +17.4 and +6.7 ps for stepping A). The budgets count
from the register nearest the mean arrival, which at FF is clocked before
the list loader's registers, so the ``load_*`` inputs carry delay cells to
meet hold at FF. Flat timing of the same layouts gave +13.6 ps of setup
and +9.9 ps of hold in ``func`` and +3,486.5 ps and +9.9 ps in ``shift``
for stepping A, and +5.9 ps and +9.9 ps in ``func`` and +3,486.5 ps and
+9.9 ps in ``shift`` for steppings B and B1.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``. In the final layout of
the build of commit 577f773 each is made of the 59 M9 straps of its
supply. The straps are 1.5 um wide and run the height of the core
(y 1.071 to 248.139). The VSS straps are centred at x 6.08 and every
6.25 um after it up to 368.58, and each VDD strap stands 3 um east of a
VSS strap, from 9.08 to 371.58. They are the top of a mesh of M8 and M9 pairs at 6.25 um, over
M7 pairs at 12.5 um, M6 straps that join the banks' M5 supply pins, M5
straps outside the banks and the M1 and M2 rails.

The IR analysis feeds the mesh from the chip's bumps, which it takes on a
50 um grid for each supply. Each bump is a 16 um square pad centred on an
M9 strap of its supply, every eighth strap, and it feeds that strap and
its two neighbours at three points 8 um apart. This gives 40 bumps for
each supply:

======  ==================================  ===============================  ===========
Supply  Bump centres x (um)                 Bump centres y (um)              Feed points
======  ==================================  ===============================  ===========
VDD     9.08 and every 50 up to 359.08      12.5, 62.5, 112.5, 162.5, 212.5  345
VSS     6.08 and every 50 up to 356.08      37.5, 87.5, 137.5, 187.5, 237.5  345
======  ==================================  ===============================  ===========

The points come from the layout's own settings, so a chip whose bumps lie
elsewhere needs the analysis run again with its own points. The analysis
starts at those points, so the drop in the bumps, the package and the
chip's grid belongs to the chip's own budget.

Static IR drop is limited to 3% per rail from the feed points to every
cell's rails, shared as 2.0% for the top and 1.0% for each bank, because
the drops of the two levels add. The release run of release 1.2 gave,
with the power at the testbench's sustained workload at TT:

=========  =====  ============  ============  ==========
Level      Share  Drop VDD      Drop VSS      Power
=========  =====  ============  ============  ==========
``fde``    2.0%   0.77%         0.63%         127.8 mW
bank       1.0%   0.15%         0.13%         3.19 mW
=========  =====  ============  ============  ==========

Of the top's power, 9.7 mW is its clock network and 108.7 mW the
memories and banks by their views and the figures that the analysis adds.

The top's power includes its 16 banks. The memory macros have abstract
views with typical timing only, so the power, the drop and every path
through a macro are estimates.

Scan
----

The block has full scan with 16 chains, chain k from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through bank k's own chain of 1,020 flops
and through the top flops of that bank's column, and both its ends sit at
top flops beside the scan pins. On the build of commit 32afbc9 the scan
shift check (``make scan-sim``) passed a pattern through every chain,
with 1,660 or 1,661 flops on each, so a full load takes 1,661 shift
cycles, 16.6 us at 100 MHz.
The spare flops of release 1.2 join no chain. On its stepping B1 the check
passed with 1,660 to 1,664 flops a chain (26,584 scan flops with the
ECOs' new registers), so a full load takes 1,664 shift cycles.

In ``shift``, ``scan_en`` is 1, both clocks run at 100 MHz in phase, and
every clock gate is held open through its test enable, which ``scan_en``
drives. ``scan_en`` has a buffer tree of its own and is timed only in
``shift``, because it reaches every flop of the die. The shift
constraints time every path at 100 MHz, so capture cycles at that rate
are covered as well. At-speed capture was not timed as a mode of its own.

The ``bus_clk`` flops form one segment of chain 15, between two lockup
latches: ``scan_lockup_core`` on ``clk`` before it and
``scan_lockup_bus`` on ``bus_clk`` after it. Each latch is open while its
clock is low, so it holds the last bit of one segment for half a cycle and
the next segment captures it without a hold race. The chain trace of the
final layout of the build of commit 577f773 found:

=======  ==========  ==================================================
Chains   Elements    Segments from ``scan_in``
=======  ==========  ==================================================
0 to 14  641 or 642  top ``clk`` flops, the bank's chain, one top flop
15       644         one top flop, ``scan_lockup_core``, 222 ``bus_clk``
                     flops, ``scan_lockup_bus``, 417 top flops, the
                     bank's chain, one top flop
=======  ==========  ==================================================

A bank's chain counts as one element. The trace counts the inversions of
the scan flops' QN outputs and of any inverter on a chain, and a pattern
comes out inverted on every chain but 2 and 6. It found all 10,254 of the
top's scan flops on the chains.

Views
-----

``make views`` builds the views of each revision under
``build/views/REVISION``:

==========  ================================================  =================
View        Contents                                          Corners, modes
==========  ================================================  =================
GDS         the block with its banks, macros as outlines
LEF         abstract of ``fde`` with its signal pins and
            the supply pins on M9
Liberty     timing model of ``fde`` at its ports              SS, TT, FF
netlists    gate-level Verilog of ``fde`` and ``fde_bank``,
            with the scan chains stitched
SPEF        extracted parasitics of each level                each corner
SDC         clocks, port budgets and case analysis            ``func``, ``shift``
==========  ================================================  =================

The top's views are the ones that the chip uses. The bank's netlist and
parasitics come along because the top's netlist and SPEF refer to the
bank as a module, and flat timing across the hierarchy reads both. The
kit has no layout for its memory macros, so they stay outlines in the GDS.

Stepping B
----------

Stepping B has the outline, pins, macros, power grid and clock tree of
stepping A. Both ECOs change only the top, so the banks' views stay as
they are. What differs at the ports and registers:

- The compactor takes the features of a beat in round-robin lane order,
  starting after the last lane served, in place of lowest lane first. The
  last lane served resets to lane 7 at ``rst_n`` and at each change to
  RUN. The matching order and the order of unmatched-feature records
  follow.
- The compactor stops sending to a bank while its count of lookups less
  the take arriving in that cycle reaches 3, in place of a count of 4. A
  bank's queue then holds at most 4 of its 6 entries. The workload run
  gives 683.6 klps in both steppings, but lines dense in features near
  horizontal cell borders run slower in stepping B (*Sualocin-FDE
  specification*, Flow control).
- STATUS bit 2 is a sticky backpressure bit, set in a cycle of RUN in which
  a beat is offered while the compactor FIFO holds ``pix_tready`` low. A
  write of 1 clears it, a bus reset leaves it, and it raises no interrupt.
  It is reserved and reads 0 in stepping A.
- The revision field of the ID register (bits 15:8) reads 2 in stepping B
  and 1 in stepping A.

Stepping B is stepping A's routed layout with two ECOs, each applied by
``make eco-layout`` to the routed database of the revision before
(``runs/eco_layout.rst``). On release 1.2's spare base ECO 1 added 265
cells and ECO 2 91, and neither resized or moved a cell of its start or
touched a spare, so every macro, pin, power strap, spare and clock-tree
cell stands where it does in stepping A. The ECOs'
new registers hang on existing clock leaves and join existing scan chains,
so chains grow by the new registers (three in ECO 1, six in ECO 2) and the
scan ports are unchanged. Its flat timing after ECO 2 was func SS
+5.9 ps and FF hold +9.9 ps (``make eco-checks`` on the layouts of
release 1.2), and both ECOs passed their sign-off runs in its release
run. Build stepping B's views with
``make views REVISION=B VIEWS_TOP_DIR=build/flow/eco2``; its Liberty, LEF,
SPEF and SDC take the place of stepping A's one for one.

Stepping B1
-----------

Stepping B1 is stepping B with ECO 3, made on stepping B's masks with only
metal and via layers changed. Its cells, places, pins, power grid and
clock tree are stepping B's, apart from one spare flop that joins a
``bus_clk`` leaf as a new sink. What differs at the ports and registers:

- IRQ_ENABLE bit 2 enables an interrupt on STATUS.BACKPRESSURE. It reads
  back as written, resets to 0, and a bus reset clears it while the sticky
  status bit stays set. ``csr_irq`` is high while the bit and
  STATUS.BACKPRESSURE are both set, and changes at the first ``bus_clk``
  edge after either changes, as for the other status bits. In steppings A
  and B the bit is reserved and reads 0.
- The revision field of the ID register (bits 15:8) reads 3.

ECO 3 takes 21 spare cells of the clusters at the CSR block
(``runs/eco3_metal.rst``), rewires them and routes only the new
connections, on M1 to M4, between the held wires of every other net. The
layer-by-layer comparison of the GDS files of steppings B and B1 (``make
eco-compare-eco3``) finds these masks changed, for the mask order:

======  ===============  ==========================================
Mask    Differing area   Nets whose wiring changed there
======  ===============  ==========================================
V1      0.027 um2        40
M2      0.18 um2         42
V2      0.028 um2        35
M3      8.0 um2          35
V3      0.051 um2        33
M4      2.7 um2          33
======  ===============  ==========================================

The nets are the new ones between the spares, the existing nets that gain
a spare as a load, the new flop's ``bus_clk`` leaf, the ties of the taken
spares and four nets cut back or routed again (listed in the run record).
Every other layer, M1 and M5 to M9 among them, is unchanged in the GDS.

The new flop hangs on the ``bus_clk`` leaf of the CSR registers and sits in
chain 15's ``bus_clk`` segment, after ``rule_lost``, so that chain
grows by one flop and the scan ports are unchanged. Build stepping B1's
views with ``make views REVISION=B1 VIEWS_TOP_DIR=build/flow/eco3``.

Four-bank derivative
--------------------

The four-bank derivative is the level ``fde4``, a hard block of its own
with four match banks in place of 16. Its top module ``fde4`` instantiates
``fde`` with ``BANKS`` = 4 and has exactly the ports of ``fde``. It is
built from the sources of stepping B1, with the ECO patches applied in
order, so it has the function of stepping B1 (ECO 1, 2 and 3). It is a new
die, not a change to the masks of ``fde``. What differs at the ports and
registers:

- The ID register reads 0x0FDE0304, that is revision 3 as in stepping B1
  and 4 in the ``BANKS`` field.
- A swath's list holds up to 4,096 features, 1,024 a bank, and a list load
  is exactly 1,024 words (``BANKS`` x 256).

The port names and widths, the edge of each port group, the clocks
(``clk`` at 1.40 GHz, ``bus_clk`` at 700 MHz), the resets and the port
budgets are those of ``fde``, and so are the rates of one beat, two
features and one lookup a bank a clock. ``fde4`` meets the line rate goal
of 680,000 lines a second on the bench's workload swath, 16 lines of
16,384 pixels of a drawn board with its CAD list and 16 defects, as
``fde`` does, but images dense in features near horizontal cell borders
run slower at 4 banks (*Sualocin-FDE specification*, Flow control). The
match bank is release 1.2's ``fde_bank`` with the same views and GDS, so
its netlist, parasitics and Liberty views serve both blocks.

The die of ``fde4`` is 246.240 x 164.160 um, with a keep-out of 41.040 um
at its northeast corner on the same terms as ``fde``'s. *Sualocin-FDE
floorplan* (Four-bank derivative) derives the outline and gives its pin
stretches, rows and power grid. Its clock, timing, IR drop, power and scan
figures come from the record of its first pass, which is not yet a
release, and none of the layout, timing, power or scan figures above
applies to it.
