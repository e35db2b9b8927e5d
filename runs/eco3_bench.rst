Bench of stepping B1
====================

Stepping B1 is stepping B with ECO 3, in which IRQ_ENABLE bit 2 lets
STATUS.BACKPRESSURE raise ``csr_irq`` and the ID register reads revision 3.
Its bench is written from the interface (CSR map, Resets) and stands in
ECO 3's patch, so the benches of stepping A and stepping B stay as they
are. The runs below were made on the sources of 7758428 to 3b5b512, which
differ only in the interrupt run's RULE_CMD reads. The reads back to back
came after them, and only the runs named with them in the last section
include them.

Checks
------

The ``bus_clk`` monitor of the testbench keeps a model of IRQ_ENABLE from
the transfers at the CSR port. A write is taken into the model at its
response, and a bus reset of at least four cycles clears it. Every read of
IRQ_ENABLE is compared with the model in all 32 bits, and every read of ID
in its upper 24 bits. From the second ``bus_clk`` edge after IRQ_ENABLE has
settled, ``csr_irq`` must be low while IRQ_ENABLE is 0. With bit 2 alone it
must be high while the pixel port model of ECO 2 is sure that
STATUS.BACKPRESSURE is set, and low while that model is sure it is clear.
The cycles close to a clear of the bit, to ``rst_n`` and to a write of
IRQ_ENABLE are left out, because the bit or the enable may change in any
of them.

The run ``irq_backpressure`` (seed 14) adds these cases:

=========================  ====================================================
Case                       Checked
=========================  ====================================================
reset values               ID reads revision 3 and IRQ_ENABLE reads 0
IRQ_ENABLE patterns        4, B, F, B, 4, 1, 2, 8 and 0 each read back exactly,
                           and all ones reads F
slow record sink           10% ready with bits 0, 1 and 3 enabled and bit 2
                           not, so STATUS reads 4 and ``csr_irq`` stays low
                           for 32 bus cycles
bit 2 in mid-traffic       ``csr_irq`` rises and stays high through the swath
clear by a write of 1      writing bits 0, 1 and 3 keeps the bit and
                           ``csr_irq``, writing bit 2 clears both
DONE by comparison         rise and fall delay from the write response the
                           same as for bit 2
``bus_rst_n`` alone        with the record output stalled, IRQ_ENABLE read
                           first reads 0, STATUS bit 2 is kept and ``csr_irq``
                           is low
first write after it       IRQ_ENABLE written first is taken at bus edge 4,
                           and ``csr_irq`` rises on the kept bit
``rst_n`` alone            with the record output stalled, ``csr_irq`` falls
                           within the reset's 8 cycles, IRQ_ENABLE read first
                           reads 4, and STATUS reads 0
next stall                 ``csr_irq`` rises again with the kept enable
RULE_CMD read              0 with OKAY in LOAD, SLVERR with the input held off
two reads back to back     ID and IRQ_ENABLE offered with no gap, each address
                           taken is answered once with its own value
=========================  ====================================================

The runs ``backpressure`` and ``csr`` now expect IRQ_ENABLE bit 2 to read
back and, in ``backpressure``, ``csr_irq`` to rise on the bit alone and to
fall at the bus reset. The control unit bench of ``tests/top_smoke``
checks the same at the CSR block's ports, with the bit held by a pulse of
the backpressure input.

Runs
----

``tests/run_bench.sh`` runs all 17 lines at 16 banks, and
``tests/run_banks.sh irq_backpressure`` and ``tests/run_banks.sh rate`` run
the new run and the rate run at 4 and 8 banks::

    PASS test=workload (1685 ms) FIGURE line_rate_klps 683.6
    PASS test=rate (3702 ms) FIGURE dense_line_klps 683.6
    PASS test=irq_backpressure,seed=14 (1797 ms)
    17 runs, 0 failed, 34226 ms in all
    == 4 banks
    PASS test=irq_backpressure,seed=14 (281 ms)
    == 8 banks
    PASS test=irq_backpressure,seed=14 (661 ms)

