Sualocin-FDE specification
==========================

Sualocin-FDE finds features in one camera head's binarized image and
compares them with the CAD list of the board. It takes eight pixels per
clock, builds a 5x5 window around every pixel, classifies each window with
a rule table, and sends each feature to the match bank that holds the
expected features of its 16x16-pixel cell. A detected feature that claims
no expected entry, and an entry that no feature claimed by the end of the
swath, leave the block as 64-bit defect records. The chip carries four
copies, one per camera head.

The design is built in ASAP7 for 1.40 GHz at the SS corner (0.63 V,
100 C), with hold also closed at FF. The port and register behaviour that
you need to drive the block is given in *Sualocin-FDE interface*. This
document describes how the block works inside.

Levels and parameters
---------------------

============  ============  =================================================
Level         Module        Contents
============  ============  =================================================
top           ``fde``       front end, compactor, crossbar, list loader,
                            record collector, swath control, CSR block and
                            ``BANKS`` instances of ``fde_bank``
derivative    ``fde4``      ``fde`` with ``BANKS`` = 4, behind the same
                            ports
partition     ``fde_bank``  input queue, entry store, claim store, match and
                            claim pipeline, reservations, swath-end scan
============  ============  =================================================

``BANKS`` is 16 in ``fde`` and may be 4, 8 or 16. At each value the block
takes one beat, sends up to two features and gives each bank one lookup a
clock. At 4 banks a feature's own and vertical lookups share one bank, so
images dense in features near horizontal cell borders run slower than at 8
and 16 banks (Flow control). The list capacity is ``BANKS`` x 1,024
features, for a list that can be placed as List capacity describes.
``fde4``, the four-bank derivative, is a die of its own. It is built from
the sources of stepping B1, so it carries ECO 1, 2 and 3. ``fde_bank`` has
no parameter and does not know its own number, so one hardened view serves
every instance.

The planned size was about 78,000 cells: 39,600 of the top's own and 2,500
a bank. Synthesis at the slow corner gives the figures below, and this
table is now the planned size. ``BANKS`` = 16 comes nearest the first plan,
so it stays.

=======  =================  ==========  =============
BANKS    top's own cells    bank        all levels
=======  =================  ==========  =============
4        24,220             3,741       39,184
8        27,530             3,741       57,458
16       33,789             3,758       93,917
=======  =================  ==========  =============

A bank has 1,020 flops, most of them in its queue of six lookups, the
stage registers and the reservations, and its claim rows and reservation
compares add about 36 eight-bit comparators. The runs records give the
synthesis run behind each figure. The row for 16 banks is the synthesis of
the RTL at freeze.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

=========  ===========  ===========  ============  ==============================
Clock      Port         func period  shift period  Domain
=========  ===========  ===========  ============  ==============================
clk        ``clk``      0.714 ns     10.0 ns       everything but the CSR block
bus_clk    ``bus_clk``  1.428 ns     10.0 ns       AXI4-Lite slave, CSR registers
=========  ===========  ===========  ============  ==============================

``bus_clk`` is made outside the block from the core clock by a synchronous
divide by two, so every rising edge of ``bus_clk`` coincides with a rising
edge of ``clk``. Both clocks are defined on their ports with a common
origin, and paths between them are ordinary synchronous paths, timed
without exceptions. There are no asynchronous inputs and no synchronizers.

Requests from the ``bus_clk`` domain to the ``clk`` domain are toggles. The
``clk`` domain compares each toggle with its registered copy, so it acts
exactly once on a request that it sees for two ``clk`` cycles. Answers go
back the same way. Status that the ``clk`` domain owns (done, list error,
line error) is read by the CSR block directly from ``clk`` flops. A STATUS
clear reaches those flops at the second ``clk`` edge after the toggle
changes, so the CSR block registers no read data in the ``bus_clk`` cycle
after it sends a clear.

