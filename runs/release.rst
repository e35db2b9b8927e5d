Releases
========

Release 1.2
-----------

Release 1.2 is commit c13f998. It lays stepping A and B out again with
spare cells at both levels and the clock tree that feeds spread clock
gates from the trunk, runs ECO 1 and ECO 2 again on that base, and adds
stepping B1, whose ECO 3 changes only metal and via layers
(``spares.rst``, ``eco3_metal.rst``). The RTL and testbench of stepping A
and the patches of ECO 1 and ECO 2 are those of release 1.1; ECO 3 is a
patch of its own. The figures of ``runs/signoff.csv`` were recorded
before the release run on the same layouts, by whole runs of the bank,
ECO 2 and stepping B1 and by runs of the checks that carry the recorded
figures for stepping A and ECO 1.

The release run
~~~~~~~~~~~~~~~

A clean checkout of c13f998 was made in a folder beside the locked limits,
with ``build`` linked to an empty folder, and one command was run::

    make signoff SIGNOFF_FLAGS=--release

It ended with exit 0 after 130.2 minutes on 15 cores; a clean CI run of
the same commit shared the machine for its first 16 minutes and passed.

==============================  =======  ==================================================
Part                            Minutes  Result
==============================  =======  ==================================================
``signoff-build``               32.2     bank, stepping A, ECO 1, ECO 2 and stepping B1 to
                                         GDS, B1's GDS compared with B's
``signoff run`` fde_bank        6.9      SIGNOFF PASS, 28 checks
``signoff run`` fde             16.4     SIGNOFF PASS, 30 checks
``signoff run`` fde_eco1        18.5     SIGNOFF PASS, 31 checks
``signoff run`` fde_eco2        16.9     SIGNOFF PASS, 31 checks
``signoff run`` fde_eco3        16.3     SIGNOFF PASS, 31 checks
``signoff-checks``              23.0     every own check and the views of A, B and B1 passed
==============================  =======  ==================================================

