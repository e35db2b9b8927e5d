Alternate word of a cell
========================

The first version of the second hash took the alternate word as
``cx[9:2] ^ reverse(u) ^ 8'h01``. The two words of a cell then differ by
``u ^ reverse(u) ^ 8'h01``, which takes only 16 values, so each word shares
cells with just a few others. A maximum-flow placement of random lists
showed that some lists of 1,024 features a bank fit no placement at all.

The alternate word now rotates the column bits by one place:
``rotate(cx[9:2]) ^ reverse(u) ^ 8'h01``. Its difference from the home word
depends on both coordinates, and its parity is always odd, so the two
words never coincide.

``scripts/list_capacity.py`` checks the lists that the specification names.
With three random lists of 1,024 features a bank over 16,384 lines:

==============  ===================  ========================
Alternate word  Random lists placed  Other lists
==============  ===================  ========================
mirrored        2 of 3 (10 features  all fit
                left over)
rotated         3 of 3               all fit
==============  ===================  ========================

The other lists are square pad grids of 50 and 100 pixel pitch, ten
features in one cell and 45 pads on a diagonal of 64 pixel pitch. Eleven
features in one cell must not fit and do not, with either hash. The
check's verdict is CAPACITY FAIL with the mirrored word and CAPACITY PASS
with the rotated one.
