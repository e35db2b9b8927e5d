Whole sign-off runs
===================

These are the first whole ``signoff run`` of each level, in both modes,
and the runs that followed their failures. Each bank run came before the
top run that read it, and each was the only whole run on the machine.

First runs, sources of 8ed0f36
------------------------------

The bank passed every check::

    SIGNOFF PASS fde_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=3788 power_mw=14.394 setup_slack_ns=0.012496 hold_slack_ns=0.009663

The top failed three checks and passed the other 26, DRC and LVS among
them::

    FAIL  structure    5 of 7 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": csr_bresp[0], csr_rresp[0]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": csr_wstrb[0], ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 489 crossings with no [[crossing]] entry: reset_stage1 (clk) to u_csr.u_registers.write_error (bus_clk), ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.3441 % (at most 2), 30.4 mV at g_bank[8].u_bank (17.092, 44.01)
            fail drop/VSS: 3.9387 % (at most 2), 27.6 mV at g_bank[3].u_bank (131.98, 204.93)
    SIGNOFF FAIL fde (not signed off): 26 passed; failed: structure, crossings, ir

Structure and crossings
-----------------------

Both failures follow the specification. The CSR block answers only OKAY
and SLVERR, so bit 0 of ``csr_bresp`` and ``csr_rresp`` is always 0, and
every register is written whole whatever ``csr_wstrb`` says, as the
interface specifies. ``bus_clk`` is the core clock divided by two, and the
SDC times the two clocks together. The top's configuration now lists the
two constant bits and the strobes under ``[[allow]]`` with these reasons,
and declares ``related_clocks = [["bus_clk", "clk"]]``. Both checks then
passed (``--only structure,crossings``).

Static IR drop
--------------

The top's power was 307.9 mW, of which 287.9 mW sat in macros. Each bank
counted with the 14.4 mW of its own run, 11.6 mW of it at the clock pins
of its entry store and claim store. The kit's views of these macros charge
a fixed energy for every clock edge, and the workload enables a bank's
entry store in 1.7% of the cycles and the claim store's ports in 1.1% and
1.2%. The drop was worst at the banks of the south row, where the voltage
map placed each bank's current at the middle of its M5 supply pins.

Two changes followed:

- The mesh (``flow/fde/setup.tcl``). M8 and M9 carry no signal, yet their
  pairs stood at 12.5 and 25 um. Both now stand at 6.25 um, with 1.5 um
  straps, and each 16 um bump pad feeds the three M9 straps of its supply
  that lie under it (``scripts/bump_sources.py``). With the banks' old
  power, ``--only power,ir`` then read 2.75% on VDD and 2.58% on VSS.
- The bank's macro clocks (commit b8645ac). Each macro clock now comes
  through a clock gate opened by the macro's enable. The layout flow hangs
  these gates on the register tree in place of the memory's own clock
  buffer, as ``ICGx4_ASAP7_75t_SL``. The smallest gate gave slews of
  384 to 407 ps at the macros' clock pins (limit 320 ps) and -12.7 ps of
  setup after routing, and this cell gave +16.9 ps.

The bank's power fell from 14.39 to 3.19 mW and the top's from 307.9 to
128.2 mW.

==============================  ===========  ===========  ============
Run                             Power mW     Drop VDD     Drop VSS
==============================  ===========  ===========  ============
top, 8ed0f36                    307.9        4.34%        3.94%
top, mesh at 6.25 um            307.9        2.75%        2.58%
top, 65970b1 (both changes)     128.2        0.65%        0.63%
bank, 8ed0f36                   14.39        0.87%        0.89%
bank, b8645ac                   3.19         0.14%        0.21%
==============================  ===========  ===========  ============

Gate-level simulation
---------------------

The top's run on 65970b1 passed IR and failed gate-level simulation of the
routed netlist from one of its four starts, in every run of the bench::

    fail final/test=workload: fails from seed2: %Error: fde_bank.sv:604: Assertion failed in fde_tb.dut.u_g_bank[4].u_bank: 'assert' failed.