The build takes longer than release 1.1's 10 minutes, because the ECO
proofs now run on the equivalence tool and stepping B1 adds its patch, its
scratch routing and the GDS comparison. The last line of each run::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fde_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` has ``release`` true, verdict PASS and an empty list
of checks not run, and the record check passed in all five runs. The final
DEF and GDS of every level and revision equal, byte for byte, those of the
working build on which the record runs were made.

=========================  ============  ============  ============  ============  ============
Figure                     fde_bank      fde           fde_eco1      fde_eco2      fde_eco3
=========================  ============  ============  ============  ============  ============
Setup slack, SS            +26.4 ps      +28.1 ps      +18.2 ps      +18.3 ps      +18.3 ps
Hold slack, FF             +10.8 ps      +9.5 ps       +9.5 ps       +9.5 ps       +9.5 ps
Mean clk arrival, SS       141.0 ps      373.3 ps      373.3 ps      373.3 ps      373.3 ps
Power                      3.19 mW       127.83 mW     127.85 mW     127.86 mW     127.86 mW
Clock power                0.429 mW      9.74 mW       9.74 mW       9.74 mW       9.74 mW
Worst static IR drop       0.15%         0.77%         0.77%         0.77%         0.77%
Port skew                  6.1 ps        28.4 ps       28.4 ps       28.4 ps       28.4 ps
Placed cells               4,729         44,183        44,372        44,414        44,414
Cells changed by the ECO                               265           91            0
Line rate                  683.6 klps    683.6 klps    683.6 klps    683.6 klps    683.6 klps
DRC violations             0             0             0             0             0
=========================  ============  ============  ============  ============  ============

The port skew is the largest over both modes; in ``func`` the port
registers lie at most 20.2 ps from their mean.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the same build. Flat timing of stepping A read
func SS +13.6 ps and FF hold +9.9 ps, shift SS +3,486.5 ps and FF hold
+9.9 ps; ECO 1, ECO 2 and stepping B1 each read func SS +5.9 ps and FF
hold +9.9 ps, shift SS +3,486.5 ps and FF hold +9.9 ps. The scan shift
passed through the bank's chain and all 16 top chains of each revision,
and found both bad netlists; the four-state run passed on the RTL and the
netlist of each revision and found the bad register; equivalence proved
the routed bank and the synthesized and routed top; the spare check passed
on the bank, stepping A, ECO 1, ECO 2 and stepping B1 (21 spares taken)
and found the moved and the removed spare; the bank budget check passed on
all four routed tops, the least group 19.1 ps above its minimum, and
failed on the raised minimum of ``scan_in``; the floorplan check and its
bad inputs passed; the SLVT share is 12.51% of the routed top and 5.54% of
the bank; and the views of A, B and B1 passed their LEF, Liberty and SDC
checks, with the faults of A's and B's views, the abstract step's stop on
a signal wire in the keep-out among them, found.

The bank's clock report of this run gave its registers as "1028 pins,
-inf to 158.7 ps, mean -inf" at every corner, since it counted the spare
flops, whose clock pins are tied low, and nothing judged its figures.
``clock_reports.rst`` gives the fixed report on the same layouts.

Release 1.1
-----------

Release 1.1 is commit bc0278c. It recovers the area and power that hold
repair and the clock tree took in release 1.0 (``recovery.rst``): the
bank's minimum input delays, its memory clock gates and its chain order,
and the top's clock gates, trunk, tap delays and memory clocks changed,
and the ECO step proves what it reuses. The RTL, the testbench and the
patches of stepping B are those of release 1.0. The figures of
``runs/signoff.csv`` were recorded by whole runs of the four
configurations on the same layouts before the release run, since the
recovery moved them past the record check's 2%.

The release run
~~~~~~~~~~~~~~~

A clean checkout of bc0278c was made in a folder beside the locked limits,
with ``build`` linked to an empty folder, and one command was run::

    make signoff SIGNOFF_FLAGS=--release

It ended with exit 0 after 73.0 minutes on 15 cores, while a clean CI
run of the same commit shared the machine for its first 16 minutes.

==============================  =======  ========================================
Part                            Minutes  Result
==============================  =======  ========================================
``signoff-build``               10.0     bank, stepping A, ECO 1, ECO 2 to GDS
``signoff run`` fde_bank        5.6      SIGNOFF PASS, 28 checks
``signoff run`` fde             13.8     SIGNOFF PASS, 30 checks
``signoff run`` fde_eco1        13.5     SIGNOFF PASS, 31 checks
``signoff run`` fde_eco2        14.8     SIGNOFF PASS, 31 checks
``signoff-checks``              15.3     every own check and both views passed
==============================  =======  ========================================

The last line of each run::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fde_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` has ``release`` true, verdict PASS and an empty list
of checks not run, and there is no ``signoff/pending`` or ``tb/pending``.
The checks that had nothing to judge are those of release 1.0. The final
DEF and GDS of every level and revision equal, byte for byte, those of the
working build on which the record runs and ``runs/recovery.rst`` were made.

=========================  ============  ============  ============  ============
Figure                     fde_bank      fde           fde_eco1      fde_eco2
=========================  ============  ============  ============  ============
Setup slack, SS            +28.7 ps      +17.4 ps      +17.4 ps      +15.9 ps
Hold slack, FF             +10.8 ps      +6.7 ps       +6.7 ps       +6.7 ps
Mean clk arrival, SS       141.7 ps      386.2 ps      386.2 ps      386.3 ps
Power                      3.20 mW       128.51 mW     128.52 mW     128.53 mW
Clock power                0.431 mW      10.32 mW      10.32 mW      10.33 mW
Worst static IR drop       0.21%         0.66%         0.68%         0.68%
Port skew                  7.4 ps        30.9 ps       30.9 ps       30.9 ps
Lines, branches covered    99.4%, 98.4%  98.5%, 97.6%  98.5%, 97.6%  98.6%, 97.7%
Mutants, control mutants   90%, 95%      96.7%, 95%    96.7%, 95%    96.7%, 95%
Placed cells               4,541         42,423        42,594        42,719
Logic cells, all levels    3,756         93,848        94,647        94,760
Cells changed by the ECO                                240           169
Line rate                  683.6 klps    683.6 klps    683.6 klps    683.6 klps
DRC violations             0             0             0             0
=========================  ============  ============  ============  ============

