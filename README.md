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

The routed top of stepping A at release 1.1, drawn by `make picture`
(`scripts/layout_picture.tcl`): two rows of eight banks facing the middle
band, the line-buffer and rule-table macros in pairs in the band, and the
keep-out at the northeast corner. Stepping B is the same layout with the
cells of two ECOs.

Two revisions are delivered, and both are signed off. **Release 1.1 is
commit bc0278c**; the commits after it change records and documents, and
share repeated steps of the layout scripts, after which the bank, stepping
A and both ECOs came out byte for byte the same. It recovers the area and power that hold repair and the
clock tree took in release 1.0: the bank's inputs take minimum delays from
the routed top, the memories are clocked before the registers that write
them, the chains follow the clock leaves, and the top's clock gates stand
among their registers under a shorter trunk of stronger buffers
(`runs/recovery.rst`, and the floorplan and clocking document). The RTL,
the testbench and stepping B's patches are those of release 1.0. One
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it built the
bank, stepping A and the two ECOs of stepping B to GDS, gave SIGNOFF PASS
with the release bars on `fde_bank`, `fde`, `fde_eco1` and `fde_eco2`,
with nothing reported open, and passed the project's own checks and the
hand-off views of both revisions (`runs/release.rst`). Stepping B applies
its two ECOs to the routed top by a scripted ECO step, which proves every
net that it reuses and every input of the patched netlist, and each ECO
netlist is proved equivalent to its patched RTL in sign-off
(`runs/eco_layout.rst`).

