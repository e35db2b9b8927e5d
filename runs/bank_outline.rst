Bank outline and core
=====================

The plan gave the bank about 30 x 86 um: the 256x128 entry store (16.72 x
84 um) and a logic column beside it with the claim store. The first
synthesis of the bank RTL gave 4,329 cells (1,121 registers, 2,102 um2)
against the 2,500 cells of the plan.

At 30.24 um the column's free rows were 88% full after the scan swap (743.7
of 824.8 um2), and the placer warned of the density. The bank was widened
to 35.64 um (58%), and to 32.4 um once the RTL had shrunk to 3,741 cells
(656 of 1,009 um2, 65%). At 32.4 um eight banks and the keep-out still fit
the top's north row.

The first detailed route of the bank stopped with 48 violations, all
between y = 86.25 and 86.38 um: pins above the M5 straps had to step
around them on M4 between the supply ring and the die edge. The core's top
edge now lies 1.08 um below the die edge (it was 0.54 um), and the next run
routed clean.

============  ========  ================  =========================
Bank width    Column    Column filled     Result
============  ========  ================  =========================
30.24 um      825 um2   88%               placement too dense
35.64 um      1,009     58%               placed, then narrowed
32.4 um       1,009     65% placed, 75%   routed, 0 overflow, 0 DRC
                        with hold cells
============  ========  ================  =========================

Open: the routed column holds about 990 hold cells, so it is about 75%
full, and some runs near the final one left one to three tracks of
overflow before repair. Two more micrometres of width would give margin,
at the cost of a wider top die.
