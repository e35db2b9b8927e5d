Bank clock tree and routing
===========================

These runs took the bank from placement to a routed, merged GDS. Slack is
setup at SS and hold at FF, in ps, as the flow's stage report prints it.
Overflow counts tracks over the derated capacity of global routing.

=====================================  ============  =====  =====  ===  ========  ===  ========
Run                                    Reached       Setup  Hold   TNS  Overflow  DRC  Area um2
=====================================  ============  =====  =====  ===  ========  ===  ========
first flow                             detail route  +9.7   +10.9  0    42        48   2,296
core top lowered 0.54 um               final         +9.5   -1.7   0    not kept  0
HB delay cells allowed for hold        final         +19.6  +11.7  0    0         0    2,252
both modes timed, buffers on ports     final         +10.1  +12.5  0    21        0
buffers only on ports that meet logic  final         +17.8  +12.7  0    1         0
final                                  GDS, views    +19.9  +12.6  0    0         0    2,269
=====================================  ============  =====  =====  ===  ========  ===  ========

The run with the lowered core missed hold on ``scan_in`` to
``write_prev_q[14]/SI``. The route stage now repairs hold again, and routes
again, when the extracted hold slack falls under half of its 10 ps margin.
A trial that read the shift constraints again for hold repair broke setup
at SS (-39.5 ps), so the final flow times the shift mode as a second mode
beside the functional one.

In the final run the tree has 84 buffers with a latency of 144 to 151 ps
and 6.5 ps of skew, and the memories' clock pins hang on the register tree.
990 hold cells went in. They come from the locked port minimum of 0 ps and
the memories' 50 ps hold requirement.

The sign-off command's timing groups on this layout
(``signoff run signoff/fde_bank.toml --only timing``) all passed::

    setup_slack_ns=0.024389 hold_slack_ns=0.013175

Three items had failed on earlier layouts and were fixed in the flow: the
memory clock buffer and its net had one name, which the parasitics reader
could not tell apart; ``scan_en`` to the SE pins missed hold by 13 ps in
shift mode while the flow timed only the functional mode; and eight ports
met logic with no buffer between.

Open: the kit has no layout for ``fakeram_256x128`` and
``fakeregfile_32x46``, so both stay outlines in the merged GDS, and DRC and
LVS of the GDS cannot see inside them. Fill is placed before detailed
routing.
