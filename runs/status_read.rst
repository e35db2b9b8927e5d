STATUS read behind a clear, and the layouts laid out again
===========================================================

A STATUS read taken one ``bus_clk`` cycle after a W1C clear, before the
clear's write response, returned the cleared bit still set. The fix is in
stepping A's RTL, so every laid-out top level changed: stepping A was laid
out again, ECO 1 and ECO 2 ran again on it, ECO 3 was made again in metal
on the new stepping B, and ``fde4`` was laid out again. The same commit
also gives flat timing the bank's wider memory derate and counts SLVT in
every revision. The bank did not change.

The read behind a clear
-----------------------

A STATUS write flips the clear toggle and raises ``csr_bvalid`` at the same
``bus_clk`` edge (B1). The ``clk`` side turns the toggle into
``status_clear`` one ``clk`` edge later, and the sticky flops take it at
the next edge, which is the ``bus_clk`` edge B2. A read taken at B1 had its
data registered at B2 from the flops before the clear. The CSR registers
now keep a copy of the clear toggle, and in the ``bus_clk`` cycle after a
clear is sent they register no read data, so that read is answered at B3
from the cleared bits.

The ``csr`` test gained the case: STATUS writes of 0x2, 0x3, 0x6, 0xA and
0xF, each with a STATUS read taken at the next ``bus_clk`` edge and both
responses accepted at once, with and without list words streaming. On the
RTL before the fix the first value failed::

    ERROR clear: STATUS read taken after the clear of 00000002 reads 00000002
    [csr] clear: clear 00000002 taken at bus edge 0, read taken at 1, write response at 2, read data 00000002 at 3

and with it every value passes at 16, 8 and 4 banks, in the ``fde4``
bench, and in the benches of steppings B and B1::

    [csr] clear: clear 0000000f taken at bus edge 0, read taken at 1, write response at 2, read data 00000000 at 4

ECO 2's patch tells the bench's model of STATUS bit 2 about the clear,
since the case drives the pins itself.

Stepping B1 in metal again
--------------------------

The first rebuild of ECO 3 on the new stepping B stopped in the trim of
the changed nets' wiring::

    eco wiring: spare_00_low: a kept wire still reaches a lost pin: M2 ( 324117 58437 ) ( 324549 * )

The router of stepping B had joined the west and east pins of cluster
00's tie-low net through an M2 wire and a V2 via on the SI pin of the spare
flop that ECO 3 takes over, so no cut could free that pin without parting
the net. The trim now takes every wire off such a net, if none lies above
M4, and the scratch routing run draws it again whole on M2 to M4 with every
other wire held (``spare_00_low``, 61 wire elements).

The next rebuild routed but missed setup by 21.1 ps at SS, on the path
from the bus reset register to ``status_clear`` in the ``clk`` domain. The
patch had taken the reset literal from the register's own QN net, whose
load grew from 1.8 to 5.0 fF, and the path went from +19.7 to -21.1 ps.
The patch step now prefers, among nets of one value, the net with the
most loads, so the terms take the reset from buffered copies, and stepping
B1 meets setup and hold at stepping B's own worst figures.

=====================================  ===============  ===============
Stepping B1, final stage               Reset from QN    Reset from
                                                        buffered copies
=====================================  ===============  ===============
setup, SS                              -21.1 ps         +13.5 ps
hold, FF                               +9.1 ps          +9.1 ps
spares taken                           21, 1 register   21, 1 register
=====================================  ===============  ===============

The layers that differ from stepping B's GDS are again V1, M2, V2, M3, V3
and M4 (``make eco-compare-eco3``).

Flat timing with the bank's memory derate
-----------------------------------------

Flat timing read only the top's constraints, whose 10% derate names only
the top's 256 x 64 memories, so the bank's entry and claim stores were
timed at the global 5%. ``scripts/flat_timing.tcl`` now applies the two
derate lines of the bank's own constraints after the top's. On stepping
A's new layout the paths through the bank memories moved as expected,
while the worst path of the die, which goes through no bank memory, stayed:

=======================================  ===========  ===========
Stepping A, func                         5%, before   10%, after
=======================================  ===========  ===========
worst setup out of a bank memory, SS     +33.6 ps     +22.7 ps
worst setup into a bank memory, SS       +42.2 ps     +31.3 ps
worst hold into a bank memory, FF        +18.0 ps     +18.0 ps
worst setup of the die, SS               +21.3 ps     +21.3 ps
worst setup of the die, FF               +187.2 ps    +181.9 ps
worst hold of the die, FF                +7.7 ps      +7.7 ps
=======================================  ===========  ===========

