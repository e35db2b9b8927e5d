Sualocin-FDE integration notes
==============================

Sualocin-FDE is delivered as one hard block, ``fde``, with its sixteen
match banks (``fde_bank``) placed and routed inside it. The chip carries
four instances, one for each camera head. The instances share nothing
inside the block, and each has its own ports, clocks, resets and scan
chains. This document gives what you need to know and provide to place
and connect an instance on the chip. Its ports and registers are specified in
*Sualocin-FDE interface*, and its outline, pins and power grid are derived
in *Sualocin-FDE floorplan*.

Hand-off views
--------------

The Makefile builds every view from the final routed database of each
level. The top's views are the ones that the chip uses. The bank's views
are included because the top's netlist and parasitics refer to the bank
as a module, and flat timing across the hierarchy reads both.

=========  ===============================================  ==================
View       Contents                                         Corners and modes
=========  ===============================================  ==================
GDS        layout of ``fde``, banks and macros included
LEF        outline, pins, routing obstructions on M1 to
           M7, supply pins on M9
Liberty    timing model of ``fde`` at its ports, with the   SS (0.63 V,
           insertion delay of each clock pin                100 C) and FF
netlist    gate-level Verilog of ``fde`` and
           ``fde_bank``, with the scan chains stitched
SPEF       extracted parasitics of each level               SS and FF
SDC        clocks, port budgets and case analysis           ``func`` and
                                                            ``shift``
=========  ===============================================  ==================

The SRAM macros are the kit's abstract views, and their timing and power
models are abstract too. Every timing and power figure that passes
through a macro is therefore an estimate.

Clocks
------

=============  =====  ============  =============  ============================
Clock          Edge   ``func``      ``shift``      Source
=============  =====  ============  =============  ============================
``clk``        west   1.40 GHz      100 MHz        the chip's core clock
``bus_clk``    south  700 MHz       100 MHz, in    ``clk`` divided by two,
                                    phase with     synchronously
                                    ``clk``
=============  =====  ============  =============  ============================

The block was closed with the rising edges of ``clk`` and ``bus_clk``
aligned at its pins and with an uncertainty of 21 ps for setup and 8 ps
for hold on both clocks. The paths between the two clocks lie inside the
block and are not seen in its Liberty model, so the chip must deliver the
two clocks from one source with aligned rising edges, and fit its jitter
and the skew between the two pins into that uncertainty. There are no
asynchronous inputs.

Resets
------

Both resets are synchronous, active low and timed as inputs on their own
clock. ``rst_n`` must be driven from a flop on ``clk`` and ``bus_rst_n``
from a flop on ``bus_clk``. Hold ``rst_n`` low for at least 8 ``clk``
cycles and ``bus_rst_n`` low for at least 4 ``bus_clk`` cycles. Either
reset can be applied alone or both together, in any order. What each does
alone is given in *Sualocin-FDE interface*, Resets.

While a domain is in reset every valid and ready output of that domain is
low, and ``csr_irq`` is low while the bus domain is in reset. A port takes
its first transfer at most 4 cycles of its clock after its reset pin
rises.

Port timing
-----------

Each budget is the share of the clock period used outside the block, as
input delay for inputs and output delay for outputs. The block was closed
with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on
every output.

============================  ======  ===========  ==============================
Ports                         Edge    Clock        Budget
============================  ======  ===========  ==============================
``pix_*``                     west    ``clk``      285 ps of 714 ps
``load_*``                    north   ``clk``      357 ps of 714 ps
``dfct_*``                    south   ``clk``      321 ps of 714 ps
``csr_*``                     south   ``bus_clk``  714 ps of 1,428 ps
``rst_n``, ``scan_in``,       south   ``clk``      357 ps of 714 ps in ``func``
``scan_out``
``bus_rst_n``                 south   ``bus_clk``  357 ps of 1,428 ps in ``func``
``scan_en``                   south                held at 0 in ``func``
every port                                         5 ns of 10 ns in ``shift``
============================  ======  ===========  ==============================

The ``pix_`` budget assumes that the binarizer abuts the west edge. Every
port but the clocks has a register next to its pin, so each port path
inside the block is a single register-to-pin path.

Power and IR drop
-----------------

The block takes its supplies at M9 points of its M8 and M9 mesh, which
must land on the chip's bump grid. The static IR-drop limit of 3% per rail
covers the block from those points to every cell's rails, shared as 2.0%
for the top and 1.0% for each bank. Any drop before the M9 points belongs
to the chip's own budget.

The analysis takes 1.4 mW for each 256 x 128 macro, 0.9 mW for each
256 x 64 and 0.3 mW for each 32 x 46, 38.0 mW for the 44 macros of one
instance. The cells' power comes from the activity of the testbench's
sustained workload.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]`` at the south edge, and two modes. In ``shift``,
``scan_en`` is 1, both clocks run at 100 MHz in phase, and every clock
gate is open. Capture cycles run with ``scan_en`` at 0, where the
``func`` constraints apply. At the first estimate of 20,000 flops a chain
holds about 1,250 flops, which take 12.5 us to shift at 100 MHz. The
order of the chains is given in *Sualocin-FDE specification*, Clock tree
and scan.

Keep-out
--------

The northeast corner of the block is a square keep-out, of one sixth of
the block's width, for the chip's process and thermal monitor. The block
places no cells there and routes nothing on M1 to M5. Its east and north
sides lie on the block's edge, so the chip reaches the monitor from
outside the block. The block's M6 and M7 wires and its M8 and M9 mesh may
cross the keep-out.

What the chip provides
----------------------

- ``clk`` at 1.40 GHz and ``bus_clk`` divided from it by two, with aligned
  rising edges, both at 100 MHz in phase in ``shift``.
- ``rst_n`` and ``bus_rst_n`` from flops on their own clocks, each held
  for at least its minimum length.
- ``scan_en`` held at 0 in functional operation.
- Input and output paths within the budgets above, with the binarizer at
  the west edge.
- Supplies at the block's M9 points on the chip's bump grid.
- The process and thermal monitor in the keep-out, and no other wiring
  across the block, which uses every layer up to M9 over the rest of its
  outline.
- A list loaded between swaths, and ``dfct_tready`` high often enough to
  take the records. A long wait stops the pixel input, as
  *Sualocin-FDE interface*, Defect records, describes.
