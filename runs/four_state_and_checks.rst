Four-state run, scan shift and equivalence
==========================================

The four-state run starts from unknown values, applies both resets at their
minimum length and drives traffic through every port. On the RTL it found
``dfct_tlast`` unknown from the fifth clock edge until the first record
left, 10,603 cycles later: its register had no reset, unlike
``dfct_tvalid``. It now resets with ``dfct_tvalid``, and the run ends with
no unknown control output over 15,125 cycles, 527 CSR accesses and 30
records.

The layout check of the routed bank then found 47 loops and 47 nets with
fighting drivers. A buffered output port left its name on the inner net, so
a netlist written from the layout joined each buffer's input to its
output. The inner net is now renamed.

The scan shift simulation drives a pattern through every chain of the
routed netlists. Before the last rebuild the bank's chain held 1,020 flops
and the top's 16 chains 26,574, every flop on exactly one chain, and each
pattern came back at exactly the chain's length with the expected
polarity. A netlist with one scan input moved, and one with a clock gate's
test enable tied low, both failed.

Equivalence proved the routed bank and the synthesized top equal to their
RTL. A gate turned into its dual was found at both levels. The top's proof
lets an unknown value of the RTL take any value, because the compactor's
FIFO and the collector's conflict window are read past their ends. Without
that allowance the checker gave no answer in 21 minutes.