Resets
^^^^^^

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain and ``bus_rst_n`` the ``bus_clk`` domain. No flop has an
asynchronous reset. Each reset is registered twice at its pin and then
once more in every region that it reaches, including inside each bank, so
every flop of a domain enters and leaves reset in the same cycle.

====================================  ==================  ====================
Item                                  ``rst_n``           ``bus_rst_n``
====================================  ==================  ====================
clock                                 ``clk``             ``bus_clk``
registers from the pin to every flop  3                   3
first transfer after the pin rises    at most 4 cycles    at most 4 cycles
minimum length                        8 ``clk`` cycles    4 ``bus_clk`` cycles
====================================  ==================  ====================

A flop needs its reset for one edge only, and the pipeline passes a reset
of any length to every flop of the domain in the same cycle. The minimum
lengths come from the requests between the two domains. While the ``clk``
domain is in reset or in its reset pipeline, the ``bus_clk`` domain
completes every access that needs it with SLVERR, and it sees that state
only at its own edges, which come every second ``clk`` edge. Each reset
must therefore be held for four cycles of ``bus_clk``, the slower clock
(three for the registers of the pipeline and one more edge at the flops).
For ``rst_n`` that is 8 ``clk`` cycles. What each reset alone does is
given in *Sualocin-FDE interface*, Resets.

Modes
^^^^^

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0.
In ``shift`` both clocks run at 100 MHz in phase, ``scan_en`` is timed with
half the shift period, and every clock gate is open through its test
enable. The design has full scan with 16 chains and clock gating through
the ``fde_clock_gate`` wrapper.

Clock tree and scan
-------------------

The ``clk`` tree has one trunk along the spine, from the ``clk`` pin at the
west end of the band, with a tap for each bank column. Each column's tree
is balanced against the bank's own insertion delay, which the bank's
Liberty views give, and each clock gate stands among the registers that it
clocks. In each bank the entry store and both ports of the claim store
are clocked through clock gates that open only in cycles that access
them, because a macro's clock pin costs the same energy in every cycle,
and a bank uses its macros in about 2% of the cycles of a swath. Each
macro's clock pin hangs on the register tree, above the leaves where its
paths allow, so that the macro is clocked before the registers that write
it: the claim store's write gate two levels up, the entry store's one, and
the front-end memories three. The ``bus_clk`` tree is small and serves the
CSR block at the southeast. It is built to the insertion delay of the
``clk`` leaves there, so that the paths between the two clocks see no more
skew than paths within one clock.

Every clock gate is an instance of ``fde_clock_gate``. Its test enable is
driven by ``scan_en``, so every gate is open in ``shift``. ``scan_en`` has
its own buffer tree and is never timed at the core period, because it
reaches every flop of the die.

In ``fde``, scan chain k (``scan_in[k]`` to ``scan_out[k]``) runs through
bank k and the top flops of that bank's column, and begins and ends at a
top flop next to the scan pins. ``fde4`` has the same 16 chains and four
banks: chain k for k below 4 runs through bank k, and the other twelve
through top flops alone, none longer than a chain through a bank.
The ``bus_clk`` flops form a segment of their own, with a lockup latch
where it meets a ``clk`` segment. The top's flops are
shared out among the chains by location, to keep the chains close in
length. Once the clock tree is built, the flops of each chain, the bank's
own chain among them, follow one another by clock leaf, from the latest
leaf to the earliest, so that a shift path runs to a flop clocked no later
than its own.

Data formats
------------

Beats, features and records
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat is eight pixels, with pixel 0 (the leftmost) in ``pix_tdata[0]``
and 1 meaning copper. A line is ``LINE_BEATS`` beats, 64 to 2,048 and a
multiple of 8. A feature is detected at pixel x (14 bits) of line y (15
bits, counted from the first line of the swath), with a class (3 bits,
0 meaning no feature) and an orientation (3 bits). A swath has at most
32,768 lines.