Release 1.0 is commit 7fd5838 (tag `release-1.0`). Its layouts build from
its own commit: check it out in a folder beside the locked limits, link
`build` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`, as `runs/release.rst` describes.

## Targets and results

Figures of release 1.1 come from its release run of commit bc0278c, and
those of release 1.0 from the release run of commit 7fd5838. Stepping B's
figures are those of its last ECO, ECO 2.

| Target | Specification | Release 1.0, A / B | Release 1.1, A / B | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (28 checks), top PASS (30) / ECO 1 PASS (31), ECO 2 PASS (31) | bank PASS (28 checks), top PASS (30) / ECO 1 PASS (31), ECO 2 PASS (31) | `signoff run --release`, both modes |
| Line rate in a swath | at least 680 klps | 683.6 / 683.6 klps | 683.6 / 683.6 klps | workload run, bench check |
| Bench runs | all pass on RTL and netlists | 16 of 16 on RTL, 24 of 24 gate-level at each level / the same in each ECO | the same | bench and gatesim checks |
| Coverage, lines and branches | at least 90% | top 98.5% and 97.6%, bank 99.4% and 98.4% / top 98.6% and 97.7% | top 98.5% and 97.6%, bank 99.4% and 98.4% / top 98.6% and 97.7% | coverage check, design bench alone at a release |
| Mutants caught | 26 of 30, 14 of 20 control, at each level | bank 27 and 19, top 29 and 19 / top 29 and 19 | bank 27 and 19, top 29 and 19 / top 29 and 19 | mutants check |
| ECO size | at most 300 cells added, resized or moved per ECO | / ECO 1 290, ECO 2 250, all added | / ECO 1 240, ECO 2 169, all added | goals check of each ECO |
| Frozen | macros, ports, power grid, clock tree | / kept by both ECOs | / kept by both ECOs | frozen check |
| Cells, all levels | about 78,000 planned | 93,865 logic cells (top 33,769, bank 3,756) / 94,603 | 93,848 (top 33,752, bank 3,756) / 94,760 | levels and size checks |
| Placed cells | | top 45,458, bank 5,039 | top 42,423, bank 4,541 | sign-off's placed cells |
| SLVT share | at most 25% | routed top 11.9%, bank 3.5% / top 12.2% | routed top 11.35%, bank 7.99% / top 11.88% | `make vt-share` |
| Setup slack, SS | at least 0 | top +25.0 ps, bank +27.1 ps / +25.9 ps | top +17.4 ps, bank +28.7 ps / +15.9 ps | slack check, both modes |
| Hold slack, FF | at least 0 | top +10.0 ps, bank +11.1 ps / +10.2 ps | top +6.7 ps, bank +10.8 ps / +6.7 ps | slack check, both modes |
| Flat timing | positive in both modes at SS and FF | func +25.2 / +10.1 ps, shift +3,501.6 / +10.1 ps / func +14.9 / +10.4 ps, shift +3,501.5 / +10.4 ps | func +11.6 / +4.1 ps, shift +3,465.8 / +4.1 ps / func +10.0 / +4.1 ps, shift +3,465.7 / +4.1 ps | `make flat-timing`, `make eco-checks` (setup SS / hold FF) |
| Mean `clk` arrival at the registers, SS | | 467.9 ps | 386.2 ps / 386.3 ps | clocks check |
| Port skew | within 5% of the period (35.7 ps) | top 16.2 ps, bank 6.1 ps / 16.3 ps | top 30.9 ps (21.8 ps in `func`), bank 7.4 ps / 30.9 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.65%, VSS 0.63% at 128.2 mW / the same | VDD 0.66%, VSS 0.64% at 128.5 mW / VDD 0.68%, VSS 0.64% at 128.5 mW | ir check |
| Static IR drop, bank | at most 1.0% | VDD 0.14%, VSS 0.21% at 3.19 mW | VDD 0.15%, VSS 0.21% at 3.20 mW | ir check |
| DRC | no error beyond a stock block's | 0 at both levels / 0 | 0 at both levels / 0 | drc check |
| LVS | clean | 0 opens, 0 shorts at both levels / the same | 0 opens, 0 shorts at both levels / the same | lvs check |
| Equivalence | proved | RTL to netlists in sign-off, routed bank, synthesized and routed top in `make equivalence` / each ECO netlist to its patched RTL | the same, and every net that the ECO step reuses and every input of its patch | equiv and rtl checks, `make equivalence`, ECO step |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um (93,071 um2), keep-out 62.262 um, 55.1% | the same | goals check, fixed at RTL freeze |
| Scan | full scan, 16 chains | 16 chains through the banks / the same with the ECOs' new flops | the same | `make scan-sim`, `make eco-checks` |
| Router DRC violations | 0 | 0 at both levels and in both ECOs | 0 at both levels and in both ECOs | route stage, ECO step |

Power and drop rest on the kit's abstract memory views, which have typical
timing only, so the paths through the memories, the power and the drop are
estimates.

The recovery of release 1.1 had targets of its own, which are the
project's and not locked limits (`runs/recovery.rst`):

| Figure | Release 1.0 | Release 1.1 | Target | Met |
|---|---|---|---|---|
| Hold cells, 16 banks and the top | 21,764 (20,797 counted by `make bank-holds` and `make top-holds`) | 10,455 (16 x 514 + 2,231) | at most 10,882 | met |
| Placed cells, 16 banks and the top | 126,082 (16 x 5,039 + 45,458) | 115,079 (16 x 4,541 + 42,423) | reported, by group in `runs/recovery.rst` | |
| Mean `clk` arrival at SS (sign-off) | 467.9 ps | 386.2 ps | at most 400 ps | met |
| Clock power at the workload, TT (sign-off) | top 9.91 mW, bank 0.429 mW | top 10.32 mW, bank 0.431 mW | lower | not met |
| Power at the workload, TT (sign-off) | 128.16 mW | 128.51 mW | lower | not met |
| Logic column of the bank (core utilization) | 86% | 84% | reported | |

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels; the unit benches of the bank, the front end, the back end and the
control units; the testbench at 4 and 8 banks; the proofs of the ECO patch
on their bad inputs (`make eco-reuse-fault`) and the benches of stepping B's
two revisions and of stepping B1 (`make eco-bench`, about 9 minutes); the layout flow of both
levels at full size through detailed routing; a check of each routed
level's slack and router violations; the sign-off command's early check and
its placement, macro, grid and routing checks on each level; the floorplan
check with its own bad inputs; equivalence of the last netlists; a scan
shift through every chain; and the four-state run. The independent parts
run side by side, six at a time (`CI_JOBS`), and each part's output is
printed when it ends. `.ci/run` calls it from a clean checkout; on a clean checkout of commit
bc0278c it passed in 16 minutes while the release run shared the machine,
against 42 to 47 minutes at release 1.0.

`make signoff` builds the bank, stepping A and both ECOs to GDS, runs the
whole sign-off command on the four configurations (`signoff/fde_bank.toml`,
`fde.toml`, `fde_eco1.toml`, `fde_eco2.toml`), then the project's own
checks of both revisions and their hand-off views. It runs outside CI.
`make signoff SIGNOFF_FLAGS=--release` runs the sign-off command with the
release bars, under which nothing may stay open. On a clean checkout of
bc0278c that took 73 minutes while a clean CI run shared the machine for 16 of them (`runs/release.rst`); the time is that run's,
and depends on what else the machine runs. Its parts `signoff-build`, `signoff-a`, `signoff-b`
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

Closed at release 1.1 (bc0278c):
- Both revisions: one `make signoff SIGNOFF_FLAGS=--release` on a clean
  checkout gave SIGNOFF PASS on the bank, stepping A, ECO 1 and ECO 2 with
  nothing open, and its own checks passed: flat timing of both revisions,
  scan shift through all 16 chains, the four-state run, equivalence, the
  floorplan check, clock reports, SLVT share and the views of both
  revisions (`runs/release.rst`).
- The recovery: hold cells from 21,764 to 10,455 (at most 10,882 asked),
  sign-off's mean `clk` arrival at SS from 467.9 to 386.2 ps (at most
  400 ps asked), placed cells from 126,082 to 115,079, and the bank's core
  from 86% to 84% full, with no margin given away (`runs/recovery.rst`).
  The bank's minimum input delays come from the routed top and are checked
  against it by `make bank-budgets`; the change of the clock and budget
  plan was reviewed before its first layout run (findings C1 to C8 of the
  design review).
- The ECO patch script proves each net that it reuses, and every register,
  memory, block and port input of the patched netlist, equal to the new
  netlist's, and copies the cone where a proof fails (`make
  eco-reuse-fault` shows it refusing a net that differs in one state in
  2^24). ECO 2 no longer needs a hand-written list of whole cones
  (`runs/eco_layout.rst`).
- CI runs its independent parts side by side, and a clean checkout of
  bc0278c passed in 16 minutes, against 42 to 47 at release 1.0.

Closed at release 1.0 (7fd5838) and kept: the tag ring at its limit, the
FIFO and join index assertions and each reset at its edges covered by the
bench (`runs/limits_and_resets.rst`); five of the six mutant survivors
proved harmless (`make proofs`, `runs/mutants.rst`); both ECOs specified
and benched at 16, 8 and 4 banks (`make eco-bench`); the hand-off views of
both revisions with the keep-out left open in the LEF abstract on M1 to
M5 (`runs/views.rst`).

Open:
- Power at the workload is not lower: 128.51 mW against 128.16 mW, and the
  top's clock network draws 10.32 mW against 9.91 mW. The hold cells that
  went drew almost nothing, and the top's column trees came out with 62
  more buffers. A build that differed only in the bank's seven port
  buffers read the clock network at 8.86 mW, so the figure moves with the
  trees that each build gets (`runs/recovery.rst`, Power).
- The top's clock arrival moves by about 27 ps between builds that differ
  only in detail, since the top is synthesized against the bank's views
  and placed again; the release's 386.2 ps leaves 13.8 ps to the target.
- Hold at FF is thinner than in release 1.0: sign-off +6.7 ps at the top
  (+10.0 ps before) and flat timing +4.1 ps (+10.1 ps before), both on input
  port paths, whose budgets count from the register nearest the mean
  arrival at each corner. The port registers lie up to 21.8 ps from their
  mean in `func` (16.2 ps before), within the 35.7 ps allowed.
- 1,172 of the top's hold cells stand on paths between clock columns,
  whose trees share only the trunk, and 354 on the `load_*` inputs.
- The bank's mutant survivor with `d_candidate_q` stuck at 1 is neither
  killed nor proved: it delays an outcome whose timing the specification
  leaves free.
- The join of the three `busy` proofs, and of the two halves of the
  crossbar tag proof, is argued in `runs/mutants.rst`, not proved.
- The macros of the kit have no layout, so DRC and LVS of the merged GDS
  cannot see inside them, and the top's DRC deck ran on 190 of its 950 windows.
- The top's equivalence proof in `make equivalence` still lets an unknown
  value of the RTL take any value. The index assertions show that the reads
  past the ends are unreachable in every bench run; they are not proved
  unreachable.
- The abstract step's stop on a signal shape in the keep-out on a layer
  that it opens was not seen on a bad layout since it learnt to let
  signal wires cross on the strap layers (`runs/views.rst`).
