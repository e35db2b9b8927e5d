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
1,017 hold cells went in, 528 at the clock tree stage, 255 at global
routing and 234 at detailed routing. Their causes are measured on the
signed-off netlist below.

The sign-off command's timing groups on this layout
(``signoff run signoff/fde_bank.toml --only timing``) all passed::

    setup_slack_ns=0.024389 hold_slack_ns=0.013175

Three items had failed on earlier layouts and were fixed in the flow: the
memory clock buffer and its net had one name, which the parasitics reader
could not tell apart; ``scan_en`` to the SE pins missed hold by 13 ps in
shift mode while the flow timed only the functional mode; and eight ports
met logic with no buffer between.

Hold cells of the signed-off netlist
------------------------------------

This record first put the hold cells down to a locked port minimum of
0 ps. No locked limit sets that minimum. The locked limits of the bank give
its cell ceiling, the clock periods and uncertainty, the IR share, the top
routing layer and the macros' power, and nothing on the ports. The 0 ps is
the project's own budget: the bank's SDC gives every input and output a
minimum external delay of 0 ps, counted from the clock reference that it
takes from the registers' clock arrival, and the bank's sign-off
configuration times the ports with the same window (0 to 0.428 ns in
``func``, 0 to 5 ns in ``shift``).

``make bank-holds`` (``scripts/hold_cells.tcl``) reads the routed bank
with its SPEF and the SDC of both modes, takes every cell that hold repair
put in (named ``hold`` and a number, which every HB delay cell is), and
traces each one forward to the timing endpoints that it feeds and back to
its startpoints. It ran on the build of commit 577f773, whose bank
netlists equal those of 32afbc9. The final DEF of that build has the
SHA-256 that the last whole sign-off run of the bank in the build folder
lists as its input, and that run gave the figures recorded for 32afbc9
(hold +11.1 ps at FF). The script found 1,017 cells, 1,005 HB delay cells
and 12 ``BUFx2`` buffers, and the same worst hold of +11.1 ps. The flow's
logs of that build show 528 of them put in at the clock tree stage, 255
at global routing and 234 at detailed routing, where the extracted hold
slack had fallen to 3.4 ps, under half the 10 ps margin.

Worst hold is the least slack at FF, over both modes, at the endpoints
that a group's cells feed.

==================  ========================  =====  =========  ==========
Endpoint            Startpoint                Cells  Endpoints  Worst hold
==================  ========================  =====  =========  ==========
register D          bank input                539    238        +15.1 ps
register D          bank input and register   8      6          +22.6 ps
register SE         ``scan_en``               7      333        +22.6 ps
register SI         ``scan_in``               4      1          +28.2 ps
memory pin          register                  240    222        +25.2 ps
memory pin          register and memory       6      7          +29.8 ps
register SI         register                  210    205        +20.1 ps
register D and SI   register                  1      2          +30.1 ps
register D          register                  2      2          +31.5 ps
==================  ========================  =====  =========  ==========

By kind, 558 cells sit on paths from the bank's inputs (262 on
``ld_data``, 258 on ``lk_data``, 15 on ``ld_word``, 7 on ``scan_en``, 4
on ``scan_in`` and 12 on seven other ports), 246 on paths into the
memories, 211 on scan paths between registers (one of them also on a data
path) and 2 on register-to-register data paths. None feeds an output port.

The worst hold path through a cell of each group, from the script's report,
shows three causes:

- Bank inputs. The external delay of 0 ps starts at the clock reference,
  which arrives at 74.6 ps at FF, while the registers that capture the
  inputs in the reported paths are clocked 21 to 22 ps later. Hold then
  needs the 8 ps hold uncertainty, the flop's library hold time and the
  flow's 10 ps margin on top of that skew.
- Memory pins. The kit's macro views ask for 50 ps of hold at every input,
  and each macro's clock comes through its own clock gate, 21 to 24 ps
  after the registers that drive it in the reported paths.
- Scan inputs. The chain is stitched by location, so each SI pin hangs
  straight on the previous flop's QN with no logic between, and neighbours
  on the chain can sit on different clock leaves or behind a clock gate.

::

   1.3   74.6 ^ g_reservation[0].slot_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0   74.6 v input external delay
   0.9   75.5 v ld_data[92] (in)
  31.3  106.8 v hold431/Y (HB3xp67_ASAP7_75t_R)
  22.8  129.6 v hold432/Y (HB2xp67_ASAP7_75t_R)
  14.2  143.8 v hold1056/Y (HB1xp67_ASAP7_75t_R)
   1.2   95.9 ^ load_data_q[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   7.1  111.0   library hold time
         32.8   slack (MET)

  25.3   98.5 ^ u_entry_store.u_gate.u_gate/GCLK (ICGx4_ASAP7_75t_SL)
   3.3  101.8 ^ u_entry_store.u_macro/clk (fakeram_256x128)
  50.0  155.7   library hold time

   2.0   75.4 ^ rec_data_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  30.7  106.1 v rec_data_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  14.6  120.7 v hold789/Y (HB1xp67_ASAP7_75t_R)
  13.9  134.6 v hold1167/Y (HB1xp67_ASAP7_75t_R)
   1.4   93.1 ^ load_data_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Nothing in the flow was changed. Whether every cell is still needed was
not checked. The first two repairs worked on estimated wires, and every
group's endpoints now keep more than the margin (at least +15.1 ps),
while the bank's worst hold, +11.1 ps at ``in_slot1_q[12]/SI``, lies at
an endpoint without a hold cell. No run tried taking cells out again.
The script fails with a message when the database or its SPEF is missing
or when it finds no hold cell, as on a copy of the placed bank.

Open: the kit has no layout for ``fakeram_256x128`` and
``fakeregfile_32x46``, so both stay outlines in the merged GDS, and DRC and
LVS of the GDS cannot see inside them. Fill is placed before detailed
routing.
