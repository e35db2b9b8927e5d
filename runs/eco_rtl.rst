ECO patches of stepping B
=========================

The two ECOs of stepping B stand as patches in ``eco/``. ``make
eco-sources`` applies them in order to copies of the sources: revision
``eco1`` carries ECO 1 alone, and ``eco2``, with both, is stepping B. Each
revision lies in ``ECO_ROOT/REVISION/sources``, and ``ECO_ROOT`` is
``build/eco`` unless you set it. Each patch changes the RTL, the
specification and the interface together with the model and the benches, so
that a bench written from stepping B's documents predicts every record.
The runs below were made on the working tree at 713ccee, and the last
bench runs at ab75ccf, which changed no file that they use. Stepping A's
testbench there has 16 lines.

ECO 1, round robin
------------------

``fde_compactor_lane_choice`` takes the lanes of a beat from the lane after
the last lane served, and three flops of ``fde_compactor`` hold that lane.
They are held at lane 7 while ``swath_active`` is low, which the swath
control already drives to the CSR block, so the last lane served is lane 7
after ``rst_n`` and at every change to RUN, and each swath starts from lane
0 as in stepping A. The take and done terms of the head beat count the
pending lanes themselves, which keeps the lane choice off the clock-gate
enables of the feature window and the head register.

The specification (Matching rule, Flow control, ECO readiness) and the
interface (Defect records) now give the sending order, with the example of
a beat with lanes 1, 3 and 6 after lane 5 sent as 6, 1, 3. The model puts
the detected features of each swath into that order before matching. The
``border`` run starts with the ``lane order`` case, whose nine unmatched
records are listed in the case from the interface's rule, and runs it
twice back to back, the second swath offered right after ``pix_tuser``::

    [border] lane order: swath 0 done, 10 records in all
    [border] lane order: swath 1 done, 20 records in all
    [border] lane order: the same 10 records in both runs

The ``claims in flight`` case keeps its image and list, and its counts
follow the new order: two beats of its line 46 start at lane 4, whose spot
takes the entry of the lane-2 spot, so that case has one more unmatched
record and one more missing record in each of the two places.

ECO 2, threshold 3, backpressure bit and revision
-------------------------------------------------

The compactor compares each bank's count less the take in its take register
with the threshold of 3 (``count < 3``, or ``count == 3`` with a take), so
a take that lowers the count at the end of a cycle no longer holds back the
send of that cycle. Only a registered take is counted ahead, so a queue
still holds at most 4 of its 6 entries. The specification now states the
bound on what one bank receives: at most min(2w, 4 + max(0, w - 6))
lookups in any w consecutive cycles, and min(2w, 5 + max(0, w - 7)) in
stepping A.

STATUS bit 2 is set only in a cycle of RUN in which a beat is offered
while the compactor FIFO holds ``pix_tready`` low. Two flops at the pixel
input mark the span from the first cycle of the swath with ``pix_tready``
high to the cycle after its last beat, and a third registers the pulse for
the sticky ``clk`` flop in the swath control. The ID register's revision
field reads 2.

The benches changed with it:

- The ``rate`` run fails if the stop rule holds back the compactor in any
  cycle of its three lines, besides the 680 klps limit, and prints the
  dense line as its figure. A hold on the last lines of a swath would not
  show in the rate, because their features leave in FLUSH.
- A watch bound to every bank stops the run when a queue passes the
  specification's bound (``STOP_THRESHOLD`` + 1) or its depth of 6. The
  ``backpressure`` run holds ``dfct_tready`` low over a bank stalled behind
  a reservation, then sends one or two single features and pairs into it,
  and needs the queue to reach the bound exactly.
- Every STATUS read is checked against a model of the port: bit 2 must be
  set after a beat was held off in the open span, and clear when none was.
  The ``backpressure`` run starts with a swath of an eager source and no
  record stall, which must read 0, and the long stall must read 1.
