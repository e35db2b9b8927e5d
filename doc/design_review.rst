Sualocin-FDE design review
==========================

The design was checked against its requirements before any RTL was
written, by working concrete cases through it step by step. Findings R1 to
R13 concern the first plan. Findings S1 to S4 concern the match bank as it
was then revised, and their fixes also replaced the earlier fixes of R3,
R5 and R11. Findings B1 to B5 concern the first patches of stepping B's two
ECOs, and their fixes are in the patches and in stepping B's documents.
Findings C1 to C8 concern the change of the clock plan and the bank's port
budgets of release 1.1, reviewed before its first layout run from the
requirements and the change alone, and their fixes are in the floorplan and
clocking document. Findings J1 to J4 come from a reading of release 1.1 as
a block handed on, with a rebuild from a clean checkout. Findings E1 to E5
concern the plan of stepping B1, spare cells in the base and a metal-only
ECO 3, and findings F1 to F5 the patch of ECO 3 itself, reviewed from the
requirements, the plan and the change alone before its first layout run.
Findings K1 to K5 come from a reading of release 1.2 (c13f998) and of its
release build. Findings D1 to D3 concern the plan of the four-bank
derivative ``fde4``, reviewed from the requirements and the plan alone
before its first layout run. Every other fix below is the one now given in
the specification.