SLVT in every revision
----------------------

``make vt-share`` now reads the synthesized and routed netlists of the
bank, stepping A and each ECO, and fails on a missing one (seen with an
empty build folder). The counts of the working build, whose layouts are
those of the sign-off run below:

=============  ===========  ======
Netlist        Cells        SLVT
=============  ===========  ======
bank, synth    3,758        5.11%
bank, routed   4,729        5.54%
A, synth       33,818       3.41%
A, routed      43,736       10.78%
ECO 1, synth   34,506       3.46%
ECO 1, routed  43,952       11.18%
ECO 2, synth   34,535       2.77%
ECO 2, routed  44,111       11.29%
ECO 3, synth   34,540       2.61%
ECO 3, routed  44,111       11.29%
=============  ===========  ======

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
faa451c built every level from nothing and gave::

    SIGNOFF PASS fde_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS fde_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS fde4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures into ``runs/signoff.csv``, so the record
check was not applicable. After 87.5 minutes the run stopped in the test
of the floorplan check's bad inputs for ``fde4``: the input that moves a
cell into the keep-out named the instance ``_25124_``, which the new
synthesis had given to a net, so the edit changed nothing and the check
passed on it::

    check passed on fde4_cell_keepout: BAD

The edit now moves the first placed standard cell and stops if it finds
none (commit f19dd31, a test script alone). The rest of ``make signoff``
(the derivative's checks and the project's own checks of every revision)
then ran in the same build in 25.6 minutes and passed: scan shift through
every chain, the four-state run, flat timing, equivalence, the floorplan
check with its bad inputs, the clock reports, SLVT share, the spare check,
the bank budgets of every revision (least margins +15.4 ps in A, +15.0 ps
in ECO 1, +14.7 ps in ECO 2 and ECO 3, +19.5 ps in ``fde4``), and the
views of A, B and B1 with their checks, each check's bad inputs found.

=====================================  ============  ============  ============  ============
Figure                                 A             B (ECO 2)     B1 (ECO 3)    ``fde4``
=====================================  ============  ============  ============  ============
setup, SS                              +33.3 ps      +21.4 ps      +21.4 ps      +18.3 ps
hold, FF                               +6.9 ps       +6.9 ps       +6.9 ps       +9.6 ps
mean ``clk`` arrival, SS               363.2 ps      363.2 ps      363.2 ps      303.5 ps
port skew                              31.7 ps       31.7 ps       31.7 ps       18.8 ps
IR drop VDD / VSS                      0.78 / 0.81%  0.78 / 0.81%  0.78 / 0.81%  0.91 / 0.80%
power at the workload, TT              127.87 mW     127.90 mW     127.90 mW     83.07 mW
lines / branches covered               98.7 / 97.8%  98.6 / 97.7%  98.8 / 98.0%  99.3 / 98.4%
mutants, all / control                 29, 19        29, 19        29, 19        28, 18
ECO cells added / removed              n/a           249 / 90      0 / 0         n/a
flat timing func, SS / FF              +21.3 / +7.7  +13.5 / +7.7  +13.5 / +7.7  +11.1 / +7.7
flat timing shift, SS / FF             +3,408.9 /    +3,408.8 /    +3,408.8 /    +3,252.8 /
                                       +7.7          +7.7          +7.7          +7.7
=====================================  ============  ============  ============  ============

ECO 1 added 289 cells and removed 73, within its 300. The bank is release
1.2's, with setup +26.4 ps and hold +10.8 ps. The hold cells of the
working build, whose layouts equal the run's byte for byte, are 554 in
each bank and 1,979 at the top, 10,843 in all against the target of
10,882.

Not run
-------

No run with the release bars was made on these layouts. The DRC deck ran
on 190 of the top's 950 windows in each revision; in stepping B1 it
checked 6 of the 19 windows that ECO 3's wiring touches, with 976 of its
1,649 changed shapes, and not the window with the east half of cluster 00,
whose tie net was routed again whole (``scripts/drc_windows.py``).

The derivative's global route had first stopped because the router writes
no congestion report when no edge is congested (faa451c). After the
sign-off run the stage was made to read the total of the router's own
congestion table as well, and to count a missing report as no congestion
only when that total is 0 (45fdcaa). Built again with it, the top's and
the derivative's global routes gave the same counts (10 and then 45 edges
into the reserve at the top; no report and a total of 0, then 2 edges, in
the derivative), and the final DEF of the top and the derivative equal those
of the sign-off run byte for byte. The ECOs start from the top's routed
layout and do not run that stage, so they are unchanged.