- The back-end bench checks the new stop rule and the window bound on
  every send, and starts with a bank stalled behind a reservation with 0
  to 3 single features before the pairs. The bank bench drives the bank
  by the new rule at thresholds 3 and 4. The front-end bench checks every
  backpressure pulse against the FIFO's room and the port's span.

Bench results
-------------

``make eco-bench`` runs nine benches, two at a time. All passed:

==========  ==============================================  =======  ======
Revision    Bench                                           Result   Time
==========  ==============================================  =======  ======
eco1        testbench, 16 lines                             pass     108 s
eco2        testbench, 16 lines                             pass     103 s
eco2        ``rate`` at 4 and 8 banks                       pass     125 s
eco2        model self-test                                 pass     26 s
eco2        back-end bench, 16 and 4 banks, threshold 3     pass     114 s
eco2        back-end bench, 16 banks, threshold 4           pass     65 s
eco2        bank bench (4 seeds, thresholds 3, 4 and 8)     pass     33 s
eco2        front-end bench                                 pass     16 s
eco2        control and top-level smoke benches, 16 banks   pass     73 s
==========  ==============================================  =======  ======

Every line of the testbench passed in both revisions: ``workload``,
``rate``, ``lists``, ``border``, ``backpressure``, ``csr``, ``reset_core``,
``reset_bus``, ``reset_cross``, ``random_start``, ``random`` (seeds 8 and
9), ``tag_ring``, ``reset_edges`` and ``random_start`` with the resets
apart (both orders). The threshold-8 run of the bank bench is expected to
fail on the bank's own overflow assertion, and it did. The nine benches
took 344 s, and ``make eco-bench`` 348 s with the sources, which
``ci-eco`` adds to CI.

Rates and queues in stepping B
------------------------------

Worst line of each ``rate`` line in klps (683.6 is one beat a clock), with
the first ECO 2 compare (count alone) before the arrow:

=============================  ===============  ===============  ===============
Line                           16 banks         8 banks          4 banks
=============================  ===============  ===============  ===============
two features every beat        624.2 -> 683.6   624.2 -> 683.6   624.2 -> 683.6
two lookups every beat         683.6 -> 683.6   683.6 -> 683.6   683.6 -> 683.6
solid copper                   683.6 -> 683.6   683.6 -> 683.6   683.6 -> 683.6
=============================  ===============  ===============  ===============

The first compare held the compactor back in 204 cycles on the dense line
at every bank count, and in 1,020 cycles on the two-lookup line at 4
banks, which its rate does not show. With the fix the stop rule held
nothing on any of the nine. The deepest queue on these lines was 2.

==========================================  =========  =====  ============
Stalled bank                                Threshold  Bound  Deepest queue
==========================================  =========  =====  ============
testbench, one or two singles, then pairs   3          4      4
back-end bench, 0 to 3 singles, 16/4 banks  3          4      4
back-end bench, 0 to 3 singles, 16 banks    4          5      5
bank bench, two lookups, then pairs         3          4      4
bank bench, one lookup, then pairs          4          5      5
==========================================  =========  =====  ============

No queue passed its bound or its depth of 6 in these runs. With one single
feature the back-end bench reached 4 at threshold 4 and 3 at threshold 3,
one below the bound, so it runs 0 to 3 singles, and the testbench's
earlier ``reservation stall`` case reached only 2, since its records fit
the record FIFO. That is why the ``stalled bank`` case fills the FIFO
first.

Checks seen to fail
-------------------

Each new check was run once on a changed design in a scratch copy:

- ECO 1 with the last lane set by ``rst_n`` alone: ``border`` fails,
  ``lane order: record 0 is unmatched ... x 42 y 5 ... in the first run
  and unmatched ... x 40 y 5 ... in the second``.
- The lowest lane first: ``border`` fails, ``lane order: got unmatched ...
  x 75 y 5 ..., expected unmatched ... x 73 y 5``.
- The count alone at threshold 3: ``rate`` fails at 16, 8 and 4 banks,
  ``two features every beat: line 5 runs at 624.2 klps, below 680`` and
  ``the stop rule held the compactor back in 204 cycles``.
