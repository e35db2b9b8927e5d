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

The routed top of stepping A at release 1.2, drawn by `make picture`
(`scripts/layout_picture.tcl`): two rows of eight banks facing the middle
band, the line-buffer and rule-table macros in pairs in the band, and the
keep-out at the northeast corner. `make picture-spares` draws the same
layout with its 24 spare cell clusters ringed
([picture](doc/images/fde_spares.png)). Steppings B and B1 are the same
layout with the cells of two ECOs, and with a third made in metal only.

Three revisions are delivered. **Release 1.2 is commit c13f998.** It adds
spare cells to both levels and stepping B1, which makes ECO 3 (an
interrupt when the pixel input is held off, and revision 3) on stepping
B's masks with only M2 to M4 and V1 to V3 changed (`runs/eco3_metal.rst`).
Stepping A and B were laid out again with the spares, a clock tree whose
spread clock gates are fed from the trunk (`runs/spares.rst`), and ECO 1
and ECO 2 run again on that base. One `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of it gave SIGNOFF PASS with the release bars on `fde_bank`,
`fde`, `fde_eco1`, `fde_eco2` and `fde_eco3`, with nothing reported open,
and passed the project's own checks and the hand-off views of the three
revisions (`runs/release.rst`). Hold cells stay 1.4% over the
project's target (see what is open). The commits after c13f998 add the
four-bank derivative below and change no layout of release 1.2.

A four-bank derivative, the level `fde4`, follows release 1.2. It is
stepping B1's design with four banks in an outline of its own, 246.240 x
164.160 um, for a cheaper die on smaller boards: one row of four banks
along the north edge, the line buffer's and the first rule lanes' pairs in
the band below it, and the last rule lanes' pairs stacked beside the
bank row.

![Routed four-bank derivative](doc/images/fde4_routed.png)

Its first pass (`runs/fde4_first_pass.rst`) reached GDS, and one whole
`signoff run signoff/fde4.toml` on the layout of commit 0176d0d, from
the tree of commit 6cab788, gave SIGNOFF PASS with 29 checks; its own
checks passed. A whole `make signoff` on a clean checkout of commit
cf7b794 then gave SIGNOFF PASS on all six configurations, `fde4` with 30
checks and its record compared, and the sixteen-bank ones with their
release 1.2 figures. It is not yet released: its outline becomes a locked goal,
and its hand-off views and release run follow. The bank, stepping A,
ECO 1, ECO 2 and stepping B1 were built again from the scripts that they
now share with it, and their layouts equal release 1.2's byte for byte.

Release 1.1 is commit bc0278c and release 1.0 commit 7fd5838. Each builds
from its own commit: check it out in a folder beside the locked limits,
link `build` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`, as `runs/release.rst` describes. Release 1.0
and 1.1 have no spare cells and no stepping B1.

## Targets and results

Figures of release 1.2 come from its release run of commit c13f998, and
those of release 1.1 from the release run of commit bc0278c. Stepping B's
figures are those of its last ECO, ECO 2, and stepping B1's those of ECO 3.

