Hand-off views of the top
=========================

The chip takes ``fde`` as one hard block, and ``make views`` builds the
files it needs from the routed databases of a revision. The views are build
results and are never committed. This record covers revision A, built from
the routed top and bank in ``build/flow/fde`` and ``build/flow/fde_bank``
as they stood, whose final stage read::

    stage final: setup/hold slack SS 23.7/20.7, FF 179.5/10.1, SS_shift 4013.3/20.7, FF_shift 4472.9/10.1 ps

Building the views
------------------

The rules are in ``views.mk``, which the Makefile includes after the top
level's rules. You run::

    make views
    make views-check

and find the files in ``$(VIEWS_ROOT)/$(REVISION)/``, with ``MANIFEST``
giving the size and SHA-256 of each. ``REVISION`` is ``A`` by default and
``VIEWS_ROOT`` is ``build/views``. The routed top comes from
``VIEWS_TOP_DIR`` (default ``build/flow/fde``) and the bank from
``VIEWS_BANK_DIR``, so stepping B only names the folder of its own routed
top::

    make views REVISION=B VIEWS_TOP_DIR=FOLDER_OF_THE_ROUTED_TOP

``make views`` never runs the flow. It takes ``final.odb``, ``final.v``,
``final.gds`` and the bank's views and ``final.spef`` as they stand, and
you build the top first. Every layout session uses ``VIEWS_THREADS``
threads (4), and the sessions run one after another unless you give make
``-j``.

=====================  =============================================  ============  ==============
File                   Contents and source                            Bytes         Session
=====================  =============================================  ============  ==============
``fde.gds``            merged layout of the top, banks included,      102,883,668   copy
                       the flow's ``final.gds``
``fde.lef``            abstract: outline, pins, supplies,             61,336        abstract
                       obstructions
``fde.v``              netlist of the top, the flow's ``final.v``     10,570,071    copy
``fde_bank.v``         netlist of the bank, the flow's ``final.v``    763,869       copy
``fde_SS.lib``,        timing model of the top at each corner         964,181,      one a corner
``fde_TT.lib``,                                                       963,598,
``fde_FF.lib``                                                        963,728
``fde_SS.spef`` and    parasitics of the top, extracted in that       about         one a corner
TT, FF                 corner's session                               105,606,250
                                                                      each
``fde_bank_SS.spef``   parasitics of the bank, its ``final.spef``     6,370,665     copy
and TT, FF                                                            each
``fde_func.sdc``,      constraints of each mode as the timer read     5,312,        abstract
``fde_shift.sdc``      them on the routed top                         3,088
=====================  =============================================  ============  ==============

The views take 453,109,561 bytes. ``make views`` took 31 s from an empty
folder: about 8 s for each corner's session, 10 s for the abstract session
and the rest for the copies.

Timing models
-------------

Each corner's model is written in a session of its own, with only that
corner's cells and the bank's view of that corner loaded, from the
functional constraints after the clock tree. The constraints are read
without their ``set_driving_cell`` lines. A trial with the drivers kept
gave the same SS model byte for byte, so the drivers distort nothing with
this tool. They stay out, so that no arc can depend on them.

Each model has setup and hold checks at the inputs, against ``clk`` or
``bus_clk``, and early and late clock-to-output arcs at the outputs, with
the early times in the groups that carry an ``sdf_cond``. Note that the
checks carry the block's 5% derate, while the clock-to-output arcs are
written without it and take the derate that the chip sets on cell delays.
The check below times the models that way.

=============  ===============  ===============  ===============
Clock pin      SS               TT               FF
=============  ===============  ===============  ===============
``clk``        period 660.2 ps  period 517.1 ps  period 507.9 ps
               tree 413 to 483  tree 321 to 375  tree 271 to 318
``bus_clk``    period 875.1 ps  period 614.1 ps  period 469.7 ps
               tree 460 to 474  tree 355 to 364  tree 295 to 303
=============  ===============  ===============  ===============

The tree figures are the models' clock tree paths at zero slew, in ps.
``scan_en`` has no arc, since the functional mode holds it at 0. The
outputs ``csr_bresp[0]`` and ``csr_rresp[0]`` and the inputs
``csr_wstrb[3:0]`` have no timed path in the routed top, and no arcs
either.

Parasitics
----------