- The bit as first patched (``pix_tvalid`` high and ``pix_tready`` low in
  RUN): 15 of the 16 testbench lines fail, for example ``STATUS 00000005:
  BACKPRESSURE set with no beat held off``, and the front-end bench fails
  with ``backpressure 1, expected 0``.
- Revision 1: the ``workload`` run fails at its start, ``ID reads
  0fde0110``.
- The compare ``count - take <= 3``, and a compare that also counts the
  take one cycle before it is registered: the compactor's count assertion
  stops the back-end bench in both, and the ``backpressure`` run in the
  first. With the design's assertions off, the back-end bench
  reports ``feature sent while bank 12 had 3 lookups not taken and a take 0
  arriving`` and ``bank 12 received 5 lookups in 6 cycles, the bound is
  4``.
- The count alone compared with 5 at threshold 3, assertions off: the
  watch stops the ``backpressure`` run with ``u_queue_watch: 5 lookups,
  past the specification's bound of 4``.

Record counts of each stepping
------------------------------

``make eco-statistics`` runs the testbench on stepping A and on both
revisions, and ``scripts/eco_statistics.py`` adds up the reference model's
counts that the ``workload``, ``lists`` and ``border`` runs print for each
case. The script stops if a log is missing or its run did not pass, so
every count below is also the block's. At 16 banks:

=========  =========  =====  ========  =======  =========  =======
Stepping   Run        Cases  Features  Matched  Unmatched  Missing
=========  =========  =====  ========  =======  =========  =======
A          workload   1      1,062     1,051    11         7
A          lists      4      184       172      12         16,392
A          border     9      40        27       13         7
B          workload   1      1,062     1,051    11         7
B          lists      4      184       170      14         16,394
B          border     11     62        31       31         7
=========  =========  =====  ========  =======  =========  =======

``eco1`` gives the same counts as stepping B, since ECO 2 changes no
record. The counts differ in two cases:

- ``claims in flight`` (lists): 43 matched, 12 unmatched and 74 missing in
  stepping A against 41, 14 and 76. In both places on line 46 the beat
  before ends on lane 2, so the next beat starts at lane 4, and that spot
  takes the first candidate in slot order, the entry that stepping A gave
  the lane-2 spot. The lane-2 spot finds nothing left in its reach, and one
  entry stays unclaimed.
- ``lane order`` (border) runs only in stepping B, twice, with 2 matched
  and 9 unmatched each. Stepping A's order would give the same counts with
  other records.

Other cases keep their counts but change records. The same model with
stepping A's order, run once on these cases, reports four of the 12
unmatched records of ``claims in flight`` at another spot of the same
beat (x 84 against 82 at y 22, 647 against 645 at y 38, and 387 and 397
against 385 and 393 at y 42), one of ``borders and claim order`` (x 50
against 44 at y 200), and six of the nine of ``lane order`` in another
place or order. The workload's records are the same.

Size of the changes
-------------------

Synthesis of each changed unit alone at the slow corner, stepping A's RTL
against each revision's (cells, of them registers):

=====================  =============  =============  =============
Unit                   Stepping A     eco1           eco2
=====================  =============  =============  =============
``fde_compactor``      4,879 (2,496)  4,973 (2,499)  4,972 (2,499)
``fde_pixel_input``    516 (145)      516 (145)      530 (148)
``fde_swath_control``  174 (62)       174 (62)       177 (63)
``fde_csr``            1,311 (376)    1,311 (376)    1,323 (378)
=====================  =============  =============  =============

ECO 1 adds 94 cells with 3 registers and ECO 2 about 28 with 6. These are
the net counts of separate runs, not the cells that the ECO flow adds,
resizes or moves on the routed top, and the timing of the new paths, the
ECOs' equivalence proofs and their layout are not checked here. The
four-state runs and the full testbench at 4 and 8 banks were not run on
the revisions.
