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
no output changes. This too rests on reasoning, not on a proof.
