Bank count and planned size
===========================

The plan set about 78,000 cells in all: 39,600 of the top's own and 2,500
a bank. The first synthesis gave 4,329 cells for the bank and 43,201 for
the top's own logic, on RTL that was still being written. After the
compactor, crossbar and collector were reworked, synthesis at the slow
corner gave:

=======  ===============  ======  ===========
BANKS    Top's own cells  Bank    All levels
=======  ===============  ======  ===========
4        24,220           3,741   39,184
8        27,530           3,741   57,458
16       34,100           3,741   93,956
=======  ===============  ======  ===========

16 banks come nearest 78,000, so ``BANKS`` stays 16, which also keeps the
44 macros and the list capacity of 16,384 features a swath. The
specification now gives this table as the planned size. The top's own
logic is 14% under its plan, and the bank 50% over it: its queue of six
lookups, the stage registers and the reservation FIFO make 1,020 flops,
and the claim rows and reservation compares need about 36 eight-bit
comparators. Nothing was padded and no function was cut.
