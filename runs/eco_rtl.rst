ECO patches of stepping B
=========================

The two ECOs of stepping B stand as patches in ``eco/``, applied in order
to a copy of the sources by ``make eco-sources``. ``make eco-bench`` runs
the top testbench on that copy. Each patch changes the RTL, the reference
model and the benches together, because the bench follows the revised
specification. The layout step on the routed top, the ECOs' sign-off
configurations and stepping B's GDS are not written yet.

ECO 1, round robin
------------------

``eco/eco1_round_robin.patch`` gives ``fde_compactor_lane_choice`` the
last lane served, kept in three flops of ``fde_compactor`` that reset to
lane 7, so that the first beat after a reset is taken from lane 0 up, as in
stepping A. The compactor's take and done terms now count the pending
lanes directly, so that the new lane choice stays off its clock-gate
enables. The model sends the features of a beat in the same order, and
the ``border`` run gained a case that checks the order after a reset and
across a swath.

With ECO 1 alone, on a copy of dd76c08, the 12 bench runs, the runs at 4
and 8 banks, the four-state runs and the back-end bench at thresholds 4
and 3 passed, and the workload gave 683.6 klps. The patched bench on the
unpatched RTL failed 3 of 12 runs (``lists``, ``border``,
``backpressure``), for example::

    lists: claims in flight: got unmatched ... x 84 y 22, expected ... x 82 y 22

Synthesis of the compactor alone with Yosys and ABC on the RVT cells gave
82 more cells and 3 more flops. The compactor's clock-gate enables had 81
to 98 ps of setup slack at SS on the routed top of 32afbc9; the ECO lengthens
the path from ``head_pending_q`` into the window entries, which is not
timed yet.

ECO 2, threshold 3 and backpressure bit
---------------------------------------

``eco/eco2_threshold3.patch`` sets ``STOP_THRESHOLD`` to 3 and adds the
sticky STATUS bit 2, set at the pixel input in every cycle of RUN with
``pix_tvalid`` high and ``pix_tready`` low, held in a ``clk`` flop like
the other sticky bits and cleared by a write of 1. The ``backpressure`` run
checks the bit, its clear, a bus reset alone, and that it raises no
interrupt. The patched bench on the unpatched RTL failed that run::

    BACKPRESSURE after the long stall: register 010 reads 00000000, expected 00000004

With both patches applied to the sources of 4730e3d (``make eco-bench``)
11 of 12 runs pass. The
``rate`` run fails::

    FAIL test=rate: ERROR two features every beat: line 5 runs at 624.2 klps, below 680

A lookup stays in its bank's count for at least 6 cycles, so at a
threshold of 3 one bank takes at most 3 lookups in 6 cycles, and a line
with two features in every beat brings four features to each cell in two
beats. The swath as a whole ran at 675.6 klps; the workload still gives
683.6 klps. This needs a decision before the ECO is laid out: either the
specification states the lower rate of such lines in stepping B, or the
count loop gets shorter. Feeding each take pulse to the count without its
register restored the rate in a trial, but broke the take timing that the
back-end bench checks, so it is not in the patch.

As specified, the bit is also set when the source offers a beat in the
first three cycles of RUN, before ``pix_tready`` rises, so the workload
sets it in every swath. The definition may need to count only the cycles
in which the compactor FIFO holds the input off.

Synthesis of the four changed units gave 4 more flops and 61 more generic
gates, 48 of them in the 16 threshold compares.
