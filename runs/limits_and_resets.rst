Tag ring limit, index checks and reset coverage
===============================================

Tag ring at its limit
---------------------

The record collector gives every feature that the compactor sends a tag
from a ring of 32, and the compactor stops while no tag is free. At two
features a clock the ring runs one tag below that limit, so the ordinary
runs never show the stop. The tag ring case (``+test=tag_ring +seed=10``)
drives the ring to the limit. It sends 378 corner spots, each with four
lookups, in pairs across every column border of three lines of a 128-beat
swath. One spot in three has no entry. Each other spot has an entry in its
own cell that no other spot can reach, so no lookup waits on another
feature's reservation and only the tags can stop the compactor.
``dfct_tready`` is held low from the start of the swath. The first
unmatched records fill the record FIFO, the join stops at the next one,
and the banks hold the reservations of the tagged features behind it.

A count bound into the compactor adds the features that leave it and
subtracts the retirements that reach it, so it does not rely on the
compactor's own tag counter. Once the pixel input has stood still for 200
cycles, the case holds ``dfct_tready`` low for 2,000 cycles more and then
lets records out in about one cycle in seven. It requires that the pixel
input stays stopped, that all 32 tags are in flight, and that in every one
of the 2,000 cycles every tag is in use while a feature waits. The ring
must fill again after the release. The records are then compared with the
model in order: 126 unmatched-feature records, no missing-feature record
(so all 252 entries were claimed) and the end-of-swath record. A lost
outcome would leave its tag unretired and the swath without an end, and a
duplicated one fails the collector's own check. The run printed::

   tag ring: the pixel input stopped after 2141 beats, which complete 92 features, 0 records out
   tag ring: in 2,000 held cycles at most 32 features in flight, 2000 cycles with every tag in use and a feature waiting
   tag ring: after the release at most 32 features in flight, 103 cycles waiting on tags

Index checks
------------

The top's equivalence proof lets an unknown value of the RTL take any value,
because two arrays are read with an index wider than the array. Every
variable index of the top's RTL was read for this. The others are full
width: the tag ring (five bits, 32 entries), the join window (two bits,
four entries), the compactor's feature window, the line buffer's read
select, the record FIFO and the scan's bank select. The reference that
synthesis writes for the proof flags the same two reads and no others.

================================  ===================================  =========  =======  ==============
Unit                              Read                                 Index      Entries  Values reached
================================  ===================================  =========  =======  ==============
``fde_compactor``                 ``fifo_data[fifo_read_q]``, the      5 bits     24       0 to 23
                                  FIFO head
``fde_compactor``                 entry select of ``fifo_write_q``     5 bits     24       0 to 23
                                  (write side, a beat past 23 would
                                  be dropped)
``fde_record_collector``          ``window_conflict_q[shift_q]``,      2 bits     3        0 to 2
                                  the pair conflict
``fde_record_collector``          ``window_join_q[shift_q + 1]`` and   2 bits,    4        1 to 3
                                  ``window_second[shift_q + 1]``       wrapping
================================  ===================================  =========  =======  ==============

Both FIFO pointers advance through a function that wraps after entry 23,
and ``shift_q`` takes the retirement count, which is 0, 1 or 2. The checks
were first bound into the two units from the testbench. The sign-off
command's design check refuses a bench that reaches inside the design
(``bench/inside``, on the two bind statements), so they now stand as
assertions in the units' own checks, beside the others: the FIFO read
pointer in every cycle, the write pointer in every cycle that writes, and
the join shift in every cycle. They are armed after a whole reset, like the
other checks of the units. The change adds assertions only: the top's
synthesized netlist written from the changed RTL is byte for byte the one
that the flow built before. No index left its range in the 16 runs, in the
two-state or the four-state simulator, so no RTL fault was found.

``tests/unit_checks_fault.sh`` builds the bench with broken copies in a
build folder and passes only when each run fails on the check meant for it,
found by its line. All three were caught::

   PASS compactor: [13346000] %Error: fde_compactor.sv:498: Assertion failed in fde_tb.dut.u_compactor: 'assert' failed.
   PASS collector: [16647000] %Error: fde_record_collector.sv:687: Assertion failed in fde_tb.dut.u_collector: 'assert' failed.
   PASS tag_limit: 9994000 ERROR tag ring: at most 31 features in flight, not all 32 tags

The compactor copy wraps its FIFO pointers one entry late, the collector
copy leaves the shift at 3 after a retirement of two, and the third copy
keeps one tag unused.

The tag count stays in the testbench. Its bind (``tb/fde_unit_binds.sv``)
is added only by the project's own runner, ``tests/run_bench.sh``; the
sign-off command's runs leave it out, and there the tag ring case checks
the ports alone. The sign-off bench holds twelve runs at most, which
``design.json`` already names, so the four new runs stand in the runner's
list (``tests/bench_runs.txt``) and as an extra bench of the top's sign-off
configuration, which the coverage and mutant checks also run.