It failed 2 ns in, before the bench's reset had passed the reset
registers. Those registers start with random values too, so one stray
reset cycle set the flag that arms the checks while the bank's state was
still random. The flag now needs a run of four reset cycles, longer than
any unit's reset pipeline (three registers) and shorter than the minimum
reset of eight (commit 32afbc9). The flags feed only assertions, so
synthesis gave the same netlists. ``--only gatesim`` then passed 24 of 24.
The same run also failed the levels check, only because the RTL changed
while it ran.

Runs on 32afbc9
---------------

Both levels passed, the bank first and then the top, which read the
bank's run::

    SIGNOFF PASS fde_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=3758 power_mw=3.1876 setup_slack_ns=0.027072 hold_slack_ns=0.011113 timed_endpoints=5737
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=33789 power_mw=128.16 setup_slack_ns=0.025035 hold_slack_ns=0.009978 timed_endpoints=61384

=================================  ==================  ==================
Item                               fde_bank            fde
=================================  ==================  ==================
setup at SS, hold at FF            +27.1 / +11.1 ps    +25.0 / +10.0 ps
clock latency, skew (SS)           139 ps, 10.8 ps     474 ps, 61.2 ps
port skew, clock-pin slew at TT    6.1 ps, 27.1 ps     16.2 ps, 24.8 ps
power (TT, workload)               3.19 mW             128.2 mW
drop VDD, VSS                      0.14%, 0.21%        0.65%, 0.63%
coverage, lines and branches       99.4%, 98.4%        98.5%, 97.6%
mutants, all and control           27 of 30, 19 of 20  29 of 30, 19 of 20
gate-level runs                    24 of 24            24 of 24
DRC violations, LVS opens/shorts   0, 0/0              0, 0/0
logic cells, all levels                                93,865
=================================  ==================  ==================

The top's worst drop now lies at a line-buffer macro in the band, not at
the banks. The runs wrote their figures to ``runs/signoff.csv``.

On the same build the project's own checks passed: the scan shift through
all 16 chains of the routed top and the bank's chain (``make scan-sim``),
the four-state run, equivalence of the routed bank and of the synthesized
and routed top (``make equivalence``), the floorplan check, and flat
timing in both modes (func SS +25.2 ps, FF hold +10.1 ps; shift SS
+3,501.6 ps, FF hold +10.1 ps). The scan shift first failed on chain 1,
because its trace stopped at a clock inverter (``CKINVDCx16``) that timing
repair had put on the chain; the trace now counts those cells as
inverters, and chain 1 shifts the pattern inverted, as traced.

Runs with the outline in the lock, sources of 713ccee
-----------------------------------------------------

The locked top limits gained a goal on the die area, from 92,800 to
93,300 um2, for the outline fixed at RTL freeze. Both levels were built
again from an empty build folder (2.5 minutes on eight threads), and every
routed netlist, DEF and Liberty view came out byte for byte as before.
These sources differ from 32afbc9 in assertions only (the FIFO and join
index checks of ``runs/limits_and_resets.rst``), which leave the
synthesized netlists unchanged, and in the bench's four new runs, which
stand in the top's configuration as an extra bench. The bank ran first and
then the top, each the only whole run on the machine::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed
            die_area_um2/min: 93071 (at least 92800)
            die_area_um2/max: 93071 (at most 93300)
            bench_line_rate_klps: 683.6 (at least 680)