In the 16-bank run IRQ_ENABLE was compared 13 times and ID twice, and
``csr_irq`` was checked high in 8,932 bus cycles and low in 15,017. It rose
in the cycle of the write response and fell one bus cycle after it, for
BACKPRESSURE as for DONE, and fell 6 ``clk`` cycles after ``rst_n`` fell.
``make eco-bench`` runs the full bench of ``eco3`` at 16 banks, its rate and
interrupt runs at 8 and 4 banks (``rate_irq_banks``) and the top-level
smoke bench, which ECO 3 changes. All 12 runs passed in 571 s, two at a
time on a loaded machine. The three runs of ``eco3`` took 148, 92 and
93 s of it, and the nine runs of the other revisions 778 s together.

Wrong designs
-------------

The bench of B1 was run on stepping B's RTL and on copies of B1's
``fde_csr_registers`` with one change each:

=============================  ======  ==========================================
Design                         Failed  First error
=============================  ======  ==========================================
stepping B                     17/17   ID reads 0fde0210
stepping B, bench at rev. 2    3/4     IRQ_ENABLE reads 0000000b, expected
                                       0000000f
term left out of ``csr_irq``   2/17    ``csr_irq`` low with BACKPRESSURE set and
                                       bit 2 alone
enable kept by bus reset       3/17    ``csr_irq`` high with IRQ_ENABLE at 0
bit 2 reads 0                  3/17    IRQ_ENABLE reads 0000000b, expected
                                       0000000f
term gated by bit 3            1/17    ``csr_irq`` high with bit 2 at 0
enable written from bit 3      1/17    IRQ_ENABLE reads 00000000, expected
                                       00000004
term with no enable            4/17    ``csr_irq`` high with IRQ_ENABLE at 0
revision 2                     17/17   ID reads 0fde0210
=============================  ======  ==========================================

The bench set to revision 2 ran ``irq_backpressure``, ``backpressure``,
``csr`` and ``reset_bus`` on stepping B's RTL, so that the ID check at the
start of each run does not hide the others. ``reset_bus`` passes there,
because stepping B's IRQ_ENABLE also reads 0 after a bus reset.

Sign-off
--------

``signoff run signoff/fde_eco3.toml --only
lock,design,bench,mutants,coverage -j 4`` ran on the sources before the
RULE_CMD reads were added to the interrupt run, with the five runs of
``[[extra_bench]]``:

==================  ======================================================
Check               Result
==================  ======================================================
bench               16 of 16, line rate 683.6 klps, dense line 683.6 klps
coverage            lines 98.6%, branches 97.7%
mutants, all        29 of 30 caught (96.7%)
mutants, control    19 of 20 caught (95.0%), one set aside, one equivalent
==================  ======================================================

One mutant fell in ``fde_csr_registers``, a bit of the IRQ_ENABLE decode
that feeds the new flop, and the ``csr`` run caught it. The survivors lie
outside the CSR registers: ``root_tag_q[1]`` stuck at 0 in the crossbar
and ``reset_q`` stuck at 1 in ``fde_csr_handshake``. The only branch of
``fde_csr_registers`` that coverage missed, the SLVERR of a RULE_CMD read
during a swath, is now reached by the interrupt run.

The same checks with ``--seed 2`` on the sources with the RULE_CMD reads
drew another set. Coverage left no point of ``fde_csr_registers``
unreached, and the draw caught 23 of 30 (76.7%, below the bar of 85%) and
16 of 20 in control logic (80.0%). Of the eleven survivors one lies in
``fde_csr_registers``: ``ar_take`` stuck at 0 in ``csr_arready``, which
lets a second read address in before the first is answered. The
interrupt run now offers two reads back to back and counts the answers.
On a copy of B1 with that change it fails::

    FAIL test=irq_backpressure,seed=14 (1786 ms): 4075000 ERROR reads of 014 and 000 back to back: 2 addresses taken, 1 answered

On B1 itself the run passes at 16 banks (1842 ms) and, through
``tests/run_banks.sh irq_backpressure``, at 4 and 8 banks.

The other ten lie in the banks, the crossbar, the record collector, the
front end and a rule lane, which ECO 3 does not touch. Neither sign-off
run was repeated after the reads back to back were added.