Cell coordinates are ``cx = x[13:4]`` and ``cy = y[14:4]``.

Rule table entry
^^^^^^^^^^^^^^^^

Each rule lane has a 256 x 64 table addressed by the eight-neighbour code
of the pixel. Lane k classifies pixel k of every beat (x mod 8 = k) with
its own table.

========  ==============================================================
Bits      Field
========  ==============================================================
2:0       class (0: this code never gives a feature)
5:3       orientation
21:6      outer-ring pattern
37:22     outer-ring care mask
38        required centre pixel value
63:39     zero
========  ==============================================================

The eight-neighbour code has bit 0 at (dy, dx) = (-1, -1), then clockwise:
bit 1 (-1, 0), bit 2 (-1, +1), bit 3 (0, +1), bit 4 (+1, +1), bit 5
(+1, 0), bit 6 (+1, -1), bit 7 (0, -1). dy = -1 is the line above. The
outer ring has bit 0 at (-2, -2) and runs clockwise along the 5x5 border:
bits 0 to 4 along dy = -2 from dx = -2 to +2, bits 5 to 8 down dx = +2
from dy = -1 to +2, bits 9 to 12 along dy = +2 from dx = +1 to -2, and
bits 13 to 15 up dx = -2 from dy = +1 to -1.

A lane reports a feature when the class is not 0, the centre pixel equals
bit 38, and ``((ring ^ pattern) & care) == 0``. Pixels outside the line or
outside the swath read as 0.

Entry word
^^^^^^^^^^

Each bank stores expected features in a 256 x 128 entry store. A word
holds five entries of 23 bits and an overflow flag.

=========  ============================================================
Bits       Field
=========  ============================================================
22:0       entry 0
45:23      entry 1
68:46      entry 2
91:69      entry 3
114:92     entry 4
115        overflow: an entry whose home word is this word lies in its
           alternate word
127:116    zero
=========  ============================================================

