ECO layout of stepping B
========================

Each ECO of stepping B is applied to the routed top of the revision before
it: ECO 1 (round robin from the last lane served) to stepping A's, and
ECO 2 (stop threshold 3 with the arriving take, STATUS bit 2, revision 2
in ID) to ECO 1's, which is then stepping B. ``make eco-layout`` runs the
steps below for each, from the patches in ``eco/``:

#. Synthesis of the revision's RTL, building its operators as the revision
   before did (the choices file of that synthesis). Stepping A's synthesis
   is run again to write its choices, and its netlist must come out byte
   for byte the flow's.
#. Generic netlists of both revisions' RTL with the signal names
   (``scripts/generic_netlist.tcl``).
#. The patch of the routed netlist (``scripts/eco_patch.py``): the
   register, memory, block and port inputs whose function changes, found
   by simulating both netlists on random states; loads moved from old nets
   that carry a changed RTL bus or signal to nets of its new value; gates
   fixed in place by the value their inputs need, with don't cares; the
   cones of the new netlist copied for what is left, reusing a net of the
   routed design that carries the same value only where a proof shows it
   equal; a proof of every register, memory, block and port input of the
   patched netlist against the new one, with copied cones for the inputs
   that differ; a sweep of the gates left without loads. The patched
   netlist must also equal the new one on fresh random states.
#. The layout step (``flow/fde/eco.tcl``) on the routed database: the
   patch, each new register on the nearest leaf of the core clock's tree
   and into the scan chain after a register of that leaf, timing-driven
   placement of the new cells with every start cell locked, repair that
   may size and buffer only the new cells, incremental global routing,
   fill, detailed routing and extraction. It counts the cells added,
   resized and moved against the start and writes the list that the
   sign-off check of the frozen layout passes over.

Patch size and timing
---------------------

The first patch copied the new netlist's cones with reuse of equal nets
only. For ECO 1 it added 365 gates and 3 registers, because the routed
netlist has no net for most of stepping A's lane choices: the lowest lane
is the pending bit itself, the third lane's choice is merged into other
gates, and no path leads lane 0 into the second feature. Placed, the paths
from the last lane served into the window entries missed setup by
404 ps, and repair took the count to 512.

Bus moves (the old nets that are functions of ``first_lane`` and
``second_lane`` get the same function of the new codes) and fixes with
don't cares took the patch to 167 cells on the same RTL. On the revised
ECO 1 (lane 7 at each change to RUN) the patch is 182 cells. The layout
step then ran:

==========================================  =======  =======  =====  ==========  ===========
ECO 1 layout step                           Patch    Repair   Moved  Changed     SS setup
==========================================  =======  =======  =====  ==========  ===========
cone copy only, placed at the mean          368      141      3      512         -404 (before
                                                                                 repair)
bus moves and fixes, first RTL              167      105      0      272         +18.8
revised RTL, start cells unlocked for       182      193      4      379         +8.7
repair
revised RTL, start cells locked, timing-    182      108      0      290         +16.9
driven placement, sizes before buffers
==========================================  =======  =======  =====  ==========  ===========

Before routing, the paths through the new cells of ECO 1 missed setup by
227.5 ps at SS (estimated wires), through 16 new gates from
``last_lane_q`` to a window entry, and met hold by 22.5 ps at FF. Sizing
the new cells and 108 buffers closed it. Four start cells had moved by
one site in the run where they were free during repair; the start cells
now stay locked until the end.

ECO 2 added 130 gates and 6 registers; its paths missed setup by 672 ps at
SS before routing, and repair added 32 cells.

==============  ======  ======  =====  =======  ====  ===============  =========
Revision        Added   Sized   Moved  Removed  Sum   Setup SS / hold  Router
                                                      FF, ps           DRC
==============  ======  ======  =====  =======  ====  ===============  =========
ECO 1           290     0       0      65       290   +16.1 / +10.4    0
ECO 2, first    168     0       0      30       168   +16.4 / +10.4    0
==============  ======  ======  =====  =======  ====  ===============  =========

