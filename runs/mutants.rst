Mutants and the open synthesis front end
========================================

The sign-off command draws mutants from the RTL as the open synthesis front
end reads it. The first run on the bank failed before any mutant: with no
mutant on, the workload run gave an unmatched record for a feature that
matches. The bank read that way, run in the bank's unit bench beside the
RTL, first differed in the claim bits of stage R. Two constructs caused it:
a part-select on the left of an assignment at a computed offset
(``claim_write_mask[int'(word) * SLOTS +: SLOTS]``), which the front end
took as offset 0 for every word, and a struct whose valid field and data
fields were written from two processes. The bank now selects the mask bits
by a loop over the eight words and writes the struct in one process, and the
two versions of the bank agree output for output.

The bench then caught 23 of 30 mutants of the bank (26 needed) and 25 of 30
of the top (26 needed). The survivors changed claims in alternate words
while other lookups to the same word were in flight, the claim row of an
overflowing home word, reservations that later lookups wait on, the tags of
lookups in cell rows 1 to 3, and the list loader's ready after an early
``load_tlast``. The ``lists`` run gained a swath of claims in flight and the
``csr`` run a check that eight words follow an early ``load_tlast`` in
eight cycles.

========  =============  ============  ================
Level     All, before    All, after    Control, after
========  =============  ============  ================
bank      23 of 30       28 of 30      caught, 1 left
top       25 of 30       29 of 30      caught, 1 left
========  =============  ============  ================

The survivors left are thought to be unreachable, by reasoning and not by
proof. In the bank: ``busy`` without its input and queue term (a lookup
there always holds a tag, so the collector is not idle either), a claim
value bit in the stage D view that acts only when a list word is written
during a lookup, which the swath sequence never allows, and
``d_candidate_q`` stuck at 1, which adds wait cycles to a lookup that misses
anyway. At the top: a crossbar tag bit of an empty slot, and a handshake
flag that every answer rewrites.

The whole sign-off runs of commit 32afbc9 drew the same bars again. The
bank caught 27 of 30 (19 of 20 in control) and the top 29 of 30 (19 of 20
in control). The bank's new survivor inverts the clock at the pin of the
claim store's write gate, so the claim bits are written half a cycle early,
at the falling edge. The read register of stage D then already holds the
last claims, which the bypass of the last two claims supplies anyway, so
no output changes. This too rested on reasoning. The proofs below now
answer five of the six survivors.

Proofs for the survivors
------------------------

No port of the top shows any of the survivors, so no bench run can catch
them. Each of five is answered by a proof instead, and ``make proofs`` runs
them all through ``tests/formal/run.sh``. The script copies the RTL into its
build folder, writes the mutant into a copy of its unit with ``sed`` and
runs SymbiYosys with Yices. A proof sets the unit from ``rtl/`` beside the
changed copy, feeds both the same inputs and requires equal outputs in every
step. Its invariants state that every register of the two copies is equal,
except where the mutant may differ, and they make the k-induction close
within a few steps. Each proof has a run on a bad input that must fail, and
most have a cover run that must reach a state in which the mutant's
difference shows. A run that fails, times out or ends
undecided fails ``make proofs``.

The bank proofs cut the macros out. Both banks read the same free word from
the entry store and the same free row from the claim store, and the macro
pins in use must agree, which covers any content that the macros could hold.
Only the proof of the claim store's write gate keeps the claim store's
model. Every clock gate is modelled by a flop that holds the enable at the
rising edge in place of the cell's latch, which leaves a loop through the
latch once the clocks are turned into logic, and a separate proof shows that
both give the same gated clock. The clock is a free input in the bank proofs, so a
step is half a cycle or none. The bank proofs take as given the rules that
the bank's own assertions check, which the bench runs check at the top: a
list word and a scan only while the bank holds no lookup, a queue that never
overflows, and a resolution only for a held reservation. The CSR proof takes
the clock relation and the minimum reset lengths of the specification.

========  =======================================  ==========  ==========  ======================================
Survivor  Unit and property                        Depth       Result      Bad input that fails, and where
========  =======================================  ==========  ==========  ======================================
bank 20   bank: stage D's home view equal while    3 steps     proved,     list word during a lookup:
          stage D holds a lookup                               14 s        ``oc_hit`` at step 15
bank 2    bank with the claim store model: rows    3 steps     proved,     scan with a claim write pending:
          apart only by the pending write                      170 s       entry store address at step 13
bank 18   bank: ``busy`` only lower, two cycles    3 steps     proved,     busy also without its outcome term:
          after ``lk_valid``, high again in the                15 s        a drop with no lookup at step 13
          next cycle unless a reset came between
bank 18   crossbar: idle flag low in the cycle     4 cycles    proved,     idle flag without the taps:
          after a bank input holds a lookup                    1 s         high after a lookup at step 3
bank 18   swath control: outputs equal under       3 cycles    proved,     drop after an idle crossbar:
          such drops of ``busy``                               0 s         outputs at step 8
top 8     crossbar: lookups in occupied slots      4 cycles    proved,     bit on the occupied slot:
          equal                                                3 s         slot data at step 2
top 8     bank: data of an empty slot changes      3 steps     proved,     other data in an occupied slot:
          nothing                                              15 s        entry store address at step 3
top 92    CSR block, both clocks: outputs equal,   16 steps    proved,     flag also kept when an access starts:
          flags apart only while no answer reads               3 s         ``csr_bresp`` at step 45
          them
all       clock gate: the flop model gives the     3 steps     proved,     flop on the falling edge:
          cell model's gated clock                             0 s         gated clocks at step 1
========  =======================================  ==========  ==========  ======================================

Every proof is a k-induction in Yices, and its depth is the induction's,
which the base case from the all-zero start also covers. The bad-input runs are
bounded checks, with ABC's ``bmc3`` for the bank and the CSR block and Yices
for the rest. The whole set of 25 runs took 7 minutes with four at a time,
most of it in the bad-input run of bank 20.

The bank's ``busy`` does change without the term: for a lookup that reaches
the input register of an empty bank, it rises one cycle late, which the
cover run reaches. The three proofs for that survivor together show that the
top's outputs do not change. ``busy`` feeds only the swath control, which
sees each dropped cycle between a cycle with the crossbar's idle flag low and
a cycle with ``busy`` high again, so a run of quiet cycles through it is one
cycle long, and DRAIN ends after four. The crossbar and bank proofs for the
tag bit join the same way: the copy differs only in slots that hold no
lookup, and a bank ignores such a slot.

The bank's fourth survivor, ``d_candidate_q`` stuck at 1, has neither a test
nor a proof. It makes a lookup without candidates wait in stage D in a cycle
with a commit, or, for a tagged lookup, while the reservation FIFO is full,
so the bank's outcome comes later and the bank's outputs are not equal. At
the top only the cycle of an outcome changes, which neither the
specification nor the bench fixes, and no proof of the top was tried.

The partial runs ``signoff run ... --only mutants`` on the uncommitted working
tree, which holds the proofs and no change to the RTL or the bench, drew the
same mutants as the whole runs and gave the same scores.

========  ====================  ====================  ======================
Level     All                   Control               Survivors
========  ====================  ====================  ======================
bank      27 of 30 (90%)        19 of 20 (95%)        2, 18, 20; 103
top       29 of 30 (96.7%)      19 of 20 (95%)        8; 92
========  ====================  ====================  ======================

The sign-off's own count does not change with the proofs, since it decides a
mutant only by its bench runs and its own proof. Unchecked: the bank's input
rules are assumed by the bank proofs and not proved at the top, the joins of
the proofs above are argued and not proved, the crossbar, swath control and
CSR proofs use 16 banks only, and every proof starts from all zeros, as the
sign-off's own check does.