An entry is, from bit 0: class (3 bits, 0 for an empty slot), alt (1 bit,
set when the entry lies in its cell's alternate word), cy (11 bits), and
the offsets ``ox = x[3:0]`` (4 bits) and ``oy = y[3:0]`` (4 bits) of the
feature inside its cell. The bank number and the word together with cy
give the rest of x, so an entry needs no more.

Bank, home word and alternate word
----------------------------------

With ``b = log2(BANKS)`` and ``u = cy[b+5:b-2]`` (8 bits), a cell lies in
bank ``{cy[b-3:0], cx[1:0]}`` (``cx[1:0]`` alone at 4 banks). Its home word
is ``cx[9:2] ^ u`` and its alternate word is
``rotate(cx[9:2]) ^ reverse(u) ^ 8'h01``, where ``rotate`` moves the eight
bits one place towards the most significant end (bit 7 to bit 0) and
``reverse`` mirrors them. The two words always differ, because their
XOR has odd parity. Features of one line move through four banks
in turn, two beats to a cell. At 4 banks ``u`` is ``cy[7:0]`` and the home
word ``cx[9:2] ^ cy[7:0]``. The bank then depends on ``cx`` alone, and the
cells above and below a cell lie in its bank.

The host places every CAD feature once, in a free slot of its cell's home
word or alternate word, and sets the overflow flag of a home word when any
cell of that home word has an entry in its alternate word. With five slots
a word and two words to choose from, a host that moves entries between
their two words (cuckoo placement) fits lists of 1,024 features per bank,
80% of the 1,280 slots, with the limits given below.

List capacity
^^^^^^^^^^^^^

A bank has 256 words of five slots, 1,280 slots in all, and a list of
1,024 features a bank fills 80% of them. Every feature of a cell lies in
the cell's home word or its alternate word, so a cell holds at most ten
features, and ten only when no other cell uses either word.

A list fits a bank exactly when, for every set of the bank's words, the
features of the cells whose two words both lie in that set are no more
than five times as many as the words in the set. The host must place each
list by a method that finds a placement whenever this holds, and a list
that cannot be placed must be split over shorter swaths.

Because the alternate word depends on ``cx[9:2]`` through the rotation, the
two words of a cell differ by a value that changes with both coordinates,
and the cells of a random list spread their alternate words over the whole
bank. ``scripts/list_capacity.py`` places lists by a maximum-flow search
and checks random lists of 1,024 features a bank over 16,384 lines, square
pad grids of 50 and 100 pixel pitch across the full 16,384-pixel width
(16 rows, over 800 and 1,600 lines), ten features in one cell and 45 pads
on a diagonal of 64 pixel pitch at 16 banks. All of them fit. With the
mirrored row alone as the difference, one random list in three left 10
features unplaced. A swath reaches only the values of ``u`` that its lines
cover, so a short swath holds fewer cells that share a word. At 4 banks
``u`` repeats every 4,096 lines, so over 16,384 lines each pair of words
serves four cells of a bank, against one at 16 banks. The checks above
were not run at 4 banks.

Pads in a regular grid fill the words of few cells, so such a list reaches
the limit long before 1,024 features a bank. A grid of 128 x 128 pads of 50
pixel pitch, exactly 1,024 a bank at 16 banks, left up to 1,993 pads
unplaced, depending on its origin, and a grid of 112 x 112 pads fitted. A
grid whose pitch is a multiple of 64 pixels in both axes lies in one bank
at 16 banks, whose limit of 1,024 features then holds for the whole grid.

Lookups
-------

A detected feature within two pixels of a cell border can match an entry of
the neighbouring cell. The crossbar therefore makes one lookup for every
cell that the feature's 5x5 tolerance window reaches, in this fixed order:

=====  ===================  ==================================================
Index  Cell                 When
=====  ===================  ==================================================
0      own (cx, cy)         always
1      horizontal           ``x[3:0] <= 1`` (cx - 1, if cx > 0) or
                            ``x[3:0] >= 14`` (cx + 1, if cx < 1023)
2      vertical             ``y[3:0] <= 1`` (cy - 1, if cy > 0) or
                            ``y[3:0] >= 14`` (cy + 1, if cy < 2047)
3      diagonal             both 1 and 2
=====  ===================  ==================================================

A lookup carries the target cell's home and alternate words, its cy, the
feature's position relative to the target cell's origin (``rx``, ``ry``,
6-bit signed, -2 to 17), the class, the feature's tag, the index, and a
``multi`` bit, which is set when the feature has more than one lookup (a
tagged feature).

An entry is a candidate for a lookup when its class equals the lookup's
class, its alt bit equals the word being searched (0 for the home word),
its cy equals the lookup's cy, ``|ox - rx| <= 2`` and ``|oy - ry| <= 2``.
The bank searches the home word's slots 0 to 4 and, when the home word's
overflow flag is set, then the alternate word's slots 0 to 4.

Matching rule
^^^^^^^^^^^^^

Features are matched in the order in which the compactor sends them (beat
order, then lane order within a beat). A feature claims the first unclaimed
candidate in the order of its lookups' indices, and within a lookup in the
search order above. A feature that finds none is unmatched. The block gives
exactly this result for every feature, including features whose lookups go
to several banks.

Flow control
------------

The front end, from the pixel input to the compactor FIFO, has no stall.
A beat that was accepted moves through it at a fixed latency. The
compactor FIFO holds one entry for each beat that produced at least one
feature. ``pix_tready`` falls when the FIFO's free entries are fewer than
the beats that the front end and the ``pix_tready`` register can still
deliver, and each zero beat of FLUSH waits for the same condition.

The compactor sends up to two features per clock, in beat order and lowest
lane first. For each bank it keeps a count of the lookups that it has sent
and that the bank has not yet taken from its queue. The next feature is
sent only when every bank that it needs has a count below the threshold
(4 in stepping A), a tag is free, and the bank inputs have a slot for each
of its lookups (two slots a bank a cycle). A feature that waits holds back
every later feature. Because the count includes lookups in flight and
takes that have not yet returned, it is never below the queue's
occupancy, so a queue holds at most the threshold less one plus the two
lookups of one cycle: 5 entries, in a queue of 6.

The crossbar has a fixed delay: a lookup sent in cycle t is in the bank's
input register in cycle t + 3 (root, column tap, bank input). Each bank
returns a ``take`` pulse for every lookup that leaves its input register or
queue for stage A. The pulse reaches the compactor's count two cycles
later.

A lookup stays in its bank's count for at least 6 cycles (the take leaves
the bank one cycle after the lookup enters stage A and lowers the count two
cycles later), so one bank receives at most 4 lookups in 6 cycles, and 3
after ECO 2. Features that all fall in the cells of one bank are limited to
that rate, which over long runs is about four lookups in seven cycles
(0.57 a cycle).