The sum is what the ECO limit counts: cells added, resized and moved.
Removed cells are the gates that the patch left without loads.

Where the new cells stand
-------------------------

.. image:: ../doc/images/fde_eco_cells.png
   :width: 100%

``make picture-eco`` draws stepping B's routed top and marks each cell
that is not in the revision before it: ECO 1's 290 cells in orange and
ECO 2's 250 in blue (the signed-off layouts of the release run; the counts
equal the ECO goals' figures). Both ECOs' logic stands in the compactor's
area at the east end of the band (x 247 to 347 um, y 142 to 180 um for
most of the compactor's cells), where ``last_lane_q``, the window entries
and the stop counts are. ECO 2 also has cells in the column east of the
south row, where the CSR registers stand, for the ID revision and STATUS
bit 2. The marks spread along the band and the bank channels are mostly
hold buffers: 57 of ECO 1's 70 cells west of x = 290 um are
``HB1xp67_ASAP7_75t_R``. No mark lies in the keep-out.

Sign-off of the ECOs
--------------------

Each ECO has its own configuration (``signoff/fde_eco1.toml``,
``signoff/fde_eco2.toml``) with the specification's limits, the frozen
start (the routed DEF of the revision before, keeping ports, pins, pin
order, outline, clock tree and placement, and the M8 and M9 grid) and a
goal of at most 300 cells added, resized and moved. The first whole runs
of ECO 1 failed, and each failure was mended in the ECO step:

- ``parasitics`` found ten nets with no or partial parasitics, every one
  on a new register: its D, SI or clock net. The ECO step had created the
  registers with their names as the netlist spells them
  (``u_compactor.last_lane_q[0]$_DFFE_PP_``), while the flow escapes the
  brackets of every hierarchical name (``\[0\]``), so the DEF's nets named
  pins that its components did not. The step now escapes them. It also now
  starts incremental global routing before its edits, as the router
  expects, and takes out the old wires of every net that the patch or the
  repair touched, so that they are drawn again to all their pins.
- ``frozen`` found the names in ``except`` that matched no change: the
  fillers, which the check does not judge. The list now holds the new
  registers, the moved cells (none) and the swept gates.
- ``levels`` found that no run of the bank had judged the bank's GDS: the
  merge had been run again on an unchanged layout and wrote new dates into
  the GDS. The merge now writes no dates, so a rebuilt layout keeps its
  bytes.
- ``record`` has no row for a new configuration until a run with
  ``--record`` writes one.

With these, ECO 1's run passed every other check: equivalence of the ECO
netlist to the patched RTL (``equiv`` and ``rtl``), the frozen layout,
the bench and gate-level runs of the patched bench, slack in both modes,
IR drop, DRC and LVS.

ECO 1 then gave SIGNOFF PASS, 30 checks, on commit 44b41d8: setup +25.0 ps
at SS and hold +10.2 ps at FF, 128.2 mW, 290 cells changed, coverage
98.5% of lines and 97.6% of branches, and 29 of 30 mutants caught.

ECO 2's first whole run (layout of 8652b30, bench of 3e77919) passed 25
checks and failed two::

    FAIL  equiv        5 of 6 items passed
            fail registers: 4 of 10263 registers' next states differ from the synthesised netlist: u_csr.u_registers.clear_mask[2], u_csr.u_registers.clear_mask[3], u_csr.u_registers.csr_rdata[2], u_csr.u_registers.csr_rdata[8]
    FAIL  gatesim      22 of 24 items passed
            fail final/test=backpressure,seed=2: ... ERROR STATUS 00000001: BACKPRESSURE clear after a beat was held off
            fail final/test=csr,seed=3: ... ERROR RULE_DATA0: register 024 reads deadbfef, expected deadbeef under mask ffffffff

The patch had passed its own check on 12,288 fresh random states, so the
patch script's fixes with don't cares, which take the states that a
sample never showed as free, are wrong in the CSR block's read and clear
logic, where a state that matters (an address, a strobe, a clear) is rare
among random values. An earlier run of the same ECO had also put the new
``bus_clk`` register ``clear_mask[3]`` on a ``clk`` leaf; the ECO step now
takes each new register's clock port from the new netlist. ECO 2 was then rebuilt with ``--exact``, which copies the new netlist's
cones for every input that the moves leave wrong and takes no fix with don't
cares: 135 gates and 6 registers, 180 cells changed, setup +16.2 ps at SS
and hold +10.4 ps at FF after routing, and its own checks passed (scan
shift through every chain, the four-state run, flat timing func SS
+16.2 ps and FF hold +10.4 ps). Its whole run (commit 68c6240) failed
equivalence again on the same registers and one more::

    FAIL  equiv        5 of 6 items passed
            fail registers: 5 of 10263 registers' next states differ from the synthesised netlist: u_csr.u_registers.clear_mask[2], u_csr.u_registers.clear_mask[3], u_csr.u_registers.csr_rdata[2], u_csr.u_registers.csr_rdata[8], u_csr.u_registers.csr_rdata[9]

So the fixes with don't cares are not the cause, or not the only one: the
copied cones too equal the new netlist on every random state drawn and
differ from it in the sign-off's proof. Every failing register lies in the
CSR block. A simulation of the routed ECO 2 netlist against the new
netlist on 6,144 further random states (even, dense and sparse) found no
difference at any register input, while the sign-off's proof wrote a
counterexample (``equiv/abc.cases``) in which nearly every input is 0 and
only a few are 1. So the two differ only in states that random values
almost never reach, as the CSR block's address decode makes likely: a read
of one address under a few more conditions. The patch reuses any net whose
value equals the one it needs on every state drawn, and takes such a net
for one that differs in those states. Neither more states nor the copied
cones mend that in general: a reused net must be proved equal, for example
by a SAT check of each candidate against the net it stands for, before the
patch takes it. That was not written then (see `Proofs of the patch`_).

For ECO 2 the registers that it redefines in the CSR block, STATUS bit 2
(``csr_rdata[2]``, ``clear_mask[2]`` and ``[3]``, ``status_clear[2]`` and
``[3]``) and the ID's revision bits (``csr_rdata[8]`` and ``[9]``), then got
whole copied cones of the new netlist back to its registers and ports
(``--whole-cones`` in ``eco.mk``), which reuse no net on random values: 86
gates for the seven inputs. ECO 2 then took 211 gates and 6 registers, 250
cells changed in all, with setup +14.9 ps at SS and hold +10.4 ps at FF
after routing. Its own checks passed on commit d4065bc (scan shift through
every chain, the four-state run, flat timing func SS +14.9 ps and FF hold
+10.4 ps, shift SS +3,501.5 ps and FF hold +10.4 ps), and so did the check
of its views. Its whole run on d4065bc (``--record``) passed, equivalence and the
gate-level runs included::

    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.025852 hold_slack_ns=0.010237 power_mw=128.19 eco_cells_changed=250

==============  ======  ======  =====  =======  ====  ===============  =========
Revision        Added   Sized   Moved  Removed  Sum   Setup SS / hold  Router
                                                      FF, ps           DRC
==============  ======  ======  =====  =======  ====  ===============  =========
ECO 2, final    250     0       0      47       250   +14.9 / +10.4    0
==============  ======  ======  =====  =======  ====  ===============  =========

The release run of commit 7fd5838 built both ECOs again from a clean
checkout, byte for byte the same, and signed both off with the release
bars (``runs/release.rst``).

Proofs of the patch
-------------------

The patch script now proves what it had taken from random values. A net
of the routed design that carries the value of a net of the new netlist on
every state drawn is only a candidate for it. Before a copied cone takes
the candidate, the two nets' gate cones are put in a miter and solved by
the combinational equivalence check of ABC (``cec`` of ``yosys-abc``, at
most 120 s and 1,000,000 conflicts a run). The cones end at ports,
registers, memories and blocks, which are free inputs shared by both sides
under the names by which the simulation matches them: a register by its
name, with QN as the complement, and a memory or block output by instance
and pin. ``scan_en`` is held at 0, as in the simulation. A refused
candidate is passed over for the next, at most eight are tried, and when
none is proved the gate of the new netlist is copied and its inputs are
found the same way.

An input whose function changes only in states that random values miss
shows no change, so the patch would keep its old net, and a move or a fix
could break an input in such states. So when the patch is built, every
register, memory, block and port input of the patched netlist is proved
equal to the new netlist's in one miter. An input that differs gets the
copied cone of its new net, with proved reuse, and the miter is solved
again. A solver that does not run, and a proof that ends undecided, stop
the ECO step. The patch logs give the counts (``make eco-layout`` at
four threads, on commit 875d433 with ECO 2's whole-cone list and on
decc1a1 without it):

========================  ======  =======  ========  ===========  ======  ===========
ECO                       Reuses  Reuses   Inputs    Inputs that  Solver  Proof time,
                          proved  refused  proved    differed     runs    s (inputs)
========================  ======  =======  ========  ===========  ======  ===========
ECO 1                     102     0        15,273    0            68      20.9 (16.0)
ECO 2, whole-cone list    181     13       15,279    0            68      16.4 (13.7)
ECO 2, no list            202     37       15,279    2            83      52.7 (49.7)
========================  ======  =======  ========  ===========  ======  ===========

The times vary with the load of the machine: ECO 1's proofs took from
16.3 to 22.5 s in three runs. The whole patch step took 65 s for ECO 1,
and 52 s and 95 s for the two forms of ECO 2, in three runs side by side,
against 46 s and 63 s before the proofs in two runs one after the other.

With the whole-cone list, both patches hold the same lines as in release
1.0, and the routed netlists, DEF, parasitics and GDS of both ECOs came
out byte for byte those of the release. Only the order of the removed
cells in the patch changed: it had followed Python's string hashing, and
the script now writes them sorted. ECO 2's refused candidates include nets
that the release's first build had taken. Fresh states then found
``u_front_end.pixel_input.opened_q`` wrong, and the release built the
patch again on 18,432 states. With the proofs the first build already
gives the patch of that second one.

Without the list, random states show 66 inputs changed, and neither
``clear_mask[2]`` nor ``csr_rdata[2]`` is among them. The proof of the
inputs found both, and their copied cones took 7 cells. The other three
registers that had failed, ``clear_mask[3]``, ``csr_rdata[8]`` and
``[9]``, came out right from the proved reuses alone. ECO 2 then needs no
hand-written list, and ``eco.mk`` no longer has one:

==========================  ===========  ======  ======  =====  =======  ====  ===============  ======
ECO 2                       Patch gates  Added   Sized   Moved  Removed  Sum   Setup SS / hold  Router
                            + registers                                        FF, ps           DRC
==========================  ===========  ======  ======  =====  =======  ====  ===============  ======
whole-cone list (release)   211 + 6      250     0       0      47       250   +14.9 / +10.4    0
proofs, no list             142 + 6      178     0       0      40       178   +16.7 / +10.4    0
==========================  ===========  ======  ======  =====  =======  ====  ===============  ======

The sign-off command's equivalence, RTL, frozen-layout and goal checks
then ran on the ECO 2 layout without the list (``--only
equiv,rtl,frozen,goals``)::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  frozen       9 of 9 items passed, 102 s
    ERROR goals        1 of 3 items passed, 0 s
    figures: eco_cells_changed=178

``equiv`` proved 10,263 of 10,263 registers' next states and 4,852 of
4,852 macro inputs equal to the synthesized netlist. The two goal items
that failed need figures of the bench and placement checks, which this run
left out; the ECO limit passed with 178 of 300. A second run
(``--only gatesim,slack,structure``) passed all three::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 420 s
    figures: period_ns=0.714 setup_slack_ns=0.025703 hold_slack_ns=0.010237

Its own checks (``make eco-checks-eco2``) passed too: scan shift through
all 16 chains, the four-state run, and flat timing func SS +16.7 ps and
FF hold +10.4 ps, shift SS +3,499.4 ps and FF hold +10.4 ps.

No whole sign-off run has judged this layout of ECO 2 yet, so stepping B
as the current commit builds it is not signed off. Release 1.0's stepping
B, with the list, stays the signed-off one.

The proofs have their own bad inputs. You run them with ``make
eco-reuse-fault`` (``tests/eco_reuse/``, 2 s). In its two small netlists,
the new input of ``r_bad`` is c AND d, which the old net ``bad`` equals in
every state but one in 2^24 (all twelve ``a`` high and all twelve ``b``
low), and the new input of ``r_rare`` is g OR that state, which random
states cannot tell from its old input g. The test passes only when the
proof refuses ``bad`` and ``r_bad`` reads a new AND of c and d, a NOR of
the complements of e and f is proved and reused for ``r_good``, the proof
of the inputs finds ``r_rare`` and gives it a new OR, and the patch script
stops with a solver that does not exist and with one that decides nothing.
It passed on commit decc1a1. With the miter of a reused net made to pass
every candidate, the test failed (the input proof still found ``r_bad``,
and the script stopped), and with the input proof made to find nothing, it
failed on ``r_rare``.

ECOs on the reworked stepping A
-------------------------------

Stepping A's new layout copies each clock gate per column
(``<gate>_column<k>``) and places the copy at its registers, and its
timing repair buffers and rebuilds more of the logic. On it, ``make
eco-layout`` first gave ECO 1 346 changed cells (273 patch cells and 73
of repair), and stopped in ECO 2's patch script with ``KeyError:
'eco2_net421'``. Four causes were found and mended in the ECO step:

- The fixes of the patch were ordered by logic depth counted with buffers
  and inverters. Window 2's entry inputs came one level below those of the
  other windows, so their fixes ran before the fix of ``entry_q[36]``,
  whose new net the others reuse, and copied 3 to 4 gates each instead
  of one. Depth now counts logic gates only: ECO 1's input fixes take
  122 cells instead of 149.
- Repair buffered every path within the setup margin, the start's own
  paths included. 26 of ECO 1's repair cells stood on nets of start cells
  only (``u_list_loader``, bank inputs, ``pix_tready``), and more in
  chains of such buffers. The ECO step now holds every net without a new
  cell during repair, and ECO 1's repair adds 10 cells.
- A copied cell with two outputs (a full adder's ``CON`` and ``SN``) got
  one net on both, and a gate copied for a fix kept the old net on its
  other output. The simulation counted that net twice, which was the
  crash. Each other output now gets a net of its own.
- The copies of each clock gate are in the routed netlist only, so their
  enables were neither compared nor proved. Each copy's inputs now stand
  for the gate's own, and ECO 1's proof covers 15,382 inputs instead of
  15,273.

The solver also lists only the first outputs that fail, then an ellipsis,
which the proofs had taken for a name. They now solve again for the rest.

With these, ``make eco-layout THREADS=6 ECO_THREADS=6`` on commit
a4d8909 gave the figures below. The first run is the one described above,
at eight threads.

==========================  ===========  ======  ======  =====  =======  ====  ===============
Revision                    Patch gates  Added   Sized   Moved  Removed  Sum   Setup SS / hold
                            + registers                                        FF, ps
==========================  ===========  ======  ======  =====  =======  ====  ===============
ECO 1, first run            270 + 3      346     0       0      217      346   not judged
ECO 1                       235 + 3      248     0       0      218      248   +10.4 / +12.2
ECO 2                       252 + 6      386     0       0      179      386   -26.6 / +12.2
==========================  ===========  ======  ======  =====  =======  ====  ===============

ECO 1's layout of commit c3142d4, which a4d8909 repeats with the same
netlist and figures, passed its own checks (``make eco-checks-eco1``):
scan shift through all 16 chains, the four-state run, and flat timing
func SS +1.0 ps and FF hold +12.2 ps, shift SS +3,076.2 ps and FF hold
+12.2 ps. Sign-off with
``--only equiv,rtl,frozen,goals,slack`` passed equivalence, RTL, the
frozen layout and slack (setup +6.7 ps, hold +12.1 ps), and the ECO limit
with 248 of 300. The two other goal items need figures of checks that the
run left out, as before.

ECO 2 is not mended. Its patch proves all 15,388 inputs, but it is larger
than on release 1.0's stepping A (142 gates and 6 registers): the bus
moves take 65 cells, the copied cones 143 for 39 inputs, and the proof of
the inputs finds 13 that the moves break in states that random values
miss (``u_compactor.bank_count_q`` first), whose cones take 44 more. Its
worst path runs from ``window_head_q`` through the cells of a bus move
into the old adder of ``tag_next_q`` and missed setup by 377 ps before
routing, and repair added 128 cells and left -26.6 ps. Two other forms of
the patch were built and not kept: fixes with don't cares in place of
``--exact`` gave 243 patch cells, 286 changed in all but -40.3 ps at SS
after routing, and no bus moves gave 351 (``--exact``) and 338 patch cells.

The narrow sign-off run of ECO 2 on a4d8909 (``--only
equiv,rtl,frozen,goals,slack``) proved it equal to its RTL and kept the
frozen layout, and failed on the two misses above::

    PASS  frozen       9 of 9 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          6 of 6 items passed, 179 s
    FAIL  slack        35 of 36 items passed, 264 s
            fail setup/func/SS: -0.0164 ns (at least 0), u_compactor.window_head_q[0]$_DFF_P_/QN to u_compactor.tag_next_q[4]$_DFF_P_/D; 7 of 25519 endpoints miss, by 0.07838 ns in all
    FAIL  goals        0 of 3 items passed, 0 s
            fail eco_cells_changed: 386 (at most 300)

Stepping B as this commit builds it is therefore not signed off, and
release 1.0's stepping B stays the signed-off one.

Timing of both ECOs on the current stepping A
---------------------------------------------

Stepping A no longer copies its clock gates per column, so the patch
script no longer matches ``<gate>_column<k>`` to its gate. Without that
code both patches came out byte for byte as before: ECO 1 with 177 gates
and 3 registers and 15,273 inputs proved, ECO 2 with 165 gates and
6 registers.

The first ``make eco-layout THREADS=8 ECO_THREADS=8`` on this stepping A
routed ECO 1 with 189 cells at -17.1 ps at SS and ECO 2 with 265 cells at
-81.5 ps. The route report of ECO 1 begins with
``u_swath_control.state[1]`` to ``u_csr.u_registers.write_error``, but
that is the worst path of the ``bus_clk`` group, which the report lists
first, and it reads +138.7 ps there, as in stepping A's own route report.
No path without a new cell lost slack. The worst path, at -17.0 ps, runs
from ``u_compactor.head_pending_q[4]`` through 13 new cells to
``g_window[2].entry_q[65]``::

    547.1 ^ u_compactor.head_pending_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    617.6 v _39172_/Y (INVx1_ASAP7_75t_R)
    656.4 v eco1_cell141/Y (AND2x2_ASAP7_75t_SL)
    ...
    -17.0   slack (VIOLATED)

Repair had closed that path to +11.5 ps before routing. Its timing takes
every net from placement estimates, the start's routed nets included, and
those nets are slower once extracted. The ECO step now checks setup, hold
and the slew and load limits on the extracted wires, as the flow's route
stage does. When one misses its margin it repairs the new cells again,
with the same holds on the start's cells and nets, and routes the changes.

ECO 2's worst path ran from ``u_compactor.window_head_q[1]`` through
stepping A's buffer tree. The patch reused the tree's last net, behind a
one-load ``INVx1`` four stages below the register, because reuse
candidates were ranked by their loads. It hung 21 new inputs on that
inverter, which repair may not size: before routing, the inverter took
244.5 ps and the first new gate 197.8 ps, and repair's buffers left
-81.5 ps after routing. Candidates are now ranked first by the buffers
and inverters between them and their source, so ECO 2 reads the tree's
first inverter (``INVx2``, one stage). Every reuse is still proved, and
both patches keep their sizes.

``make eco-layout THREADS=6 ECO_THREADS=6`` on commit 227234f gave the
figures below. The rows marked first are from the run at eight threads
described above. Sign-off gives the worst setup and hold of every mode
and corner.

============  ===========  ===========  =====  =====  =====  =======  =============  ============
Revision      Patch gates  Before       Added  Sized  Moved  Removed  Route stage    Sign-off
              + registers  routing, SS                                setup SS /     setup /
                           setup, ps                                  hold FF, ps    hold, ps
============  ===========  ===========  =====  =====  =====  =======  =============  ============
ECO 1, first  177 + 3      -271.6       189    0      0      64       -17.1 / +10.6  not run
ECO 1         177 + 3      -273.2       268    0      0      64       +10.3 / +10.6  +20.9 / +6.7
ECO 2, first  165 + 6      -518.1       265    0      0      37       -81.5 / +10.6  not run
ECO 2         165 + 6      -172.3       188    0      0      37       +10.4 / +10.6  +21.1 / +7.1
============  ===========  ===========  =====  =====  =====  =======  =============  ============

ECO 1 read -9.3 ps on the extracted wires, and its second repair added
69 buffers and 2 hold buffers. ECO 2 read +10.4 ps there and needed no
second repair. The router left no violation in either. A trial that sized
before buffering in the second repair gave 267 cells and +7.8 ps for
ECO 1, so it was not kept. The patch of ECO 1 came out byte for byte the
same in two runs.

The narrow sign-off runs (``--only equiv,rtl,frozen,goals,slack``) passed
equivalence, RTL, the frozen layout and slack for both ECOs, and the ECO
limit with 268 and 188 of 300. The two other goal items need figures of
checks that these runs left out. ``make eco-reuse-fault`` passed.

The project's own checks passed scan shift through all 16 chains and the
four-state run for both ECOs, and flat timing at SS: func setup +10.3 ps
and hold +20.9 ps for ECO 1, +10.4 ps and +20.9 ps for ECO 2, shift setup
+3,500.8 ps and +3,500.6 ps. Flat timing at FF failed on hold in both
modes, at -2.0 ps for ECO 1 and -2.1 ps for ECO 2, from ``scan_in[7]`` to
the SI pin of ``u_collector.u_output.skid_data_q[14]``, with four more
input port paths (``scan_in[12]``, ``load_tdata[64]``, ``[117]`` and
``[119]``). Stepping A's own layout reads the same -2.0 ps on the same
path in that check, while sign-off's slack passes all three layouts. It
is a miss of stepping A, whose nets the ECOs hold as they stand, and it
stays open.

The ECOs of release 1.1
-----------------------

The sections above were run on working builds of stepping A on the way to
release 1.1. The released stepping A differs from the last of them in its
trunk and tree roots (BUFx16f) and in seven port buffers of the bank,
and the ECO step runs on it unchanged. ``make eco-layout THREADS=8
ECO_THREADS=8`` on commit 00e6644 gave:

=========  ===========  ===========  =====  =====  =====  =======  =============
Revision   Patch gates  Before       Added  Sized  Moved  Removed  Route stage
           + registers  routing, SS                                setup SS /
                        setup, ps                                  hold FF, ps
=========  ===========  ===========  =====  =====  =====  =======  =============
ECO 1      180 + 3      -234.5       240    0      0      69       +11.6 / +7.1
ECO 2      148 + 6      -161.5       169    0      0      44       +10.0 / +7.1
=========  ===========  ===========  =====  =====  =====  =======  =============

ECO 1 read -1.9 ps on the extracted wires and was repaired and routed
again. ECO 1's patch proved 116 reused nets and refused none, ECO 2's
proved 194 and refused 30, and both proved every input of the patched
netlist (15,273 and 15,279). ECO 2 needs no hand-written list of cones.
``make eco-checks`` passed on both: scan shift through all 16 chains, the
four-state run, and flat timing, func SS +11.6 and +10.0 ps, FF hold
+4.1 ps for both, shift SS +3,465.8 and +3,465.7 ps. The whole sign-off
runs of both revisions are in the release record.
