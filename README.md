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

The routed top of stepping A, drawn by `make picture`
(`scripts/layout_picture.tcl`; the layout has not changed since 32afbc9):
two rows of eight banks facing the middle band, the line-buffer and
rule-table macros in pairs in the band, and the keep-out at the northeast
corner. Stepping B is the same layout with the cells of two ECOs.

Two revisions are delivered, and both are signed off. **Release 1.0 is
commit 7fd5838**; the commits after it change documents, add a picture
of the ECO cells (`make picture-eco`) and tidy the abstract and its check,
whose files came out byte for byte the same, and prove the ECO patch,
which gives ECO 2 a smaller layout that is not yet signed off (see the
open list). One `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of it built the bank, stepping A and the two ECOs of stepping B
to GDS, gave SIGNOFF PASS with the release bars on `fde_bank`, `fde`,
`fde_eco1` and `fde_eco2`, with nothing reported open, and passed the
project's own checks and the hand-off views of both revisions
(`runs/release.rst`). Stepping B applies its two ECOs to the routed top by
a scripted ECO step, ECO 1 on stepping A and ECO 2 on ECO 1, and each ECO
netlist is proved equivalent to its patched RTL in sign-off
(`runs/eco_layout.rst`). The RTL is frozen at 32afbc9; the only change
since is index assertions in two units, which leave the netlists
unchanged.

## Targets and results

Figures from the release run of commit 7fd5838, unless a row says
otherwise. Stepping B's figures are those of its last ECO, ECO 2. The
layouts are byte for byte those of the earlier whole runs on 44b41d8
(stepping A) and d4065bc (ECO 2).

| Target | Specification | Stepping A | Stepping B | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (28 checks), top PASS (30) | ECO 1 PASS (31 checks), ECO 2 PASS (31 checks) | `signoff run --release`, both modes |
| Line rate in a swath | at least 680 klps | 683.6 klps | 683.6 klps | workload run, bench check |
| Bench runs | all pass on RTL and netlists | 16 of 16 on RTL; 24 of 24 gate-level at each level | 16 of 16 on RTL; 24 of 24 gate-level in each ECO | bench and gatesim checks |
| Coverage | 90% of lines and branches | top 98.5% / 97.6%, bank 99.4% / 98.4% | top 98.6% / 97.7% | coverage check, design bench alone at a release |
| Mutants caught, bank | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | the bank of stepping A | mutants check |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | 29 of 30, 19 of 20 control | mutants check |
| ECO size | at most 300 cells added, resized or moved per ECO | | ECO 1: 290 added, 0 resized, 0 moved; ECO 2: 250 added, 0 resized, 0 moved | goals check of each ECO |
| Frozen | macros, ports, power grid, clock tree | | kept by both ECOs (ports, pins, pin order, outline, clock tree, placement, M8 and M9) | frozen check |
| Cells, all levels | about 78,000 planned | 93,865 logic cells (top 33,769, bank 3,756) | 94,603 logic cells (top 34,507) | levels and size checks |
| SLVT share | at most 25% | routed top 11.9%, bank 3.5% | routed top 12.2% (ECO checks on d4065bc, same layout) | `make vt-share` |
| Setup slack, SS | at least 0 | top +25.0 ps, bank +27.1 ps | +25.9 ps | slack check, both modes |
| Hold slack, FF | at least 0 | top +10.0 ps, bank +11.1 ps | +10.2 ps | slack check, both modes |
| Flat timing | positive in both modes at SS and FF | func SS +25.2 / FF hold +10.1 ps, shift SS +3,501.6 / FF hold +10.1 ps | func SS +14.9 / FF hold +10.4 ps, shift SS +3,501.5 / FF hold +10.4 ps | `make flat-timing`, `make eco-checks` |
| Port skew | within 5% or 30 ps | top 16.2 ps, bank 6.1 ps | 16.3 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.65%, VSS 0.63% at 128.2 mW | VDD 0.65%, VSS 0.63% at 128.2 mW | ir check |
| Static IR drop, bank | at most 1.0% | VDD 0.14%, VSS 0.21% at 3.19 mW | the bank of stepping A | ir check |
| DRC | no error beyond a stock block's | 0 at both levels | 0 | drc check |
| LVS | clean | 0 opens, 0 shorts at both levels | 0 opens, 0 shorts | lvs check |
| Equivalence | proved | RTL to netlists in sign-off; routed bank, synthesized and routed top in `make equivalence` | each ECO netlist to its patched RTL in sign-off | equiv and rtl checks |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um (93,071 um2), keep-out 62.262 um; 55.1% | the same | goals check, fixed at RTL freeze |
| Scan | full scan, 16 chains | 16 chains through the banks | the same, with the ECOs' new flops on existing chains | `make scan-sim`, `make eco-checks` |
| Router DRC violations | 0 | bank 0, top 0 | 0 | route stage, ECO step |

Power and drop rest on the kit's abstract memory views, which have typical
timing only, so the paths through the memories, the power and the drop are
estimates.

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels; the unit benches of the bank, the front end, the back end and the
control units; the testbench at 4 and 8 banks; the proofs of the ECO patch
on their bad inputs (`make eco-reuse-fault`) and the benches of stepping B's
two revisions (`make eco-bench`, about 6 minutes); the layout flow of both
levels at full size through detailed routing; a check of each routed
level's slack and router violations; the sign-off command's early check and
its placement, macro, grid and routing checks on each level; the floorplan
check with its own bad inputs; equivalence of the last netlists; a scan
shift through every chain; and the four-state run. `.ci/run` calls it from
a clean checkout; on a clean checkout of commit 7fd5838 it passed in 47
minutes while sign-off runs shared the machine.

`make signoff` builds the bank, stepping A and both ECOs to GDS, runs the
whole sign-off command on the four configurations (`signoff/fde_bank.toml`,
`fde.toml`, `fde_eco1.toml`, `fde_eco2.toml`), then the project's own
checks of both revisions and their hand-off views. It runs outside CI.
`make signoff SIGNOFF_FLAGS=--release` runs the sign-off command with the
release bars, under which nothing may stay open. On a clean checkout of
7fd5838 that took 68.5 minutes: 7 for the build, 5.5, 13.5, 13.7 and 14.1
for the four sign-off runs and 14.7 for the own checks and views
(`runs/release.rst`). Its parts `signoff-build`, `signoff-a`, `signoff-b`
and `signoff-checks` also run on their own, one after another from one
checkout.
`make proofs` runs the formal proofs of `tests/formal/` (7 minutes).

## What you need

- `signoff`, the project's sign-off command, installed on the machine. Only
  its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that
  `tools/README.rst` names, with the step each one runs. Nothing outside
  `tools/` names them.
- Verilator, Yosys, OpenROAD, KLayout and ImageMagick, and Python 3 with
  networkx for `scripts/list_capacity.py`. The ECO patch is proved with
  Yosys's `yosys-abc`.
- SymbiYosys with Yices for `make proofs` (`tests/formal/`).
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
| `eco/` | the RTL and testbench patches of stepping B's ECOs; `eco.mk` builds their layouts |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |

## What is closed and what is open

Closed at release 1.0 (7fd5838):
- Both revisions: one `make signoff SIGNOFF_FLAGS=--release` on a clean
  checkout gave SIGNOFF PASS on the bank, stepping A, ECO 1 and ECO 2 with
  nothing open, and its own checks passed: flat timing of both revisions,
  scan shift through all 16 chains, the four-state run, equivalence,
  the floorplan check, clock reports and SLVT share (`runs/release.rst`).
- The tag ring at its limit, the FIFO and join index assertions, and each
  reset at its edges are covered by the bench (`runs/limits_and_resets.rst`).
- Five of the six mutant survivors are proved harmless by k-induction
  miters of their units (`make proofs`, `runs/mutants.rst`).
- Stepping B: both ECOs specified, benched at 16, 8 and 4 banks
  (`make eco-bench`), laid out by the ECO step within 300 changed cells
  each, and both signed off.
- Hand-off views of both revisions (`make views REVISION=A` and
  `make views REVISION=B VIEWS_TOP_DIR=build/flow/eco2`), with the port
  timing of each Liberty checked against the routed top, and the keep-out
  left open in the LEF abstract on M1 to M5 (`runs/views.rst`).

Closed since release 1.0:
- The ECO patch script proves each net that it reuses, and every register,
  memory, block and port input of the patched netlist, equal to the new
  netlist's, and copies the cone where a proof fails (`make
  eco-reuse-fault` shows it refusing a net that differs in one state in
  2^24). ECO 2 no longer needs the hand-written list of whole cones for its
  CSR registers: it changes 178 cells instead of 250, and sign-off's
  equivalence, RTL, frozen, gate-level, slack and structure checks passed
  on it (`runs/eco_layout.rst`).

Open:
- Stepping B as the current commit builds it, with the smaller ECO 2, has
  had no whole sign-off run; the figures of stepping B in the table above
  are those of release 1.0, whose ECO 2 has the whole cones.
- The bank's mutant survivor with `d_candidate_q` stuck at 1 is neither
  killed nor proved: it delays an outcome whose timing the specification
  leaves free.
- The join of the three `busy` proofs, and of the two halves of the
  crossbar tag proof, is argued in `runs/mutants.rst`, not proved.
- The macros of the kit have no layout, so DRC and LVS of the merged GDS
  cannot see inside them, and the top's DRC deck ran on 190 of its 950
  windows.
- The top's equivalence proof in `make equivalence` still lets an unknown
  value of the RTL take any value. The index assertions show that the reads
  past the ends are unreachable in every bench run; they are not proved
  unreachable.
- ECO 1 uses 290 of its 300 cells; its new paths missed
  setup by 227.5 ps before repair, and repair added 108 buffers to close
  them.
- In stepping B the port budgets count from another reference register
  at FF: the register nearest the mean clock arrival changed with the
  ECOs' new registers, and the new one's early arrival is 8.3 ps
  earlier. The pixel inputs' hold slack under B's budgets at FF is 8 ps
  smaller than under A's, on the same paths (`runs/release.rst`).
- The logic column of the bank is 86% full after hold repair, which leaves
  little routing margin.