Features near a horizontal cell border cost more than one lookup. They are
tagged, a lookup waits in stage D while one of its candidates is reserved,
and two tags that resolve in one bank retire in separate cycles, so a line
dense with such features runs below the full rate. The line with two
features in every beat inside the cells (x mod 16 = 3, 6, 9 and 12) takes
one cycle a beat at every bank count. On lines of 256 beats with every
feature listed in its own cell, the same line at y mod 16 = 0 takes 1.40
cycles a beat at 16 and 8 banks and 4.26 at 4 banks. With the features of
alternate beats two pixels apart (x mod 16 = 3, 5, 9 and 12) it takes 4.06
cycles a beat at 16 and 8 banks and 5.54 at 4. A swath of 64 lines of 256
beats with five features in every cell, at (x mod 16, y mod 16) = (1, 1),
(14, 1), (1, 14), (14, 14) and (6, 0), each listed at its own position,
takes 1.00 cycle a beat at 16 and 8 banks and 1.22 at 4.

``fe_room`` is high in a cycle when the compactor FIFO, less one entry for
its input register, has at least FE_BEATS (11) free entries. The front end
can then still deliver FE_BEATS beats: the one at its output, the eight in
its pipeline, and the two that the pixel port and the ``pix_tready``
register can still take. The FIFO has 24 entries.

Only at 4 banks do two lookups of one feature share a bank: the own and
vertical lookups take slots 0 and 1 of one bank in the same cycle, and the
horizontal and diagonal lookups slots 0 and 1 of another. Such a pair
raises its bank's count by two, which the queue bound above already
allows for.

Two tags retire in one cycle only when their resolutions go to different
banks, neither needs two resolutions to one bank, and the record FIFO has
room for their records. A feature's two resolutions to one bank go in
consecutive cycles, lower index first.

DRAIN ends after 4 consecutive cycles in which the front end, compactor,
crossbar, record collector and every bank report idle. Every item in flight
shows in at least one of these flags in every cycle but one, so two quiet
cycles would do.

Match bank
----------

Pipeline
^^^^^^^^

======  ==================================================================
Stage   Work
======  ==================================================================
Q       queue head (an empty queue passes the input register straight on)
A       home word address at the entry store, claim row address at the
        claim store
R       candidates and claim bits taken as the word and the row arrive,
        and only the results registered (if the overflow flag is set, the
        alternate word and its claim row are read in the next cycle, and
        the stage takes one more cycle)
C       candidates compared with the reservations
D       claim bits masked, the first remaining candidate chosen, claimed
        or reserved, and the outcome registered
======  ==================================================================

From the compactor's output to the registered outcome a lookup takes 7
cycles without contention, and 8 when the alternate word is read. The
claim store is read in stage A, and it is written in stage D, by a commit
or by the list load. Every write to the claim store by a claim or a commit
is also applied to the claim rows held by the lookups in stages R, C and
D, so a lookup never sees a claim row older than the writes before its
decision. Each lookup carries its own claim row, so no claim state outlives
a lookup and none reaches the next swath. A list word is written only while
the bank holds no lookup.

