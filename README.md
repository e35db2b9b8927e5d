# Sualocin-FDE

Sualocin-FDE is the feature-extraction defect detector of a bare-board AOI
image processor. It takes one camera head's binarized image at eight pixels
a clock, classifies the 5x5 window of every pixel with programmable rule
tables, matches each detected feature against the board's CAD list in 16
hardened match banks, and sends unmatched features and unclaimed CAD
entries as 64-bit defect records. It is built in ASAP7 for 1.40 GHz at the
SS corner: a top level `fde` with 12 SRAM macros and 16 instances of the
match bank `fde_bank`, each with two more macros, 44 in all.

![Routed top level](doc/images/fde_routed.png)

The routed top of commit 32afbc9, drawn by `make picture`
(`scripts/layout_picture.tcl`): two rows of eight banks facing the middle
band, the line-buffer and rule-table macros in pairs in the band, and the
keep-out at the northeast corner.

**Signed off at commit 32afbc9.** A whole `signoff run` in both modes gave
SIGNOFF PASS on `fde_bank` and then on `fde`, and the project's own scan
shift, four-state, flat timing, floorplan and equivalence checks passed on
the same build, the scan shift with the chain trace of 5ba742e (see
`runs/signoff_runs.rst`). The RTL is frozen at
32afbc9. The ECOs of stepping B have RTL patches only.

## Targets and results

Figures from the whole sign-off runs of commit 32afbc9 (sources of the
RTL, constraints and flow as committed there), unless a row says
otherwise.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (27 checks), top PASS | `signoff run` whole, both modes |
| Line rate in a swath | at least 680 klps | 683.6 klps | workload run, bench check |
| Bench runs | all pass on RTL and netlists | 12 of 12 on RTL; 24 of 24 gate-level at each level | bench and gatesim checks |
| Coverage | 90% of lines and branches | top 98.5% / 97.6%, bank 99.4% / 98.4% | coverage check |
| Mutants caught, bank | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | mutants check |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | mutants check |
| Cells, all levels | about 78,000 planned | 93,865 logic cells (top 33,769, bank 3,756), buffers and ties aside | levels and size checks |
| Cells, top's own | at most 80,000 (limit) | 33,789 | size check |
| Cells, bank | at most 5,000 (limit) | 3,758 | size check |
| SLVT share | at most 25% | all levels 6.5% routed (top 11.9%, bank 3.5%) | `make vt-share` and the same count over 16 banks |
| Setup slack, SS | at least 0 | top +25.0 ps, bank +27.1 ps | slack check, both modes |
| Hold slack, FF | at least 0 | top +10.0 ps, bank +11.1 ps | slack check, both modes |
| Flat timing | positive in both modes at SS and FF | func SS +25.2 / FF hold +10.1 ps, shift SS +3,501.6 / FF hold +10.1 ps | `make flat-timing` |
| Port skew | within 5% or 30 ps | top 16.2 ps, bank 6.1 ps | clocks check |
| Clock-pin slew at TT | at most 60 ps | top 24.8 ps, bank 27.1 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.65%, VSS 0.63% at 128.2 mW | ir check |
| Static IR drop, bank | at most 1.0% | VDD 0.14%, VSS 0.21% at 3.19 mW | ir check |
| DRC | no error beyond a stock block's | 0 at both levels | drc check |
| LVS | clean | 0 opens, 0 shorts at both levels | lvs check |
| Equivalence | proved | RTL to netlists in sign-off; routed bank, synthesized and routed top in `make equivalence` | equiv and rtl checks |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um (93,071 um2), keep-out 62.262 um; 55.1% | floorplan stage, fixed at RTL freeze |
| Scan | full scan, 16 chains | 16 chains of 1,660 or 1,661 flops through the banks | `make scan-sim` |
| Router DRC violations | 0 | bank 0, top 0 | route stage |

Power and drop rest on the kit's abstract memory views, which have typical
timing only, so the paths through the memories, the power and the drop are
estimates.

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels; the unit benches of the bank, the front end, the back end and the
control units; the testbench at 4 and 8 banks; the benches of stepping B's
two revisions (`make eco-bench`, about 6 minutes); the layout flow of both
levels at full size through detailed routing; a check of each routed
level's slack and router violations; the sign-off command's early check and
its placement, macro, grid and routing checks on each level; the floorplan
check with its own bad inputs; equivalence of the last netlists; a scan
shift through every chain; and the four-state run. `.ci/run` calls it from
a clean checkout; on a clean checkout of commit fe79e65 it passed in 35
minutes. `make signoff` builds both levels to GDS and runs the
whole sign-off command on each, then the project's own checks and flat
timing; it runs outside CI.

## What you need

- `signoff`, the project's sign-off command, installed on the machine. Only
  its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that
  `tools/README.rst` names, with the step each one runs. Nothing outside
  `tools/` names them.
- Verilator, Yosys, OpenROAD, KLayout and ImageMagick, and Python 3 with
  networkx for `scripts/list_capacity.py`.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, package first |
| `models/` | simulation models of the macros and the clock-gate cell |
| `tb/` | the top-level testbench and reference model |
| `tests/` | unit benches, runners and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `eco/` | the RTL and testbench patches of stepping B's ECOs |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |

## What is closed and what is open

Closed at 32afbc9: both levels reach GDS and pass a whole sign-off run in
both modes; the project's scan shift through all 16 chains, four-state
run, flat timing, floorplan check and equivalence pass on the same build;
the RTL is frozen and the outline is fixed.

Open:
- The ECOs of stepping B (round robin from the last lane served, stop
  threshold 3 counting the take that arrives, the sticky backpressure bit
  and revision 2 in ID) exist only as RTL and testbench patches in `eco/`.
  `make eco-bench` passes on both revisions, and the line with two features
  in every beat runs at the full 683.6 klps at 16, 8 and 4 banks
  (`runs/eco_rtl.rst`). The layout step, the ECOs' sign-off and stepping
  B's GDS are not written.
- The macros of the kit have no layout, so DRC and LVS of the merged GDS
  cannot see inside them, and the top's DRC deck ran on 190 of its 950
  windows.
- The top's equivalence proof lets an unknown value of the RTL take any
  value, because the compactor's FIFO and the collector's conflict window
  are read past their ends.
- Mutant survivors, thought unreachable by reasoning and not by proof: in
  the bank, the input-and-queue term of `busy`, a claim value bit of the
  stage D view, and the write gate of the claim store clocked on the other
  edge (the stage D bypass hides a write half a cycle early); at the top,
  a crossbar tag bit of an empty slot and a handshake flag that every
  answer rewrites (`runs/mutants.rst`).
- The tag ring runs one tag from its limit at two features a clock.
- The logic column of the bank is 86% full after hold repair, which leaves
  little routing margin.
