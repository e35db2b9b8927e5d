Rates near cell borders and list capacity of pad grids
======================================================

The specification's Flow control and List capacity sections give the rate
of lines dense in features near a horizontal cell border, the sustained
lookup rate of one bank, and which regular pad grids fit a list. Those
figures come from the probe runs below, made on commit ffd7b4a with
stepping A's sources and with stepping B1's (the three ECO patches
applied), at 16 banks and, with ``rtl/fde.sv`` copied at another
``BANKS`` default as ``tests/run_banks.sh`` does, at 8 and 4 banks.

The probe cases were added to a copy of the top-level bench for these runs
and are not part of the repository. Each is described below fully enough
to be written again with the bench's case builders. Every probe run passed
the bench's own record checks.

Inputs and counting
-------------------

Every feature is an isolated one-pixel spot of the standard rules, listed
in the CAD list at its own position, on lines of 256 beats. A swath's
stall cycles are its span from the first to the last accepted beat less its
beats, and the cycles a beat of the feature line charge all of them to
that line: (256 + stall cycles) / 256. The lookup rate is the take pulses
of bank 0 over the cycles from its first take to its last, with the pixel
input stalled throughout, so the bank is never starved.

Results
-------

=====================================================  =======  =========  ==========
Line or swath                                          Banks    Stepping   Stepping
                                                                A          B1
=====================================================  =======  =========  ==========
two features a beat, x mod 16 = 3, 6, 9, 12, line 5    16/8/4   1.00       1.00
the same at line 16 (also 32)                          16, 8    1.40       2.73
the same at line 16                                    4        4.26       4.26
x mod 16 = 3, 5, 9, 12 at line 16                      16, 8    4.06       4.06
x mod 16 = 3, 5, 9, 12 at line 16                      4        5.54       5.54
64 lines, five spots in every cell at (x mod 16,       16, 8    1.00       1.05
y mod 16) = (1, 1), (14, 1), (1, 14), (14, 14) and
(6, 0), all listed (cycles a beat over the swath)
the same                                               4        1.22       1.22
one bank's lookups a cycle, spots at ox = 2 to 12 in   16/8/4   0.573      0.571
every cell with cx mod 4 = 0 of a 1,024-beat line
=====================================================  =======  =========  ==========

A line at y = 0 has no cell row above it and gives one cycle a beat, so
the border lines above are at y = 16 and later. Stepping B's lower stop
threshold costs the border line at 16 and 8 banks (2.73 against 1.40); at 4
banks the shared bank of the own and vertical lookups sets the rate in
both steppings. Other pairings of two features two pixels apart gave 4.06
(x mod 16 = 3, 6, 10, 12) and 6.67 (3, 5, 10, 12) cycles a beat at 16 and
8 banks.

A swath with eight spots a cell, the five above and (9, 15), (0, 9) and
(15, 6), could not be run: its list does not fit at any bank count (1,216,
896 and 512 features unplaced at 4, 8 and 16 banks by the maximum-flow
placement of ``scripts/list_capacity.py``). Five a cell fit, so the table
gives five.

List capacity of pad grids
--------------------------

A driver called the maximum-flow placement of ``scripts/list_capacity.py``
on square pad grids at 16 banks:

======================================  ======  =============  ==========
Grid                                    Pads    Extent         Unplaced
======================================  ======  =============  ==========
128 x 128, 50 pixel pitch, 9 origins    16,384  6,351 pixels   0 to 1,993
                                                and lines      (1,846 to
                                                               1,993 at 8)
112 x 112, 50 pixel pitch, 5 origins    12,544  5,551 pixels   0
                                                and lines
100 pixel pitch, 164 x 16               2,624   16,384 pixels  0
                                                x 1,600 lines
50 pixel pitch, 328 x 16                5,248   16,384 pixels  0
                                                x 800 lines
======================================  ======  =============  ==========

With a pitch of 64, 128, 192 or 320 pixels in both axes every pad lay in
one bank, as the bank hash {cy[1:0], cx[1:0]} gives at 16 banks: a step of
64 pixels is four cells and leaves both pairs of bits unchanged.

Not run
-------

``fde4`` itself was not simulated in these probes; its four-bank rates are
those of stepping B1's sources at ``BANKS`` = 4. The bench's own rate and
workload runs were not repeated here.