A lookup waits in stage D while one of its candidates is reserved, while it
is a tagged lookup with a candidate and the reservation FIFO is full, and,
for a lookup with one candidate or more and ``multi`` clear, in a cycle in
which a commit writes the claim store, because commits go first.

Claims and reservations
^^^^^^^^^^^^^^^^^^^^^^^

A lookup of a feature with one lookup (``multi`` clear) claims its first
candidate in stage D, which writes one claim bit, and reports hit or miss.

A lookup of a tagged feature does not claim. If it has a candidate, it
reserves it: the word and slot go into the bank's reservation FIFO (8
entries) and it reports hit. Otherwise it reports miss. The record
collector's join, once every lookup of the feature has reported, sends a
resolution to each bank that reserved for it: commit to the bank of the
lowest index that hit, release to the others. A bank resolves its
reservations in order, and a commit writes the claim bit.

A lookup in stage D waits while one of its candidates is reserved, and a
tagged lookup with a candidate waits while the reservation FIFO is full.
It then sees the outcome of every earlier feature on every entry that it
could claim, which makes the bank's result equal to the matching rule. A
reservation never waits for a later feature, so the wait always ends.

Claim store
^^^^^^^^^^^

The 32 x 46 claim store holds row ``word[7:3]``, bit
``word[2:0] * 5 + slot`` (bits 0 to 39). Bits 40 to 45 are written 0 and
never read. Each list load word also clears that word's five claim bits.

Swath-end scan
^^^^^^^^^^^^^^

On ``scan_start`` the bank reads words 0 to 255 with their claim rows and
sends a record for every slot with a class other than 0 and a clear claim
bit, in word and slot order. The bank record carries the word, the slot and
the entry. ``scan_done`` rises once the last record has been accepted.

Record collector and join
-------------------------

Every feature that the compactor sends gets a tag, an entry of a 32-entry
ring in the record collector, which holds its x, y, class, orientation and
lookups. Each bank returns the outcome of every lookup on a path of its own,
one outcome a bank a cycle, so outcomes never wait. The join retires tags
in order, up to two a cycle and one resolution to each bank a cycle: it
sends an unmatched-feature record for a feature whose lookups all missed,
and resolutions for tagged features. The compactor stops while no tag is
free.

At swath end the record collector takes the banks' records one bank at a
time, forms missing-feature records (x and y from the bank number, the
word and the entry) and sends the end-of-swath record last.

Swath sequence
--------------

A swath passes through six states, which the STATUS register shows. The
block leaves reset in LOAD.

==========  ================================================================
State       Work
==========  ================================================================
LOAD        accepts the list (``BANKS x 256`` beats, ``load_tlast`` on the
            last) while ``CTRL.ENABLE`` is set, with ``pix_tready`` low.
            Beat k goes to bank ``k mod BANKS``, word ``k / BANKS``, and
            clears that word's claim bits.
RUN         copies the configuration at entry, and accepts pixels until the
            last beat of a line, by the block's count, with ``pix_tuser``
FLUSH       sends two lines of zero beats through the front end
DRAIN       waits until the front end, compactor FIFO, crossbar, tag ring,
            record output and every bank are empty
SCAN        scans bank 0 to ``BANKS - 1``, then sends the end-of-swath record
DONE        sets the done status and returns to LOAD
==========  ================================================================

LOAD takes at least ``BANKS x 256`` cycles, one word a clock. The change
to RUN follows ``load_tlast`` on the last word. A misplaced ``load_tlast``
sets LIST_ERROR, and LOAD then waits for a whole list again, as
*Sualocin-FDE interface*, List load, describes.

