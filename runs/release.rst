Release 1.0
===========

Release 1.0 is commit 7fd5838. Since ECO 2's whole run on d4065bc its
RTL, constraints, layout flow and ECO patches are unchanged. What changed
in files that build or check: an unused cone walk was taken out of the
patch script, the top's LEF abstract now leaves the keep-out open on M1 to
M5, and ``make signoff`` passes ``SIGNOFF_FLAGS`` to the sign-off command.

The release run
---------------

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
---------

The netlists, DEF and GDS of the bank, stepping A, ECO 1 and ECO 2 from
the clean checkout are byte for byte those of the working build that the
earlier whole runs read (SHA-256 compared, for example ``a39b4f3843be``
for the top's ``final.v`` and ``3c8d068b6bf6`` for stepping B's GDS).

The project's own checks
------------------------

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
-----------------

The first clean checkout was made in a folder with no locked limits
beside it. Its bank run passed with the lock check not applicable, since
there was nothing to compare, and the run was stopped there and started
again beside the limits, where the lock check passed.

Seen in the views
-----------------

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