You select each test by its testbench run name. ``tests/run_banks.sh``
runs the testbench at 4 and 8 banks, outside sign-off, which keeps
``BANKS`` at 16.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 38 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last feature of a swath reaches a bank with an empty queue, so
       no level shows it, and DRAIN ends before its claim is written. SCAN
       then reports a matched entry of words 0 to 7 as missing, and a
       feature from the last beats of the last line can leave after the
       end-of-swath record.
     - high
     - Each bank exports a busy bit for its input, queue, pipeline and
       reservations. DRAIN begins once the last flush beat has passed the
       front end and waits for the compactor FIFO, crossbar, tag ring,
       record output and every busy bit, allowing for the cycles they take
       to arrive. A bank's scan is done when its last record has been
       accepted.
     - border
   * - R2
     - The rule table is addressed by the eight neighbours alone. An entry
       written for a nick (centre 0) also fires on every edge pixel with a
       centre of 1, and an entry at code 0xFF fires inside every copper
       area, so the line rate collapses under a flood of records.
     - high
     - Every rule entry holds the centre value that it needs (bit 38), and
       a lane reports a feature only when class, centre and outer ring all
       agree.
     - rate, workload
   * - R3
     - The stop acted on a queue level two cycles old while features were
       two or three cycles from the queue. A stalled bank holding 3 that
       then receives one feature and then pairs reached 13 to 15 entries
       against a depth of 12, at threshold 4 and inside the frozen bank.
     - high
     - The compactor counts, for each bank, the lookups sent and not yet
       taken, from the banks' take pulses. A feature is sent only while
       every bank that it needs has a count below the threshold, so a
       queue holds at most the threshold less one plus two lookups (5 in a
       depth of 6 at threshold 4, and 4 at threshold 3).
     - backpressure
   * - R4
     - With a 357 ps budget in ``func``, ``scan_en`` has about 260 ps to
       cross some 500 um and reach every flop, where at least 410 ps are
       needed. Every flop would also become a port register for the skew
       check.
     - high
     - Case analysis holds ``scan_en`` at 0 in ``func``. In ``shift`` it
       is timed with 5 ns of the 10 ns period and has its own buffer tree.
       ``scan_in`` and ``scan_out`` keep the ``func`` budget, so every
       chain begins and ends at a top flop beside the scan pins.
     - sign-off timing run, both modes, both levels
   * - R5
     - Storing a copy of each CAD feature in every cell that its tolerance
       reaches used 25/16 entries a feature on average, so a bank held
       about 655 features instead of 1,024. Two detections on either side
       of a border each claimed a copy and hid a defect, and unclaimed
       copies gave false missing records.
     - high
     - Each CAD feature is stored once. A detection makes one lookup for
       each cell that its 5x5 window reaches (one, two or four). The
       lookups of such a tagged feature reserve their candidate instead of
       claiming it, the join commits the hit of the lowest index and
       releases the others, and a lookup waits in stage D while one of its
       candidates is reserved. The result equals a serial search in
       detection order, with no exception left.
     - border, lists, backpressure
   * - R6
     - At 8 banks the cell of x = 0, y = 32 lies in word 1 at the host and
       the loader, but a bank using the 16-bank formula searches word 0.
       The result is a false unmatched record and a false missing one.
     - medium
     - The crossbar computes the home and alternate words and sends them
       with each lookup, so a bank needs no bank count.
     - ``tests/run_banks.sh``
   * - R7
     - With ``dfct_tready`` low at the end of RUN the compactor stops, but
       FLUSH goes on adding FIFO entries for the windows of the last two
       lines, and the FIFO overflows.
     - medium
     - Each zero beat of FLUSH waits for the same FIFO condition as
       ``pix_tready``.
     - backpressure
   * - R8
     - A bus reset alone in the middle of a 64-beat swath returned the
       line length of the running core to 2,048, and a done status set
       during the bus reset was lost, so a host waiting for the interrupt
       would hang.
     - medium
     - The ``clk`` domain copies the configuration at the change to RUN
       and uses only the copy. Done, list error and line error are
       ``clk`` flops that a bus reset leaves and only a write of 1 clears.
     - reset_bus, csr
   * - R9
     - Because ``pix_tready`` is registered, a beat of the next swath
       offered in the cycle after the ``pix_tuser`` beat was accepted and
       then lost or mixed into FLUSH, which shifted every x of the next
       swath.
     - medium
     - A one-beat skid register holds that beat, and it becomes the first
       beat of the next swath.
     - border
   * - R10
     - At 55% with the keep-out, 47,033 um2 gives a die of 366 x 244 um,
       not the 373 x 249 um of the first sketch. The band shrinks to
       72 um, and a north row with 9 um channels ends 2 um from the
       keep-out.
     - medium
     - The floorplan is derived from the outline, which was fixed at RTL
       freeze at 373.464 x 249.210 um. The band is the die height less
       two bank rows (74.0 um), the channels are about 6 um, and each row
       holds eight banks. The floorplan stage stops if a row does not fit.
     - floorplan check in CI (``outline-fixed``, ``outline-utilization``)
   * - R11
     - The two claims held in stage D for the bypass outlived the swath,
       so the next swath's first feature in the same claim row was masked
       by them. The result was a false unmatched record and a false
       missing one.
     - low
     - Held claims are gone. Every write to the claim store, the list
       load's clear included, is also applied to the claim rows held in
       stages R, C and D, so no claim older than the load survives it.
     - border
   * - R12
     - The layer table gave M1 and M2 to rails only, so a layer check
       written from it would forbid signal routing on M1 and M2, against
       the requirements and the cells' own M1 pins.
     - low
     - M1 and M2 carry rails and signal, and signal routing may use M1 to
       M7.
     - floorplan check
   * - R13
     - The kit's SRAM models OR every write into the old word, and the
       32 x 46 model ignores its write mask, so the line-buffer rotation, a
       list reload and the claim clear all fail in simulation.
     - medium
     - The macro wrappers get simulation models of the project's own,
       which sign-off uses as each macro's model.
     - border, lists
   * - S1
     - With four 32-bit entries a word and one fixed word a cell, five
       pads on a diagonal at (8,8), (72,72), (136,136), (200,200) and
       (264,264) all fall into word 0 of bank 0 at 16 banks, and a random
       list of 4,096 features overflows about 15 words.
     - high
     - A word holds five 23-bit entries (the cell by its cy, the offsets
       inside the cell) and an overflow flag. Each cell has a home word
       and an alternate word, and the host places the entries by cuckoo
       placement. When the home word's overflow flag is set, the bank
       reads the alternate word one cycle later, so the lookup takes 8
       cycles instead of 7.
     - lists
   * - S2
     - A feature near a cell border claimed a candidate in each of two
       banks. With line ends at (14,8) and (16,8), the first feature
       claimed both, and the second found both claimed and gave a false
       unmatched record. Without the second feature, the missing line end
       was hidden.
     - high
     - The lookups of a tagged feature reserve instead of claiming. Once
       every lookup has reported, the join commits the reservation of the
       lowest index that hit and releases the rest, and a lookup waits in
       stage D while one of its candidates is reserved. The result equals
       a serial search in detection order.
     - border, random
   * - S3
     - The stop count included the lookups in flight, and any bank at the
       threshold stopped the whole compactor while the queues were nearly
       empty. With two features in every beat a line took 4,096 cycles,
       against the 2,058 available at 680,000 lines a second.
     - high
     - A feature waits only while a bank that it needs is at the threshold
       (4 in stepping A, unchanged), so a full bank stops the compactor
       only when the next feature needs it. The queue bound stays 5 in a
       depth of 6.
     - rate
   * - S4
     - The outcomes of tagged lookups travelled on the record chain, one a
       clock for all banks together. On a line with y mod 16 = 0, one
       feature a beat at x mod 16 = 4 and 12 gives two lookups each, so
       4,096 outcomes a line against 2,058 cycles.
     - high
     - Each bank returns every outcome on a path of its own, one a cycle,
       to the join's tag ring. The join sends the unmatched-feature
       records, and the record chain carries only the swath-end records.
     - rate
   * - B1
     - At a stop threshold of 3, the line with two features in every beat
       (x mod 16 = 3, 6, 9 and 12) sends pairs to one bank in cycles d,
       d + 1, d + 8 and d + 9 of the compactor's send decisions. The
       bank's count reads 2 in d + 8, and after that pair 3 in d + 9
       although a take arrives in that cycle, so the compactor stalls: the
       line ran at 624.2 klps and the swath at 675.6 klps, against 680. At
       4 banks the line of two lookups a beat (y = 16) gives each bank the
       same pattern and held the compactor back in 1,020 cycles, which its
       rate does not show, since the last line's features leave in FLUSH.
       The bound of 3 lookups in 6 cycles was also wrong, since single
       lookups in d and d + 1 and a pair in d + 2 give 4 in 3 cycles.
     - high
     - The compactor compares each bank's count less the take that its
       take register holds for the same cycle with the threshold of 3, so a
       queue still holds at most 4 of its 6 entries. One bank receives at
       most min(2w, 4 + max(0, w - 6)) lookups in any w consecutive cycles.
       Counting a lookup only from its arrival at the bank is not safe: a
       bank stalled in stage D with 2 queued would read 2 for four
       decisions and could receive 8 more.
     - rate at 16, 8 and 4 banks (line rate, and no cycle held back by
       the stop rule); backpressure (stalled bank); back-end bench (stop
       rule, lookup windows and a stalled bank at thresholds 3 and 4);
       bank bench at thresholds 3 and 4
   * - B2
     - The sticky backpressure bit was set in every swath. A source that
       holds a beat from LOAD on offers it in the first three cycles of RUN,
       while ``pix_tready`` is still low, and offers the next swath's beat
       in the cycle after the skid beat, where the swath sequence has closed
       the port.
     - medium
     - The bit is set only by a cycle of RUN in which a beat is offered
       while the compactor FIFO holds ``pix_tready`` low, from the first
       cycle of the swath with ``pix_tready`` high to the cycle after its
       last beat. Two flops on the pixel input's clock mark that span. The
       bit stays a ``clk`` flop that a write of 1 clears and a bus reset
       leaves, and it raises no interrupt.
     - backpressure (a swath without a record stall reads 0, the long
       stall 1), every STATUS read of the testbench; front-end bench
       against the FIFO's room
   * - B3
     - Stepping B's documents still gave stepping A's order: records of
       unmatched features in detection order, and features sent lowest
       lane first.
     - medium
     - The specification and the interface give the sending order: beat by
       beat, and within a beat from the lane after the last lane served,
       with an example.
     - border (lane order case, its records listed from the interface)
   * - B4
     - The last lane served was set only by ``rst_n``, so the records of a
       swath depended on the swaths before it, and the same swath run
       twice gave different records.
     - medium
     - The last lane served returns to lane 7 at ``rst_n`` and at each
       change to RUN, so every swath starts from lane 0 as in stepping A.
     - border (lane order case run twice back to back, records compared)
   * - B5
     - The host could not tell stepping B from stepping A, since the ID
       register read the same in both.
     - low
     - The revision field of ID (bits 15:8) reads 2 in stepping B and 1
       in stepping A.
     - every run's start and csr; control and top-level smoke benches
   * - C1
     - The bank's minimum input delays were first taken from the routed top
       of release 1.0, counted from the bank clock pin's early arrival,
       with 10 ps to spare. Flat hold compares a late capture clock, the top
       that they came from was then rebuilt with a new tree, and the bank's
       reference register is not the minimum clock path. On lk_data that
       could leave 26.8 ps against a budget of 45 ps, and the top would have
       repaired about 5,400 bank-input nets.
     - high
     - Each group's earliest arrival is the top's hold slack at the bank
       pin less the bank's own slack from that input with no minimum
       delay, so the late capture clock, pessimism removal and the bank's
       reference are those of the timing itself. The budgets were taken
       again on the top rebuilt with the new tree and the new bank, and
       each is at most that arrival.
     - ``make bank-budgets`` on the release layout (every group's arrival
       at or above its budget); flat timing at FF in both modes; the top's
       hold cells on bank input pins (``make top-holds``)
   * - C2
     - Clocking the entry store 15 to 30 ps before the registers that write
       it moves its address path, at +48.5 ps, by 36 to 54 ps at FF and
       nearly twice that at SS.
     - high
     - The entry store's gate hangs one level above its leaf, where its
       address keeps about 30 ps at SS after the tree. The claim store's
       write gate, whose paths keep over 200 ps, hangs two levels up, and
       its read gate stays at the leaf.
     - setup at SS of each memory's address, data and enable paths, and
       of each gate's enable, in the floorplan and clocking document; sign-off
       slack at SS
   * - C3
     - Lowering the bank's insertion delay does not lower the top's
       registers, which then arrived later than the banks' flops, and it
       adds skew between the banks and the top.
     - medium
     - The bank's insertion stays as built. The top's registers were
       brought down at their own cause, the gated trees. Once the banks
       were about as late as the top's registers, faster bank trees were
       tried and gained at most 4 ps, so none was taken.
     - clock insertion by segment (``make clock-segments``), flat timing
       in both modes
   * - C4
     - Skew targets of 30 ps between column means and 20 ps within a column
       would allow port registers 40 to 50 ps apart, against the sign-off
       limit of 30 ps.
     - medium
     - Early columns are delayed in steps of the smallest buffer, about
       15 ps at SS, never past the latest column, and the port registers'
       skew is held to the sign-off limit of 35.7 ps at every corner.
     - sign-off clocks check (port skew) at SS, TT and FF in both modes
   * - C5
     - The slew target named clock pins at TT only, while the new branch
       buffers drive four taps and the moved gates drive longer wires.
     - medium
     - The tree is built to the kit's slew limits at SS. The sign-off
       electrical check holds every pin, clock pins included, to Liberty's
       limits at every corner and mode, and its clocks check holds clock
       pins to 60 ps at TT. The constraints set no clock-path slew limit
       of their own.
     - sign-off electrical and clocks checks; worst clock slew in the
       release record
   * - C6
     - One tree level above the leaf cannot move a gated macro clock by
       36 to 54 ps, since the gate itself takes 21 to 24 ps at FF.
     - low
     - The levels are chosen by the measured arrival at each macro clock
       pin, within the setup limit of C2.
     - ``make bank-clocks`` (each macro's clock pin against the registers)
   * - C7
     - Ordering the chain by leaf keeps hold cells on joins into flops
       behind clock gates, which arrive 21 to 22 ps after the ungated flops
       of the same leaf, and the order of the leaves was not stated.
     - low
     - Flops are grouped by the net at their clock pins, gated ones apart,
       and the groups run from the latest arrival to the earliest, at both
       levels.
     - hold cells on scan inputs (``make bank-holds``, ``make top-holds``);
       scan shift through every chain (``make scan-sim``)
   * - C8
     - The scan enable's minimum of 140 ps did not follow the stated rule
       (155.6 less 10 ps gives 145 ps).
     - low
     - The scan enable keeps a minimum of 0 ps, because the bank's views,
       written in the functional mode, give the top no check on it.
     - flat timing in shift at FF
   * - J1
     - The bank is signed off against minimum input delays that hold only
       while the routed top's arrivals stay above them. At release 1.1
       ``scan_in`` arrived 4.6 ps above its minimum, and no part of
       ``make signoff`` failed on an arrival below one.
     - medium
     - ``make bank-budgets`` fails where a group's earliest arrival in a
       routed top is below its minimum, and ``make signoff`` runs it on the
       routed top of every revision (A, B and B1).
     - ``make bank-budgets-revisions``; ``make bank-budgets-fault`` raises
       the minimum of ``scan_in`` above its arrival and must fail (CI)
   * - J2
     - The abstract step's stop on a signal shape in the keep-out on a
       layer that it opens was not run on a bad layout since it learnt to
       let wires cross on the strap layers.
     - low
     - A copy of the routed top gains a signal wire on M4 across the
       keep-out, and the abstract step must stop on it.
     - ``make views-check-fault`` (CI and ``make signoff``)
   * - J3
     - The ECO patch's reuse and input proofs ran on the open synthesis
       suite's checker with no record that the equivalence tool had been
       tried.
     - low
     - The proofs run through the equivalence tool's hook of
       ``tools/``, which also gives the inputs of a difference for the
       term search of ECO 3. It failed on no cone, so the open checker no
       longer runs.
     - ``make eco-reuse-fault``; the proofs of each ECO's patch
   * - J4
     - Two builds of the top that differed only in seven bank port buffers
       gave mean ``clk`` arrivals 27 ps apart and clock power of 8.86 and
       10.32 mW.
     - medium
     - The column trees followed the deepest tree behind a clock gate,
       and the gates whose registers spread over the die had trees whose
       depth moved with placement. Such gates, and a tap whose tree came
       out a level deeper than the median, are fed from the trunk ahead
       of the taps and padded there, so that the banks and the columns'
       own registers set the target.
     - builds of the top with a changed placement density (``runs/spares.rst``);
       sign-off's clocks and power checks of the spare base
   * - E1
     - Spread by register density, the CSR block gets one cluster, whose
       two NOR2 and three inverting cells cannot carry ECO 3.
     - high
     - Clusters of four NAND2, four NOR2 and four inverters, at least three
       at the CSR block and three at the southeast, and ECO 3 mapped onto
       the planned clusters before the base was laid out again.
     - the mapping onto three planned clusters of release 1.1's stepping
       B, then ``make eco3-patch`` on the spare base
   * - E2
     - The ECO step of ECO 1 and 2 adds, resizes and removes cells, which
       changes the base layers.
     - high
     - A metal-only step maps the new logic onto spares within reach,
       removes nothing and repairs nothing, and the new enable bit is a
       register of its own name.
     - sign-off's frozen check of ``fde_eco3`` (base layers) and its goals
       of no cell added, removed, resized or moved
   * - E3
     - The nearest chain puts the new flop among ``clk`` flops, which adds
       two crossings without a latch in shift.
     - medium
     - The new flop follows a ``bus_clk`` flop on its own leaf, inside the
       chain's ``bus_clk`` segment.
     - flat timing in shift at FF and scan shift through every chain of
       stepping B1 (``make eco-checks``)
   * - E4
     - Rerouting whole nets cannot hold M5 to M9, since the router moves
       neighbours and trunks.
     - medium
     - Only the changed connections are routed, on M2 to M4 in a session
       that holds every other net's wires, and spliced into the patched
       layout.
     - the frozen layers of ``fde_eco3``; the layer-by-layer comparison of
       the GDS files of steppings B and B1
   * - E5
     - A spare flop held from repair stops the tree builder.
     - medium
     - Spare gates and ties are held, spare flops stay free, and a check
       after routing finds every spare at its master, place and ties.
     - CI's flow through routing; ``make spares-check`` and
       ``make spares-check-fault`` (one spare moved, one removed)
   * - F1
     - The AND-OR term mapped as written, without the bus reset, keeps
       ``csr_irq`` high one edge into a bus reset.
     - low
     - The term carries the registered reset, as the other terms do.
     - the patch's proofs of the ``csr_irq`` input; the bench's bus reset
       with the interrupt raised (``irq_backpressure``)
   * - F2
     - The plan did not name the new flop's clock leaf, and a gated leaf
       of another enable would lose the written value.
     - medium
     - The layout step finds by query the ungated ``bus_clk`` leaf that
       clocks the CSR registers, and the flop holds its value through its
       own input logic.
     - the patch's proofs; the bench's write and read-back of IRQ_ENABLE
       bit 2 with the other bits set and clear
   * - F3
     - The spare flop keeps its spare name, so a check that pairs
       registers by name cannot pair it, and the spare check would fail
       on the spares taken over.
     - medium
     - Sign-off's equivalence pairs the renamed register, and the spare
       check of stepping B1 reads the patch's mapping record, holding the
       taken spares to their masters and places only.
     - sign-off's equiv check of ``fde_eco3``; ``make spares-check``
   * - F4
     - The interface gave no latency for ``csr_irq`` after a change of
       the backpressure bit or its enable.
     - low
     - The interface says that ``csr_irq`` changes at the first
       ``bus_clk`` edge after either bit changes, as for the other status
       bits.
     - the bench's ``csr_irq`` check on every bus cycle
   * - F5
     - ``irq_enable[2]`` holds IRQ_ENABLE bit 3, which invites a probe of
       the wrong bit.
     - low
     - The declarations carry a label of the bits they hold.
     - the bench checks the bits through the bus only
   * - K1
     - The README named tags ``release-1.0`` and ``release-1.1`` for the
       older releases, and a clean clone holds no tags, so the names led
       nowhere.
     - medium
     - The README names the commits alone: release 1.0 is 7fd5838, 1.1 is
       bc0278c and 1.2 is c13f998. No other file named a tag. The spare
       record, which called commit ebb326b release 1.1, now says that its
       layouts equal those of bc0278c.
     - a search of the repository for tag names; a clean clone lists no
       tags
   * - K2
     - The README's row of router violations said nothing of stepping B1,
       whose wiring came from a scratch router that left two markers
       untraced.
     - low
     - The row and the record of the metal-only ECO give sign-off's routing
       check of ``fde_eco3``: 0 violations, 0 shorts and 0 of 45,785 nets
       open, with the same false markers at tile edges as stepping B. The
       two markers themselves stay untraced.
     - sign-off's routing check of ``fde_eco3`` in the release run of
       c13f998
   * - K3
     - Sign-off's DRC deck ran on 190 of the top's 950 windows, and nothing
       said whether they cover ECO 3's new wiring.
     - low
     - ``scripts/drc_windows.py`` places the checked windows from the cuts
       that the run keeps and counts ECO 3's changed wiring in each. The
       deck ran on 8 of the 19 windows that the wiring touches, with 617
       of its 1,272 changed wire segments and vias, and not on the window
       of cluster ``spare_02``. No DRC of the others was run, and the
       README lists them as open.
     - the script on the DRC output of ``fde_eco3`` in the release run,
       and its stops on a wrong window count and on a marker outside the
       placed windows
   * - K4
     - Release 1.2 has 11,039 hold cells (16 x 554 + 2,175) against at
       most 10,882.
     - low
     - None in the layouts. Lower hold margins at the top cut the count to
       10,776 but left the flat die's port paths short of hold at FF, so
       the margin stays at 10 ps, and the README gives the count as not
       met and open.
     - ``make bank-holds`` and ``make top-holds`` on a copy of the release
       build, 554 and 2,175 cells
   * - K5
     - ``make bank-clocks`` gave "registers 1028 pins, -inf to 158.7 ps,
       mean -inf" at SS, TT and FF, because the bank's eight spare flops,
       with their clock pins tied low, counted as registers with no
       arrival. The top's report gave a mean ``clk`` arrival of 395.7 ps at
       SS against sign-off's 373.3 ps, and nothing said why.
     - low
     - The bank's report counts the registers whose clocks include
       ``clk``, found by query, and the shared arrival summary stops on an
       arrival that is not finite. The top's report already counted only
       the flops that each clock reaches, and now also gives the mean of
       early and late arrival. The floorplan and clocking document says
       that both figures average the top's own flops (sign-off adds the
       lock-up latch), and that sign-off takes the mean of early and late
       arrival on its own extraction where the report takes the late
       arrival.
     - ``make bank-clocks`` and ``make top-clocks`` on copies of the
       release build (``runs/clock_reports.rst``); ``make
       bank-clocks-fault``, which runs the report with every register
       clock pin and must see it stop (CI and ``make signoff``)
   * - D1
     - At about 246 x 164 um the band under a north row of 86.4 um banks
       is about 75 um high and, beside a 41 um CSR column, 205 um wide.
       Six back-to-back pairs take 200.6 um and leave 4.5 um of channel
       for twelve pin edges, and stacking the line buffer's pairs at the
       west end needs 84 um of height.
     - high
     - The last rule lanes' two pairs stand stacked between the last bank
       and the keep-out. The band keeps four pairs, placed 18.5 um apart
       from its west end with 9.2 um at the core's edge, and the
       ``load_`` pins stand over the bank columns. The floorplan check
       measures the channel at every memory's pin edge on both tops and
       fails below 9.2 um an edge, the narrowest that the sixteen-bank
       top routed with.
     - the derivative's placement, global route and routed build
       (``runs/fde4_first_pass.rst``); ``make fde4-floorplan-check`` and
       its bad inputs (``make fde4-floorplan-check-tests``), among them a
       stacked pair moved to 9.1 um from its bank
   * - D2
     - Read from the plan alone, the crossbar could hold one of a
       feature's two lookups to a bank for a cycle, and two more features
       could then land three lookups on the bank's two input slots at 4
       banks.
     - none in the design
     - None in the RTL. A feature is sent only when every bank that it
       needs has a slot for each of its lookups, and at 4 banks its own
       and vertical lookups take slots 0 and 1 of one bank together. The
       project's own runs check at the crossbar's ports that no bank is
       sent more than two lookups a cycle and that each bank's inputs
       hold the lookups sent to it two cycles before.
     - ``bank_pairs`` at 16, 8 and 4 banks and in ``make fde4-bench`` at
       ECO 2's threshold; the check's bad inputs ``slot_check`` and
       ``vertical_cy`` in ``tests/unit_checks_fault.sh``
   * - D3
     - The plan overstated the area left for the top's cells, at 14,500
       um2 where the band less its macros and the space under the keep-out
       give about 12,500 um2.
     - low
     - The plan gives about 12,500 um2 against about 5,200 um2 of placed
       cells, 8,700 um2 at 60% density, and the floorplan was judged at
       placement and global route before the outline was fixed.
     - the derivative's placement and global route
       (``runs/fde4_first_pass.rst``)