=================================  ==================  ==================
Item                               fde_bank            fde
=================================  ==================  ==================
setup at SS, hold at FF            +27.1 / +11.1 ps    +25.0 / +10.0 ps
power (TT, workload)               3.19 mW             128.2 mW
drop VDD, VSS                      0.14%, 0.21%        0.65%, 0.63%
coverage, lines and branches       99.4%, 98.4%        98.7%, 97.8%
(the design's own bench alone)                         98.5%, 97.6%
mutants, all and control           27 of 30, 19 of 20  29 of 30, 19 of 20
bench runs                         15 of 15            16 of 16
gate-level runs                    24 of 24            24 of 24
DRC violations, LVS opens/shorts   0, 0/0              0, 0/0
logic cells, all levels                                93,865
=================================  ==================  ==================

The record check found every main figure within 2% of ``runs/signoff.csv``,
so the file was not written again. On the same build ``make signoff``'s
own checks passed: flat timing (func SS +25.2 ps, FF hold +10.1 ps; shift
SS +3,501.6 ps, FF hold +10.1 ps), the scan shift through the bank's chain
and all 16 chains of the top with both bad chains found, the four-state
run on the RTL and the synthesized netlist with the register without reset
found, equivalence of the routed bank and of the synthesized and routed
top, the floorplan check with its bad inputs, the clock reports and the
SLVT share (routed top 11.85%, routed bank 3.53%).

Runs of both revisions, commits 44b41d8 and d4065bc
---------------------------------------------------

A rebuild for the ECOs merged the GDS of both levels again from unchanged
layouts, and the merge wrote new dates into them, so the ECO runs' levels
check found no run of the bank that had judged the bank's GDS. The merge
now writes no dates (``flow/common/gds_merge.py``), and the bank,
stepping A's top and ECO 1 ran whole, one after another, on commit
44b41d8. ECO 2 ran on the layout of 8652b30, after its bench patch had
moved the watches that reached inside the design into the bind file
(3e77919), and was stopped to build ECO 2 again after 25 of its checks
had passed. The verdicts of the first three runs and ECO 2's failures::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL  equiv        5 of 6 items passed
            fail registers: 4 of 10263 registers' next states differ from the synthesised netlist: u_csr.u_registers.clear_mask[2], u_csr.u_registers.clear_mask[3], u_csr.u_registers.csr_rdata[2], u_csr.u_registers.csr_rdata[8]
    FAIL  gatesim      22 of 24 items passed

ECO 2's third run, on d4065bc, where the CSR registers that it redefines
get whole copied cones, passed::

    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The bank and stepping A gave the figures of 713ccee above. The ECO runs'
figures, and ECO 2's second run, which also failed equivalence, are in
``runs/eco_layout.rst``. ``--record`` wrote ECO 1's row of
``runs/signoff.csv``, but the row was lost from the working tree before
the commit; ECO 2's passing run wrote its row, and ECO 1 ran again with
``--record`` on the same layout.

Clock arrival at each level and flat
------------------------------------

``make bank-clocks`` (``scripts/bank_clock_report.tcl``) reads the routed
bank with its own SDC, and ``make flat-timing`` now also reports the
arrival at every register and memory clock pin of the flat design
(``build/flat_timing/MODE_CORNER_clocks.rpt``). On the build of 32afbc9,
late arrival in ps:

==========================  ==================  ==================
Clock pins                  SS                  FF
==========================  ==================  ==================
bank alone, 1,020 flops     148.3 to 156.8      84.9 to 97.0
bank alone, 3 memory pins   169.5 to 173.2      101.8 to 103.0
flat, 10,033 top flops      471.2 to 513.9      308.6 to 335.5
flat, 16,320 bank flops     456.0 to 495.5      293.9 to 327.6
flat, 60 memory pins        477.1 to 511.9      310.8 to 336.3
flat, 223 bus_clk flops     496.1 to 502.6      316.4 to 320.8
==========================  ==================  ==================

The banks' flops arrive 19 ps earlier on average than the top's at SS,
and each bank's memories about 19 ps after its own flops, since a clock
gate takes the place of the last buffer there.

Not judged
----------

- The kit's macros have no layout, so DRC and LVS take them as their LEF
  pins, and ASAP7 has no LVS deck: the check traces metal and vias to the
  cells' pins and extracts no device.
- At the top the DRC deck ran on 190 of the die's 950 windows.
- The macros' timing views are typical only, so paths through them are
  estimates, as are power and drop.