The port skew is the largest over both modes, which in ``shift`` counts
every register; in ``func`` the port registers lie at most 21.8 ps from
their mean. The record check compared every figure with ``runs/signoff.csv``
and passed in all four runs.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the same build. Flat timing of stepping A read
func SS +11.6 ps and FF hold +4.1 ps, shift SS +3,465.8 ps and FF hold
+4.1 ps, and of ECO 2 func SS +10.0 ps and FF hold +4.1 ps, shift SS
+3,465.7 ps and FF hold +4.1 ps. The scan shift passed through the bank's
chain and all 16 top chains of each revision (1,660 to 1,664 flops a
chain; 26,574 scan flops in stepping A, 26,577 after ECO 1 and 26,583
after ECO 2) and found both bad netlists; the four-state run passed on the RTL and the
netlists and found the bad register; equivalence proved the routed bank
(1 s) and the synthesized and routed top (7 s each); the floorplan check
and its bad inputs passed; the SLVT share is 11.35% of the routed top and
7.99% of the bank, 11.88% of ECO 2's top; and the views of both revisions
passed their LEF, Liberty and SDC checks, with the keep-out open on M1 to
M5 and three signal wires and vias of one net crossing it on the strap
layers (``views.rst``).

The flat timing's clock report gives the top's ``clk`` flops at 382.5 to
440.8 ps at SS (mean 414.0 ps) and the banks' flops at 385.7 to
412.2 ps, with the flow's own wire figures; sign-off's mean of 386.2 ps is
its own measure.

Release 1.0
-----------

Release 1.0 is commit 7fd5838. Since ECO 2's whole run on d4065bc its
RTL, constraints, layout flow and ECO patches are unchanged. What changed
in files that build or check: an unused cone walk was taken out of the
patch script, the top's LEF abstract now leaves the keep-out open on M1 to
M5, and ``make signoff`` passes ``SIGNOFF_FLAGS`` to the sign-off command.

The release run
~~~~~~~~~~~~~~~

A clean checkout of 7fd5838 was made in a folder beside the locked limits,
with ``build`` linked to an empty folder, and one command was run::

    make signoff SIGNOFF_FLAGS=--release

It built the bank, stepping A, ECO 1 and ECO 2 to GDS, ran the sign-off
command with the release bars on the four configurations one after
another, then the project's own checks of both revisions and the views of
both. It ended with exit 0 after 68.5 minutes on 15 cores, with no other
whole sign-off run on the machine. The clean CI run of the same commit
shared the machine during the build and the bank's run.

==============================  =======  ========================================
Part                            Minutes  Result
==============================  =======  ========================================
``signoff-build``               7.0      bank, stepping A, ECO 1, ECO 2 to GDS
``signoff run`` fde_bank        5.5      SIGNOFF PASS, 28 checks
``signoff run`` fde             13.5     SIGNOFF PASS, 30 checks
``signoff run`` fde_eco1        13.7     SIGNOFF PASS, 31 checks
``signoff run`` fde_eco2        14.1     SIGNOFF PASS, 31 checks
``signoff-checks``              14.7     every own check and both views passed
==============================  =======  ========================================

The last line of each run::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fde_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fde_eco2: 31 passed; not applicable: antenna, rebuilt, faults

What the release reported open
-------------------------------

Nothing. Each ``report.json`` has ``release`` true, verdict PASS and an
empty list of checks not run, and there is no ``signoff/pending`` or
``tb/pending``. The checks that had nothing to judge are the same as in
the earlier whole runs: no configuration freezes anything at stepping A,
the kit has no antenna rules, no view is committed to be compared with a
rebuilt one, no project fault is listed, and the bank has no goal and no
level below it.

At a release the sign-off command does not count the ``[[extra_bench]]``
runs of ``signoff/fde.toml``, so the top's coverage comes from the design
bench alone and reads 0.1 to 0.2 points lower than in the earlier whole
runs, which counted both. Every other figure equals that of the earlier
runs on the same layouts, to the digits that ``runs/signoff.csv`` keeps.