| Target | Specification | Release 1.1, A / B | Release 1.2, A / B / B1 | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (28 checks), top PASS (30) / ECO 1 PASS (31), ECO 2 PASS (31) | bank PASS (28 checks), top PASS (30) / ECO 1 PASS (31), ECO 2 PASS (31) / ECO 3 PASS (31) | `signoff run --release`, both modes |
| Line rate in a swath | at least 680 klps | 683.6 / 683.6 klps | 683.6 / 683.6 / 683.6 klps | workload run, bench check |
| Bench runs | all pass on RTL and netlists | 16 of 16 on RTL, 24 of 24 gate-level at each level / the same in each ECO | the same, and 17 of 17 with the interrupt run in B1 | bench and gatesim checks |
| Coverage, lines and branches | at least 90% | top 98.5% and 97.6%, bank 99.4% and 98.4% / top 98.6% and 97.7% | top 98.5% and 97.6%, bank 99.4% and 98.4% / top 98.6% and 97.7% / top 98.8% and 98.0% | coverage check, design bench alone at a release |
| Mutants caught | 26 of 30, 14 of 20 control, at each level | bank 27 and 19, top 29 and 19 / top 29 and 19 | bank 27 and 19, top 29 and 19 / top 29 and 19 / top 29 and 19 | mutants check |
| ECO size | at most 300 cells added, resized or moved per ECO | / ECO 1 240, ECO 2 169, all added | / ECO 1 265, ECO 2 91, all added / ECO 3 none added, removed, resized or moved | goals check of each ECO |
| Frozen | macros, ports, power grid, clock tree | / kept by both ECOs | / kept by both ECOs / base layers, M5 to M9 and V4 to V8 kept, one new clock sink | frozen check |
| Cells, all levels | about 78,000 planned | 93,848 (top 33,752, bank 3,756) / 94,760 | 93,802 (top 33,706, bank 3,756) / 94,537 / 94,848 | levels and size checks |
| Placed cells | | top 42,423, bank 4,541 | top 44,183, bank 4,729, spares included / 44,414 / 44,414 | sign-off's placed cells |
| Spare cells | about 1.5% of each level's synthesized cells | none | top 504 in 24 clusters (55.3 um2), bank 84 in 4 (9.2 um2) / the same / 21 taken by ECO 3 | place stage, `make spares-check` |
| SLVT share | at most 25% | routed top 11.35%, bank 7.99% / top 11.88% | routed top 12.51%, bank 5.54% / 12.85% / 12.85% | `make vt-share` |
| Setup slack, SS | at least 0 | top +17.4 ps, bank +28.7 ps / +15.9 ps | top +28.1 ps, bank +26.4 ps / +18.3 ps / +18.3 ps | slack check, both modes |
| Hold slack, FF | at least 0 | top +6.7 ps, bank +10.8 ps / +6.7 ps | top +9.5 ps, bank +10.8 ps / +9.5 ps / +9.5 ps | slack check, both modes |
| Flat timing | positive in both modes at SS and FF | func +11.6 / +4.1 ps, shift +3,465.8 / +4.1 ps / func +10.0 / +4.1 ps, shift +3,465.7 / +4.1 ps | func +13.6 / +9.9 ps, shift +3,486.5 / +9.9 ps / func +5.9 / +9.9 ps, shift +3,486.5 / +9.9 ps / the same as B | `make flat-timing`, `make eco-checks` (setup SS / hold FF) |
| Mean `clk` arrival at the registers, SS | at most 400 ps (project's target) | 386.2 ps / 386.3 ps | 373.3 ps / 373.3 ps / 373.3 ps | clocks check |
| Port skew | within 5% of the period (35.7 ps) | top 30.9 ps (21.8 ps in `func`), bank 7.4 ps / 30.9 ps | top 28.4 ps (20.2 ps in `func`), bank 6.1 ps / 28.4 ps / 28.4 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.66%, VSS 0.64% at 128.5 mW / VDD 0.68%, VSS 0.64% at 128.5 mW | VDD 0.77%, VSS 0.63% at 127.8 mW / the same at 127.9 mW / the same at 127.9 mW | ir check |
| Static IR drop, bank | at most 1.0% | VDD 0.15%, VSS 0.21% at 3.20 mW | VDD 0.15%, VSS 0.13% at 3.19 mW | ir check |
| DRC | no error beyond a stock block's | 0 at both levels / 0 | 0 at both levels / 0 / 0 | drc check |
| LVS | clean | 0 opens, 0 shorts at both levels / the same | the same in each revision | lvs check |
| Equivalence | proved | RTL to netlists in sign-off, `make equivalence`, each ECO netlist to its patched RTL, every net that the ECO step reuses | the same, with the proofs on the equivalence tool, and B1's patched netlist proved at all 15,280 inputs | equiv and rtl checks, `make equivalence`, ECO step |
| Masks changed by B1 | metal and via layers only | | V1, M2, V2, M3, V3, M4 | `make eco-compare-eco3` |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um (93,071 um2), keep-out 62.262 um, 55.1% | the same | goals check, fixed at RTL freeze |
| Scan | full scan, 16 chains | 16 chains through the banks / the same with the ECOs' new flops | the same, spare flops in no chain / B1's flop in chain 15's `bus_clk` segment | `make scan-sim`, `make eco-checks` |
| Router DRC violations | 0 | 0 at both levels and in both ECOs | 0 at both levels and in both ECOs / 0 in sign-off's routing check of the spliced layout, beside 2 untraced markers of the scratch router | route stage, ECO step, routing check of B1 |

Power and drop rest on the kit's abstract memory views, which have typical
timing only, so the paths through the memories, the power and the drop are
estimates.

The project's own targets of release 1.1 stand for release 1.2 as well
(`runs/recovery.rst`, `runs/spares.rst`). Release 1.2's hold cells were
counted by `make bank-holds` and `make top-holds` on the working build
whose layouts equal those of the release run of c13f998 byte for byte;
the other figures are the release run's:

| Figure | Release 1.1 | Release 1.2 | Target | Met |
|---|---|---|---|---|
| Hold cells, 16 banks and the top | 10,455 (16 x 514 + 2,231) | 11,039 (16 x 554 + 2,175) | at most 10,882 | not met |
| Placed cells, 16 banks and the top | 115,079 (16 x 4,541 + 42,423) | 119,847 (16 x 4,729 + 44,183), of which 1,848 spares | reported | |
| Mean `clk` arrival at SS (sign-off) | 386.2 ps | 373.3 ps | at most 400 ps | met |
| Clock power at the workload, TT (sign-off) | top 10.32 mW, bank 0.431 mW | top 9.74 mW, bank 0.429 mW | lower than release 1.0's 9.91 mW | met |
| Power at the workload, TT (sign-off) | 128.51 mW | 127.83 mW | lower than release 1.0's 128.16 mW | met |
| Logic column of the bank (core utilization) | 84% | 85% | reported | |

The derivative's figures come from the sign-off run above and from its
own checks on the same layout, beside release 1.2's sixteen-bank top:

| Target | Specification | `fde` (release 1.2) | `fde4` (first pass) | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 29 checks (record written), then 30 in `make signoff` (record compared); no release bars | `signoff run` |
| Line rate in a swath | at least 680 klps | 683.6 klps | 683.6 klps | workload run, goals check |
| Cells | top 24,220, 39,184 in all at 4 banks | top 33,726, 93,802 in all | top 24,267 synthesized, 39,271 logic cells in all | size and levels checks |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um | 246.240 x 164.160 um (40,423 um2), keep-out 41.040 um, 54.9% | floorplan stage, `make fde4-floorplan-check` |
| Setup slack, SS / hold slack, FF | at least 0 | +28.1 / +9.5 ps | +30.8 / +10.7 ps | slack check, both modes |
| Flat timing, func, SS / FF | positive | +13.6 / +9.9 ps | +15.8 / +7.3 ps | `make fde4-flat-timing` |
| Mean `clk` arrival at the registers, SS | at most 400 ps | 373.3 ps | 301.1 ps | clocks check |
| Port skew | within 35.7 ps | 28.4 ps | 30.3 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.77%, VSS 0.63% | VDD 0.91%, VSS 0.73% at 83.13 mW | ir check |
| SLVT share | at most 25% | 12.51% | 6.11% routed | `make fde4-vt-share` |
| Coverage, lines and branches / mutants | 90% / 26 of 30, 14 of 20 | 98.5% and 97.6% / 29, 19 | 99.3% and 98.4% / 28, 18 | coverage and mutants checks |
| DRC, LVS, router violations | clean | 0, clean, 0 | 0 (85 of 425 windows), clean, 0 | drc, lvs and routing checks |
| Scan | 16 chains, chain k through bank k for k below 4 | 16 chains through the banks | 4 chains of 1,022 flops through the banks, 12 of 707 or 708 top flops | `make fde4-scan-sim` |

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels; the unit benches of the bank, the front end, the
back end and the control units; the testbench at 4 and 8 banks; the
proofs of the ECO patch and the metal-only wiring trim on their bad inputs
(`make eco-reuse-fault`, `make eco-wiring-fault`) and the benches of
stepping B's two revisions and of stepping B1 (`make eco-bench`); the
layout flow of both levels at full size through detailed routing; a check
of each routed level's slack and router violations; the bank's input
arrivals in the top against its minimum input delays, with the check's
bad input; the bank's clock report, and its stop on a register that no
clock reaches (`make bank-clocks-fault`); the abstract step's keep-out
stop on a bad layout; the sign-off command's early check and its
placement, macro, grid and routing checks on each level; the floorplan
check with its own bad inputs; equivalence of the last netlists; a scan
shift through every chain; the four-state run; and the spare check of both
levels with its bad inputs. The derivative `fde4` takes part in each: its
sign-off function checks, its bench at four banks with the interrupt and
bank-pair runs (`make fde4-bench`), its layout through detailed routing
beside the sixteen-bank top, and its stage, budget, early, layout,
floorplan, equivalence, scan, four-state and spare checks.
The independent parts run side by side, six at a time (`CI_JOBS`), and
each part's output is printed when it ends. `.ci/run` calls it from a
clean checkout; on a clean checkout of commit c13f998 it passed in 16
minutes while the release run shared the machine, and on ones of commits
29eef48, 17b505b and d7f5c20, with the derivative's parts, in 21, 18 and
21 minutes on 15 cores.

`make signoff` builds the bank, stepping A, both ECOs of stepping B and
stepping B1 to GDS, runs the whole sign-off command on the five
configurations (`signoff/fde_bank.toml`, `fde.toml`, `fde_eco1.toml`,
`fde_eco2.toml`, `fde_eco3.toml`), then the project's own checks of the
three revisions and their hand-off views. It also builds the derivative,
runs `signoff/fde4.toml` on it and its own checks (`signoff-fde4`). It runs outside CI. `make
signoff SIGNOFF_FLAGS=--release` runs the sign-off command with the
release bars, under which nothing may stay open. On a clean checkout of
c13f998 that took 130 minutes on 15 cores, while a clean CI run shared
the machine for 16 of them (`runs/release.rst`). Without the release bars
and with the derivative, it took 153 minutes on a clean checkout of
cf7b794 (`runs/fde4_first_pass.rst`). Its parts
`signoff-build`, `signoff-a`, `signoff-b`, `signoff-b1`, `signoff-fde4`
and `signoff-checks` also run on their own, one after another from one
checkout. `make proofs` runs the formal proofs of `tests/formal/`
(7 minutes).

## What you need

- `signoff`, the project's sign-off command, installed on the machine. Only
  its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that
  `tools/README.rst` names, with the step each one runs. Nothing outside
  `tools/` names them.
- Verilator, Yosys, OpenROAD, KLayout and ImageMagick, and Python 3 with
  networkx for `scripts/list_capacity.py`. The ECO patch's cones are
  proved by the equivalence tool through a hook of `tools/`, and stepping
  B1's spare mapping uses Yosys's `abc`.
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
| `eco/` | the RTL, document and testbench patches of the ECOs of steppings B and B1; `eco.mk` builds their layouts |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |

## What is closed and what is open

Closed at release 1.2 (c13f998):
- All three revisions: one `make signoff SIGNOFF_FLAGS=--release` on a
  clean checkout gave SIGNOFF PASS on the bank, stepping A, ECO 1, ECO 2
  and ECO 3 with nothing open, and its own checks passed: flat timing,
  scan shift through all 16 chains, the four-state run and the spare check
  of each revision, equivalence, the floorplan check, the bank budgets on
  every revision, clock reports, SLVT share and the views of A, B and B1
  (`runs/release.rst`). The bank's clock report of that run gave -inf for
  its registers, since it counted the spare flops; the fixed report gives
  1,020 registers at 150.4 to 158.7 ps at SS (`runs/clock_reports.rst`).
  Power at the workload (127.83 mW) and the top's clock power (9.74 mW)
  are now below release 1.0's, and hold at FF is +9.5 ps at sign-off and
  +9.9 ps in flat timing (+6.7 and +4.1 ps at release 1.1).
- Stepping B1 changes no cell and only the masks V1, M2, V2, M3, V3 and M4
  (`runs/eco3_metal.rst`): sign-off's frozen check holds its cells, places,
  pins, clock tree and the wiring of M5 to M9 to stepping B's, with the new
  flop as the one listed exception, and its goals of no cell added,
  removed, resized or moved pass. ECO 3 was mapped onto three planned
  spare clusters before the base was laid out (finding E1), and its patch
  proves every reused net and every input of the patched netlist.
- Spare cells at both levels (24 clusters at the top, 4 in each bank),
  found after routing at the master, place and ties with which they were
  inserted in every revision, and the check fails on a moved or removed
  spare (`make spares-check`, `make spares-check-fault`). ECO 1 and ECO 2
  ran again on the spare base within 300 cells (265 and 91) and left every
  spare as it was.
- The top's clock tree feeds spread clock gates and late taps from the
  trunk (finding J4), which brought the mean `clk` arrival at SS to
  373.3 ps and the top's clock power to 9.74 mW, below release
  1.0's 9.91 mW, and made the tree move 3.5 ps instead of 8.3 ps under a
  change of placement density (`runs/spares.rst`).
- Findings J1 to J3: the bank budget check runs on every revision in `make
  signoff` and fails on a raised minimum; the abstract step stops on a
  signal wire in the keep-out; the ECO proofs run on the equivalence tool,
  which failed on no cone.

Closed for the derivative `fde4` (first pass, commit 6cab788):
- Its outline derived from its first synthesis and fixed at 246.240 x
  164.160 um; its floorplan judged at placement and global route, with
  the band's pairs moved to keep the channels that the sixteen-bank top
  routed with (finding D1) and the east end's clock split over two taps.
- One whole sign-off run: SIGNOFF PASS, 29 checks, without the release
  bars, and SIGNOFF PASS with 30 checks in a whole `make signoff` on a
  clean checkout of cf7b794, which passed on all six configurations.
  Its own checks on the same layout passed: flat timing in both
  modes at SS and FF, scan shift through every chain, the four-state run,
  equivalence of its synthesized and routed netlists, the bank budgets,
  SLVT share, the spare check, the floorplan check and its bench at four
  banks, each with its bad inputs found.
- Finding D2: the project's own runs check that no bank is sent more than
  its two lookup slots a cycle, and the bench's `bank_pairs` case runs the
  reviewer's sequence at 4 banks and ECO 2's threshold.
- Findings K1 to K5 of the review of release 1.2 (`doc/design_review.rst`).

Closed at release 1.1 (bc0278c) and kept: the recovery of hold cells,
clock insertion and area of release 1.0 (`runs/recovery.rst`), the bank's
minimum input delays from the routed top, and the ECO patch's proofs of
every reused net and input with `make eco-reuse-fault`. Closed at release
1.0 (7fd5838) and kept: the tag ring at its limit, the FIFO and join index
assertions and each reset at its edges covered by the bench
(`runs/limits_and_resets.rst`); five of the six mutant survivors proved
harmless (`make proofs`, `runs/mutants.rst`); the ECOs specified and
benched at 16, 8 and 4 banks (`make eco-bench`); the hand-off views of each
revision with the keep-out left open in the LEF abstract on M1 to M5
(`runs/views.rst`).

Open:
- Hold cells: 11,039 (16 x 554 + 2,175) against at most 10,882, 1.4% over.
  The spares and the trunk-fed gates raised them, and lower hold margins
  at the top, which cut them to 10,776, left the flat die's port paths
  short of hold at FF (-6.2 ps at a margin of 7 ps, +0.4 ps at 8 ps), so
  the margin stayed at 10 ps (`runs/spares.rst`, Hold cells).
- The repeatability of the clock tree was shown under a change of
  placement density only. The bank port buffers of the original finding
  were not built again with the change, and the tree still depends on
  where placement puts the registers of each column.
- The bank's mutant survivor with `d_candidate_q` stuck at 1 is neither
  killed nor proved: it delays an outcome whose timing the specification
  leaves free.
- The join of the three `busy` proofs, and of the two halves of the
  crossbar tag proof, is argued in `runs/mutants.rst`, not proved.
- The macros of the kit have no layout, so DRC and LVS of the merged GDS
  cannot see inside them, and the top's DRC deck ran on 190 of its 950
  windows in each revision. In stepping B1 they include 8 of the 19
  windows that ECO 3's wiring touches, with 617 of its 1,272 changed wire
  segments and vias, but not the window of cluster `spare_02`
  (`runs/eco3_metal.rst`, DRC windows).
- The top's equivalence proof in `make equivalence` still lets an unknown
  value of the RTL take any value. The index assertions show that the reads
  past the ends are unreachable in every bench run; they are not proved
  unreachable.
- The scratch router of stepping B1 left two markers that were not traced,
  besides those between a net's held wires and its own new branch. The
  sign-off command's routing check of the spliced layout found no
  violation, with the same false markers at tile edges as stepping B's,
  and its DRC covered part of the rewired region only (above).
- The spare check recognizes spares by their `spare_NN_` names, and the
  ECO step refuses a patch line that names one; a spare renamed by another
  tool would pass unseen.
- The derivative `fde4` is not released: its outline is not yet a locked
  goal, its hand-off views (LEF, Liberty) were not built, and no release
  bar or record comparison has been applied to it. Its port skew, 30.3 ps
  against 35.7 ps, has the least margin of its run, and its DRC deck ran
  on 85 of 425 windows. The placer put the compactor's FIFO and the CSR
  block at the band's east end rather than where the plan puts them
  (`doc/floorplan.rst`, Four-bank derivative); no placement guide holds
  either. The list capacity checks of `scripts/list_capacity.py` run at
  16 banks only, so the derivative's 4,096 features a swath rest on the
  specification's argument.