ASAP7 has one set of extraction rules, which serves every corner, as it
does at sign-off. The top is extracted again in each corner's session and
timed on that file, so each model comes with the SPEF it was written from.
The files hold the same extraction: those of SS and FF differ in 139 of
their 3,642,150 lines, where coupling capacitances differ in the sixth
digit. The bank's
SPEF is a copy of its own extraction for each corner.

Abstract
--------

The abstract is written with every layer in use blocked over the whole
outline, as the bank's is, and the top's keep-out is then opened again.
It has 354 signal pins, 13 on the west edge (``pix_*``, ``clk``), 131 on
the north edge (``load_*``) and 210 on the south edge, and ``VDD`` and
``VSS`` as 59 M9 straps each. The keep-out at the northeast corner
(x 311.202 to 373.464 um, y 186.948 to 249.210 um) holds no cell and no
signal wire or via of the routed top, and only power straps on M6 to M9,
which the abstract session counts in the database before it edits the
file. On M1 to M5 and on the six implant layers the whole-outline
obstruction is split into two rectangles that leave the keep-out open for
the chip's monitor; M6 to M9 keep one rectangle over the whole outline::

    views: keep-out opened on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, kept blocked on M6, M7, M8, M9 for the straps

The first trial of this step counted the routed nets whose bounding box
reached into the keep-out, and stopped on one (``net46675``, whose wires
run below and west of the corner). The step now counts each wire and via
shape. Written from the shapes instead, the abstract showed the keep-out
as one obstruction on M1 to M5 and the block's straps across it on M6 to
M9, but it left gaps between the block's own shapes on every layer, which
the chip must not route through.

Constraints
-----------

``fde_func.sdc`` and ``fde_shift.sdc`` repeat, call by call, the
constraint commands that ``constraints/`` runs when the flow reads them on
the routed top with SS, TT and FF loaded. The port budgets' reference pins
are the registers that ``at_mean_arrival`` chose, so the files need no
procedure and no other file::

    # Budgets on clk: pix_*
    set_input_delay -clock clk -reference_pin [get_pins {u_front_end.g_lane[2].rule_lane.write_data_q[26]$_DFF_P_/CLK}] -max 285 [get_ports {pix_tdata[*] pix_tlast pix_tuser pix_tvalid}]

``bus_clk`` budgets count from ``bus_reset_stage1$_DFF_P_/CLK``. The
reference pins are pins of the flat netlist, so the files serve timing of
``fde.v`` with its SPEF. A chip that times the block by its models sees
the clock insertion in the arcs instead.

Checks
------

``make views-check`` runs three checks, which took 84 s together.

``views-check-lef`` reads the abstract and checks the outline against the
die in ``flow/fde/setup.tcl``, one signal pin for each port of ``fde.v``,
each pin on the edge that the floorplan gives its interface, no pin in the
keep-out, ``VDD`` and ``VSS`` on M9, obstructions over the outline less
the keep-out on M1 to M9, no obstruction reaching into the keep-out on M1
to M5, and one over the keep-out on M6 to M9. Every item passed.

``views-check-liberty`` times every port of the top twice at each corner:
the routed top with the corner's SPEF, and the corner's model alone in a
netlist, with the same clocks, derates, uncertainty, case analysis and
loads. Each input is timed from the edge of its clock at the pin, and the
script works out its setup and hold need at the pin from the report's
arrival, required time, uncertainty and pessimism removal. Each output
gets its clock-to-output time. Both designs are timed once with ports that
switch in no time, where the tables start, and once with the flow's
``BUFx4_ASAP7_75t_R`` on every input, which reads the tables between their
points. Every one of the 226 inputs and 126 outputs took part, 1,380
figures in each case, and a figure that one design has and the other lacks
is a fault.

The tolerance is 10 ps. That is the margin to which the top repairs hold,
so that the few ps between a block's model and its flat timing cannot turn
into a hold miss, and a larger model error would eat into it. The tables'
interpolation costs 2.4 ps at most here, so a pass does not hang on the
slew or load of the moment. The largest difference between model and
layout in each interface, in ps, inputs and outputs apart:

=========  =======  =====  =====  =====  ============  =====  =====  =====
Interface  Figures  SS     TT     FF     Figures with  SS     TT     FF
                                         drivers
=========  =======  =====  =====  =====  ============  =====  =====  =====
``pix_``   44 in    0.01   0.01   0.01   44 in         2.42   2.02   1.85
           4 out    0.39   0.74   0.21   4 out         0.55   0.48   0.30