=========================  ============  ============  ============  ============
Figure                     fde_bank      fde           fde_eco1      fde_eco2
=========================  ============  ============  ============  ============
Setup slack, SS            +27.1 ps      +25.0 ps      +25.0 ps      +25.9 ps
Hold slack, FF             +11.1 ps      +10.0 ps      +10.2 ps      +10.2 ps
Power                      3.19 mW       128.16 mW     128.17 mW     128.19 mW
Worst static IR drop       0.21%         0.65%         0.65%         0.65%
Port skew                  6.1 ps        16.2 ps       16.3 ps       16.3 ps
Lines, branches covered    99.4%, 98.4%  98.5%, 97.6%  98.5%, 97.6%  98.6%, 97.7%
Mutants, control mutants   90%, 95%      96.7%, 95%    96.7%, 95%    96.7%, 95%
Logic cells, all levels    3,756         93,865        94,638        94,603
Cells changed by the ECO                                290           250
Line rate                  683.6 klps    683.6 klps    683.6 klps    683.6 klps
DRC violations             0             0             0             0
=========================  ============  ============  ============  ============

The record check compared every figure with ``runs/signoff.csv`` and
passed in all four runs.

The build
~~~~~~~~~

The netlists, DEF and GDS of the bank, stepping A, ECO 1 and ECO 2 from
the clean checkout are byte for byte those of the working build that the
earlier whole runs read (SHA-256 compared, for example ``a39b4f3843be``
for the top's ``final.v`` and ``3c8d068b6bf6`` for stepping B's GDS).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff-checks`` ran on the same build:

- Flat timing of stepping A: func SS +25.2 ps setup, FF +10.1 ps hold;
  shift SS +3,501.6 ps, FF +10.1 ps. ECO 1: func SS +16.1 / FF +10.4 ps,
  shift SS +3,501.6 / FF +10.4 ps. ECO 2: func SS +14.9 / FF +10.4 ps,
  shift SS +3,501.5 / FF +10.4 ps.
- Scan shift through the bank's chain (1,020 flops) and the top's 16
  chains (1,660 or 1,661 flops each, 2 lockup latches on chain 15), with
  both bad bank netlists found (a moved scan input and a clock gate held
  off). The 16 chains of each ECO netlist shifted too.
- Four-state run on the RTL and the top's netlist with 0 unknown values at
  the control outputs, and the register without a reset found. Each ECO
  netlist passed the same run.
- Equivalence of the routed bank, and of the synthesized and routed top,
  to the RTL.
- Floorplan check of both levels (12 and 27 items) and its own bad inputs.
- SLVT share: routed top 11.85%, routed bank 3.53%.
- Views of revisions A and B: every file built, the LEF, Liberty and SDC
  checks passed. The largest difference between a Liberty model and the
  routed top was 2.42 ps in A and 2.43 ps in B, both on ``pix_tlast``
  with port drivers at SS.

The first attempt
~~~~~~~~~~~~~~~~~

The first clean checkout was made in a folder with no locked limits
beside it. Its bank run passed with the lock check not applicable, since
there was nothing to compare, and the run was stopped there and started
again beside the limits, where the lock check passed.

Seen in the views
~~~~~~~~~~~~~~~~~

The FF timing session of revision B's views reads its worst hold slack as
+1.3 ps (``u_front_end.pixel_input.data_q[5]``, from ``pix_tdata[5]``),
where revision A's reads +9.6 ps on the same path. The path itself is
unchanged. The budgets' reference register is the one whose clock
arrival, midway between early and late, lies nearest the mean of all
``clk`` registers. With the registers that the ECOs added (10,052 in
place of 10,044) that mean moved from 300.809 to 300.843 ps in the FF
session, and among the thousands of registers within 0.01 ps of it the
choice moved from ``write_data_q[10]`` of rule lane 2 to
``entry_q[12]`` of the collector's FIFO entry 3. The two have the same
midway arrival, but the second's early arrival is 277.7 ps against
285.9 ps, so the early input budgets start 8.3 ps earlier and the late
ones later by as much. These sessions read the constraints without the
port drivers; with them, sign-off reads +10.2 ps on ECO 2 at FF. The
Liberty models time the inputs from the clock pin and do not depend on
the reference register.
