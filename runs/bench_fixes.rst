Testbench runs against the RTL
==============================

The first full run of the twelve bench runs on the RTL passed seven and
failed five. Three causes lay behind the five failures.

The model still used the mirrored alternate word after the specification
had moved to the rotated one, so it placed entries where the banks do not
look. The model was corrected, and its self-test now holds hand-worked
words for a cell where bit 7 wraps round.

In Verilator the AXI4-Lite write response stayed valid one cycle after its
handshake. The bench wrote the design's inputs from class methods, and
Verilator 5.046 does not see such a write until the next clock edge, so
``b_take = csr_bvalid && csr_bready`` used the old ``csr_bready``. The
inputs now go through an interface. The four-state simulator had never
shown the fault.

With two features in every beat, the worst line ran at 653 klps, with 96
stall cycles in 2,048 beats, and the swath at 679.6 klps. The compactor
registered the retirement count a second time before subtracting it, which
kept 31 tags counted at two features a clock, one more than a pair of sends
allows. It now counts a retirement in the cycle it arrives.

==========================  ===========  ===========
Case                        Before       After
==========================  ===========  ===========
dense line, worst line      653.0 klps   683.6 klps
dense line, whole swath     679.6 klps   683.6 klps
two lookups every beat      683.6 klps   683.6 klps
workload                    683.6 klps   683.6 klps
==========================  ===========  ===========

683.6 klps is one beat every clock of 1.40 GHz on 2,048-beat lines.

Open: with two features a clock the ring settles at 29 tags against a limit
of 30, so the margin is one tag. Patterns with longer queue waits were not
tried beyond the three rate cases.