``load_``  520 in   0.01   0.01   0.01   520 in        0.96   0.86   0.68
           4 out    0.52   0.81   0.30   4 out         0.67   0.55   0.38
``dfct_``  4 in     0.00   0.01   0.00   4 in          0.07   0.04   0.03
           264 out  0.72   0.95   0.39   264 out       0.82   0.71   0.47
``csr_``   244 in   0.01   0.01   0.01   244 in        0.11   0.08   0.06
           160 out  0.79   0.82   0.41   160 out       0.75   0.69   0.34
``scan_``  64 in    0.01   0.01   0.01   64 in         0.37   0.31   0.18
           64 out   0.68   0.87   0.36   64 out        0.77   0.66   0.41
resets     8 in     0.01   0.00   0.00   8 in          1.11   1.03   0.88
=========  =======  =====  =====  =====  ============  =====  =====  =====

Each input has four figures (setup
and hold, rising and falling) and each output four (early and late, rising
and falling). ``check/liberty.rpt`` names the port behind each worst
figure; for instance at SS::

    SS     pix_      clock to output, late        2    +0.39  pix_tready clk rise, 793.48 and 793.87
    SS_driven pix_   input setup                 22    -2.42  pix_tlast clk rise, -221.41 and -223.83

``views-check-sdc`` times the routed top at SS, TT and FF in both modes,
once under ``constraints/`` and once under the written files, and compares
the worst setup and hold slack over all paths and from and to each port
group, 156 figures. They agreed to the last printed digit (0.000 ps), and
the functional SS figures (23.741 ps setup, 20.743 ps hold) are those of
the flow's final stage.

``make views-check-fault`` shows that each check fails on a bad input, and
took 8 s:

====================================  ==================================================
Bad input                             What the check reported
====================================  ==================================================
the abstract with M1 blocked over     ``keepout-M1`` failed: one obstruction on M1
the whole outline, as the tool        reaches into the keep-out
writes it
the abstract with its M1 obstruction  ``obstruction-M1`` failed: the outline less the
ending at x = 311.202 um, the strip   keep-out is open on M1
south of the keep-out open
``fde_SS.lib`` with 20 ps added to    one fault: model -172.07 ps, layout -192.07 ps,
the setup tables of ``pix_tvalid``    +20.00 ps for ``pix_tvalid`` rising at ``clk``
``fde_func.sdc`` with the late        five slacks moved, among them the late slack from
``pix_`` input budget at 335 ps in    ``pix_*`` at SS, 89.309 ps under ``constraints/``
place of 285                          and 39.309 ps under the written file
====================================  ==================================================

A second trial wrote the FF model in a session with SS and FF loaded. Its
port figures passed the check within 0.41 ps, but its minimum periods were
the SS ones (660.2 ps for ``clk`` and 875.1 ps for ``bus_clk``, against
507.9 and 469.7 ps), which the check does not read.

Release 1.1
-----------

The routed top of release 1.1 has one net with three wires and vias over
the keep-out, on the strap layers, where the specification allows
routing, and the abstract step stopped on them. The step now counts
signal shapes on the layers that carry straps over the keep-out apart,
since their obstructions stay there, and stops only on a cell or on a
shape of a layer that it opens. From the abstract's log of stepping A::

    views: 3 signal wires and vias cross the keep-out on strap layers, which stay blocked
    views: keep-out opened on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, kept blocked on M6, M7, M8, M9 for the straps

The views of both revisions then passed ``make views-check``. The step's
stop was seen on this net before the change; after it, its stop on a
shape of a layer that it opens was not seen on a bad layout.

What was not checked
--------------------

- The models' minimum periods, pulse widths, clock tree paths, pin
  capacitances and limits, and the tables beyond the two points timed. The
  pin capacitances take part only through the slew that the drivers give.
- The model of the shift mode: the models are written in the functional
  mode, so ``scan_en`` has no arc, and shift timing needs the netlist and
  SPEF with ``fde_shift.sdc``.
- The written constraints against sign-off, which chooses its reference
  pin at each corner alone. They were compared only with ``constraints/``
  read in the same session with SS, TT and FF loaded.
- The GDS and the netlists beyond their copies' checksums, and the bank's
  SPEF, which are the flow's own files.
- Stepping B, whose routed top does not exist yet.