Reset coverage
--------------

The table gives, for each condition, the runs that covered it before this
work and what was added. Offsets are in cycles of the clock of the reset
that is applied.

==================================  ================================  ==================================
Condition                           Before                            Added
==================================  ================================  ==================================
``rst_n`` alone, 8 cycles, in       reset_core: in LOAD in the        reset_edges: in RUN
mid-traffic                         middle of a list, in RUN, in
                                    FLUSH or DRAIN, in SCAN
``bus_rst_n`` alone, 4 cycles, in   reset_bus: in RUN, and writes     reset_edges: in RUN
mid-traffic                         and reads at offsets 0 to 2
both together at the minimum,       reset_cross: in RUN               reset_edges: in RUN
in mid-traffic
from a random start                 random_start: both together       random_start with
                                                                      ``+resets_apart=bus_first`` and
                                                                      ``core_first``
RULE_CMD write cut at each cycle    reset_cross: ``rst_n`` at -6 to   none needed
                                    14, ``bus_rst_n`` at 0 to 8
STATUS read cut at each cycle       reset_cross: ``rst_n`` at 0 to    none needed
                                    6, response checked only for
                                    being legal
STATUS clear cut at each cycle      none                              reset_edges: ``rst_n`` at -2 to
                                                                      12, ``bus_rst_n`` at 0 to 6 with
                                                                      a clear of LIST_ERROR and of DONE
                                                                      alone
RULE_CMD read cut at each cycle     none                              reset_edges: ``rst_n`` at -2 to
                                                                      14, ``bus_rst_n`` at 0 to 8
first access after ``rst_n``        reset_core: list word by edge 4   reset_edges: list word at exactly
                                    in LOAD, STATUS 4 cycles after    edge 4 in RUN, STATUS from the
                                                                      first cycle
first access after ``bus_rst_n``    reset_bus: read and write by      reset_edges: read at edge 4 in RUN
                                    edge 4, bus idle
first access after both             none (random_start reads ID       reset_edges: read at edge 4 and
                                    later, without a timing check)    STATUS right after, in RUN
==================================  ================================  ==================================

The offset ranges of the RULE_CMD write already run from a refused
transfer to a whole one, so they span every cycle of it. The STATUS reads
offered from the first cycle after ``rst_n`` rose had their response
chosen at edges 2 to 6. The one at edge 2 completed with SLVERR and all
later ones with OKAY, so the bus side treats the ``clk`` domain as out of
reset from edge 3. The case requires SLVERR up to edge 2, while the reset
pipeline holds the flops, and OKAY from edge 4. A STATUS clear or RULE_CMD
read cut by ``rst_n`` completed with SLVERR up to offset 1 and 7, and
OKAY after. A refused RULE_CMD read left RULE_DATA as written. After a
``bus_rst_n`` cut, RULE_DATA read its reset value 0 in every case, so a
late answer did not reach it. A clear of DONE alone never cleared
LIST_ERROR, and a LIST_ERROR set after any cut clear stayed set.

The four-state run of ``+resets_apart=core_first`` first failed with
``unknown stream control output after reset``. ``load_tready`` follows
CTRL.ENABLE, which is unknown in that simulator until ``bus_rst_n`` has
acted. The bench now judges ``load_tready`` for unknown values only after
a bus reset, and all 16 runs pass in both simulators.

Runs
----

========================================================  ======  ========  ======
Run                                                       Cycles  Time      Result
========================================================  ======  ========  ======
``+test=tag_ring +seed=10``                               22,590  756 ms    pass
``+test=reset_edges +seed=11``                            52,914  1,750 ms  pass
``+test=random_start +seed=12 +resets_apart=bus_first``   16,654  553 ms    pass
``+test=random_start +seed=13 +resets_apart=core_first``  16,666  548 ms    pass
========================================================  ======  ========  ======

The four runs are in the testbench's run list, and the 16 runs took 30.3 s
in all. The four also pass at 4 and 8 banks, and on the sources with both
ECO patches applied, where the rate run misses as before. They are not in the design's bench
runs, which already hold the twelve that sign-off allows, so sign-off's
bench, coverage, mutant and gate-level checks do not run them. Sign-off
itself was not run on these sources, so its acceptance of the binds was
not seen. The two-state simulator starts every flop at zero, so a random
start there means random inputs without a reset, while the four-state
simulator starts from unknown values. The pixel and record ports cannot
make a first transfer at edge 4, because a swath needs a whole list after
a reset, and no list word can follow ``bus_rst_n`` before CTRL.ENABLE is
written again.