At the change to RUN the ``clk`` domain copies the line length and swath
number and uses only the copy until the swath ends, so a CSR write or a
bus reset during a swath changes nothing in it. A beat that was accepted in
the cycle after the last beat of the previous swath waits in the skid
register and becomes the first beat of the new swath. A line is the copy's
``LINE_BEATS`` beats, whatever ``pix_tlast`` says, and a mismatch sets
LINE_ERROR.

The window for line L is complete only when line L + 2 arrives, so FLUSH
sends two lines of zero beats, ``2 x LINE_BEATS`` beats, after the last
line. Each zero beat waits for the same compactor FIFO condition as
``pix_tready``.

DRAIN begins once the last flush beat has passed the front end's fixed
latency. It ends when the compactor FIFO, the crossbar, the tag ring and
the record output are empty and every bank's ``busy`` bit is clear, and the
swath control allows for the cycles that each of these takes to reach it.
A lookup in a bank's input register, queue or pipeline, and a reservation
not yet resolved, keep ``busy`` set.

SCAN starts the banks' scans with ``scan_start`` and takes their records
one bank at a time, from bank 0 to ``BANKS - 1``. A bank reads its 256
words, so its scan takes at least 256 cycles, and its ``scan_done`` rises
only when its last record has been accepted. The record collector forms
a missing-feature record from each bank record. The end-of-swath record,
with ``dfct_tlast``, leaves after the last bank's records. DONE then sets
the done status, which raises ``csr_irq`` if it is enabled, and the block
returns to LOAD.

Floorplan
---------

The block is placed as two rows of match banks, along its north and south
edges, and a middle band between them that holds the front end, the
compactor and the spine, with pixels entering at the west and records
leaving at the south. The outline, the rows, the band, the pins, the
routing layers, the power grid and the share of the IR-drop limit between
the two levels are derived in *Sualocin-FDE floorplan*. ``fde4`` has an
outline and floorplan of its own, derived there as well.

The die of ``fde`` is 373.464 x 249.210 um (93,071 um2), with a keep-out
of 62.262 um square at the northeast corner. The outline was derived from the
synthesized design just before RTL freeze, at 55%, and fixed then. The
cells, memories and banks of the design at RTL freeze fill 55.1% of the
die less the keep-out.

RTL freeze
----------

The RTL was frozen at commit 32afbc9. The last two changes before it
gated the clocks of each bank's memories and armed the units' assertions
only after a whole reset, both for failures of the first whole sign-off
runs. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and the testbench's coverage is checked in CI.
The ECOs of stepping B change the RTL only through their patches.

ECO readiness
-------------

Stepping B carries two functional ECOs, and stepping A ships without them.
Both change only the top, so the banks' hardened views stay as they are.
Macros, ports, the power grid and the clock tree are frozen. Each ECO adds,
resizes or moves at most 300 cells, its new flops join existing clock
leaves and scan chains, and it is proved equivalent to its changed RTL.

ECO 1 changes the order in which ``fde_compactor`` takes the features of
a beat. Instead of the lowest lane first, it takes them in round-robin
order that starts after the last lane served, and three flops hold that
lane. The matching rule and the order of unmatched-feature records follow
the new sending order. The change is about 100 gates and three flops among
the rule macros, next to the compactor.

ECO 2 lowers the compactor's stop threshold from 4 to 3, so a queue then
holds at most 4 entries. The threshold is one constant compared with each
bank's count, so the counts and the take pulses stay as they are. ECO 2
also adds a sticky backpressure bit at STATUS bit 2, which reads 0 in
stepping A. The bit is set in the ``clk`` domain at the pixel input in
every cycle of RUN in which ``pix_tvalid`` is high and ``pix_tready`` is
low. It is held in a ``clk`` flop like the other sticky bits, so a bus
reset leaves it and a write of 1 clears it. IRQ_ENABLE bit 2 stays
reserved, so the bit raises no interrupt.
