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

The routed top of stepping A at commit faa451c, drawn by `make picture`
(`scripts/layout_picture.tcl`): two rows of eight banks facing the middle
band, the line-buffer and rule-table macros in pairs in the band, and the
keep-out at the northeast corner. `make picture-spares` draws the same
layout with its 24 spare cell clusters ringed
([picture](doc/images/fde_spares.png)). Steppings B and B1 are the same
layout with the cells of two ECOs, and with a third made in metal only.

Three revisions are delivered: stepping A, stepping B (ECO 1 and ECO 2 on
A's routed top) and stepping B1 (ECO 3, an interrupt when the pixel input
is held off, on B's masks in metal and via layers only). **Their layouts
are those of commit faa451c.** Every level and revision of it, and the
four-bank derivative below, gave SIGNOFF PASS (`runs/status_read.rst`).
The commits since then change no layout. These layouts are not a release,
because no run with the release bars was made.

**Release 1.2 is commit c13f998.** It added spare cells to both levels and
stepping B1, and one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of it gave SIGNOFF PASS with the release bars on the five
sixteen-bank configurations (`runs/release.rst`). It carries a fault that
faa451c fixes: a STATUS read taken one `bus_clk` cycle behind a W1C clear,
before the clear's write response, returns the bits from before the
clear.

A four-bank derivative, the level `fde4`, is stepping B1's design with
four banks in an outline of its own, 246.240 x 164.160 um, for a cheaper
die on smaller boards: one row of four banks along the north edge, the
line buffer's and the first rule lanes' pairs in the band below it, and
the last rule lanes' pairs stacked beside the bank row
(`runs/fde4_first_pass.rst`).

![Routed four-bank derivative](doc/images/fde4_routed.png)

Release 1.1 is commit bc0278c and release 1.0 commit 7fd5838. Each builds
from its own commit: check it out in a folder beside the locked limits,
link `build` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`, as `runs/release.rst` describes. Release 1.0
and 1.1 have no spare cells and no stepping B1.

## Targets and results

Figures of commit faa451c come from one `make signoff` on a clean checkout
of it (`runs/status_read.rst`), and those of release 1.2 from the release
run of commit c13f998. Stepping B's figures are those of its last ECO, ECO
2, and stepping B1's those of ECO 3.

| Target | Specification | Release 1.2, A / B / B1 | faa451c, A / B / B1 | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (28 checks), top PASS (30) / ECO 1 PASS (31), ECO 2 PASS (31) / ECO 3 PASS (31), with the release bars | bank PASS (27 checks), top PASS (29) / ECO 1 PASS (30), ECO 2 PASS (30) / ECO 3 PASS (30), records written, no release bars | `signoff run`, both modes |
| Line rate in a swath | at least 680 klps | 683.6 / 683.6 / 683.6 klps | 683.6 / 683.6 / 683.6 klps | workload run, bench check |
| Bench runs | all pass on RTL and netlists | 16 of 16 on RTL, 24 of 24 gate-level at each level, and 17 of 17 with the interrupt run in B1 | the same, with the read behind a clear in the `csr` run | bench and gatesim checks |
| Coverage, lines and branches | at least 90% | top 98.5% and 97.6%, bank 99.4% and 98.4% / top 98.6% and 97.7% / top 98.8% and 98.0% | top 98.7% and 97.8%, bank 99.4% and 98.4% / top 98.6% and 97.7% / top 98.8% and 98.0% | coverage check |
| Mutants caught | 26 of 30, 14 of 20 control, at each level | bank 27 and 19, top 29 and 19 / 29 and 19 / 29 and 19 | the same | mutants check |
| ECO size | at most 300 cells added, resized or moved per ECO | / ECO 1 265, ECO 2 91, all added / ECO 3 none added, removed, resized or moved | / ECO 1 289, ECO 2 249, all added / ECO 3 none added, removed, resized or moved | goals check of each ECO |
| Frozen | macros, ports, power grid, clock tree | / kept by both ECOs / base layers, M5 to M9 and V4 to V8 kept, one new clock sink | the same | frozen check |
| Cells, all levels | about 78,000 planned | 93,802 (top 33,706, bank 3,756) / 94,537 / 94,848 | 93,894 (top 33,798, bank 3,756) / 94,611 / 94,616 | levels and size checks |
| Placed cells | | top 44,183, bank 4,729, spares included / 44,414 / 44,414 | top 43,736, bank 4,729, spares included / 44,111 / 44,111 | sign-off's placed cells |
| Spare cells | about 1.5% of each level's synthesized cells | top 504 in 24 clusters (55.3 um2), bank 84 in 4 (9.2 um2) / the same / 21 taken by ECO 3 | the same | place stage, `make spares-check` |
| SLVT share | at most 25% | routed top 12.51%, bank 5.54% (B and B1 not counted) | routed top 10.78%, bank 5.54% / 11.29% / 11.29%; synthesized 3.41%, 5.11% / 2.77% / 2.61% | `make vt-share` |
| Setup slack, SS | at least 0 | top +28.1 ps, bank +26.4 ps / +18.3 ps / +18.3 ps | top +33.3 ps, bank +26.4 ps / +21.4 ps / +21.4 ps | slack check, both modes |
| Hold slack, FF | at least 0 | top +9.5 ps, bank +10.8 ps / +9.5 ps / +9.5 ps | top +6.9 ps, bank +10.8 ps / +6.9 ps / +6.9 ps | slack check, both modes |
| Flat timing, bank memories at their 10% derate | positive in both modes at SS and FF | not run at 10% (at 5%: func +13.6 / +9.9 ps, shift +3,486.5 / +9.9 ps / func +5.9 / +9.9 ps, shift +3,486.5 / +9.9 ps / the same as B) | func +21.3 / +7.7 ps, shift +3,408.9 / +7.7 ps / func +13.5 / +7.7 ps, shift +3,408.8 / +7.7 ps / the same as B | `make flat-timing`, `make eco-checks` (setup SS / hold FF) |
| Mean `clk` arrival at the registers, SS | at most 400 ps (project's target) | 373.3 ps / 373.3 ps / 373.3 ps | 363.2 ps / 363.2 ps / 363.2 ps | clocks check |
| Port skew | within 5% of the period (35.7 ps) | top 28.4 ps (20.2 ps in `func`), bank 6.1 ps / 28.4 ps / 28.4 ps | top 31.7 ps (23.4 ps in `func`), bank 6.1 ps / 31.7 ps / 31.7 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.77%, VSS 0.63% at 127.8 mW / the same at 127.9 mW / the same at 127.9 mW | VDD 0.78%, VSS 0.81% at 127.9 mW / the same at 127.9 mW / the same at 127.9 mW | ir check |
| Static IR drop, bank | at most 1.0% | VDD 0.15%, VSS 0.13% at 3.19 mW | the same | ir check |
| DRC | no error beyond a stock block's | 0 at both levels / 0 / 0 | the same | drc check |
| LVS | clean | 0 opens, 0 shorts in each revision | the same | lvs check |
| Equivalence | proved | RTL to netlists in sign-off, `make equivalence`, each ECO netlist to its patched RTL, every net that the ECO step reuses, and B1's patched netlist proved at all 15,280 inputs | the same, B1's at all 15,281 inputs | equiv and rtl checks, `make equivalence`, ECO step |
| Masks changed by B1 | metal and via layers only | V1, M2, V2, M3, V3, M4 | the same | `make eco-compare-eco3` |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um (93,071 um2), keep-out 62.262 um, 55.1% | the same | goals check, fixed at RTL freeze |
| Scan | full scan, 16 chains | 16 chains through the banks, spare flops in no chain / B1's flop in chain 15's `bus_clk` segment | the same | `make scan-sim`, `make eco-checks` |
| Router DRC violations | 0 | 0 at both levels and in both ECOs / 0 in sign-off's routing check of B1, beside 2 untraced markers of the scratch router | 0 at both levels and in both ECOs / 0 in sign-off's routing check of B1, and no marker of the scratch router beyond those between a net's held wires and its own branch | route stage, ECO step, routing check of B1 |

The line rate is measured on the bench's workload swath, 16 lines of
16,384 pixels of a drawn board with its CAD list and 16 defects, and the
bench's rate run holds every line of three more cases to 680 klps: two
features in every beat inside the cells, one feature a beat on a line at
y = 16 with two lookups each, and solid copper. Lines dense in features
near horizontal cell borders run slower (specification, Flow control).

Power and drop rest on the kit's abstract memory views, which have typical
timing only, so the paths through the memories, the power and the drop are
estimates.

The project's own targets of release 1.1 stand for the later layouts as
well (`runs/recovery.rst`, `runs/spares.rst`). Hold cells were counted by
`make bank-holds` and `make top-holds` on working builds whose layouts
equal those of the sign-off runs byte for byte; the other figures are the
sign-off runs':

| Figure | Release 1.2 | faa451c | Target | Met |
|---|---|---|---|---|
| Hold cells, 16 banks and the top | 11,039 (16 x 554 + 2,175) | 10,843 (16 x 554 + 1,979) | at most 10,882 | met at faa451c, not at release 1.2 |
| Placed cells, 16 banks and the top | 119,847 (16 x 4,729 + 44,183), of which 1,848 spares | 119,400 (16 x 4,729 + 43,736), of which 1,848 spares | reported | |
| Mean `clk` arrival at SS (sign-off) | 373.3 ps | 363.2 ps | at most 400 ps | met |
| Clock power at the workload, TT (sign-off) | top 9.74 mW, bank 0.429 mW | top 9.82 mW, bank 0.429 mW | lower than release 1.0's 9.91 mW | met |
| Power at the workload, TT (sign-off) | 127.83 mW | 127.87 mW | lower than release 1.0's 128.16 mW | met |
| Logic column of the bank (core utilization) | 85% | 85% | reported | |

The derivative's figures come from the same `make signoff` run and from
its own checks on the same layout, beside the sixteen-bank top of that
run:

| Target | Specification | `fde` (faa451c) | `fde4` (faa451c) | From |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks, record written | PASS, 29 checks, record written; no release bars | `signoff run` |
| Line rate in a swath | at least 680 klps | 683.6 klps | 683.6 klps | workload run, goals check |
| Cells | top 24,220, 39,184 in all at 4 banks | top 33,818 synthesized, 93,894 logic cells in all | top 24,307 synthesized, 39,311 logic cells in all | size and levels checks |
| Die | 3:2 from 55%, keep-out W/6 | 373.464 x 249.210 um | 246.240 x 164.160 um (40,423 um2), keep-out 41.040 um | floorplan stage, `make fde4-floorplan-check` |
| Setup slack, SS / hold slack, FF | at least 0 | +33.3 / +6.9 ps | +18.3 / +9.6 ps | slack check, both modes |
| Flat timing, func, SS / FF | positive | +21.3 / +7.7 ps | +11.1 / +7.7 ps | `make flat-timing`, `make fde4-flat-timing` |
| Mean `clk` arrival at the registers, SS | at most 400 ps | 363.2 ps | 303.5 ps | clocks check |
| Port skew | within 35.7 ps | 31.7 ps | 18.8 ps | clocks check |
| Static IR drop, top | at most 2.0% | VDD 0.78%, VSS 0.81% | VDD 0.91%, VSS 0.80% at 83.07 mW | ir check |
| SLVT share, routed | at most 25% | 10.78% | 6.32% | `make vt-share`, `make fde4-vt-share` |
| Coverage, lines and branches / mutants | 90% / 26 of 30, 14 of 20 | 98.7% and 97.8% / 29, 19 | 99.3% and 98.4% / 28, 18 | coverage and mutants checks |
| DRC, LVS, router violations | clean | 0, clean, 0 | 0 (85 of 425 windows), clean, 0 | drc, lvs and routing checks |
| Bank budgets, least margin | at or above each minimum | +15.4 ps (`res_valid`); B and B1 +14.7 ps (`scan_in`) | +19.5 ps (`ld_we`) | `make bank-budgets-revisions`, `make fde4-budgets` |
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
clean checkout; on a clean checkout of commit 35bae21, with an empty
`HOME`, it passed in 17.5 minutes on 15 cores (16 to 21 minutes on the
commits since c13f998).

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
and with the derivative, a clean checkout of faa451c took 87.5 minutes up
to the derivative's floorplan test, and the rest 25.6 minutes more after
that test's fix (`runs/status_read.rst`). Its parts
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

Closed at faa451c:
- A STATUS read taken one `bus_clk` cycle behind a W1C clear returns the
  cleared bits in every revision and in `fde4`, and the `csr` run checks
  it at 16, 8 and 4 banks (`runs/status_read.rst`).
- The layouts of A, B, B1 and `fde4`: SIGNOFF PASS on all six
  configurations in one `make signoff` on a clean checkout of faa451c,
  and the project's own checks of that build: flat timing, scan shift
  through all 16 chains, the four-state run, equivalence, spares, budgets,
  clock reports, SLVT share, the floorplan check and the views of A, B and
  B1.
- Flat timing gives the bank's entry and claim stores the 10% derate of
  the bank's own constraints, and is positive in both modes at SS and FF
  on every revision and on `fde4`.
- `make vt-share` counts the synthesized and routed netlists of the bank,
  A, ECO 1, ECO 2 and ECO 3 and fails on a missing one; it runs in `make
  signoff`.
- Hold cells: 10,843 against at most 10,882 (11,039 at release 1.2).
- ECO 3's wiring trim routes a net again whole when its wires pass
  through a spare pin that the ECO takes, and the patch takes the reset
  from buffered copies, so B1 keeps B's timing (`runs/status_read.rst`).
- `fde4`'s port skew, the least margin of its first pass, is 18.8 ps
  against 35.7 ps.

Closed at release 1.2 (c13f998), for its layouts:
- All three revisions: one `make signoff SIGNOFF_FLAGS=--release` on a
  clean checkout gave SIGNOFF PASS on the bank, stepping A, ECO 1, ECO 2
  and ECO 3 with nothing open, and its own checks passed
  (`runs/release.rst`).
- Stepping B1 changes no cell and only the masks V1, M2, V2, M3, V3 and M4
  (`runs/eco3_metal.rst`), and spare cells stand at both levels (24
  clusters at the top, 4 in each bank), found after routing at the
  master, place and ties with which they were inserted
  (`make spares-check`, `make spares-check-fault`). The same holds at
  faa451c.
- The top's clock tree feeds spread clock gates and late taps from the
  trunk (finding J4, `runs/spares.rst`), and findings J1 to J3, D1, D2
  and K1 to K5 are closed (`doc/design_review.rst`).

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
- The layouts of faa451c are not a release: no run with the release bars
  was made.
- Release 1.2 and earlier carry the STATUS read fault; their layouts stay
  as they were released.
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
  windows in each revision. In the new stepping B1 they include 6 of the
  19 windows that ECO 3's wiring touches, with 976 of its 1,649 changed
  wire segments and vias (`scripts/drc_windows.py` on the sign-off run's
  DRC output), but not the east half of cluster `spare_00`, whose tie net
  was routed again whole.
- The top's equivalence proof in `make equivalence` still lets an unknown
  value of the RTL take any value. The index assertions show that the reads
  past the ends are unreachable in every bench run; they are not proved
  unreachable.
- The spare check recognizes spares by their `spare_NN_` names, and the
  ECO step refuses a patch line that names one; a spare renamed by another
  tool would pass unseen.
- The derivative `fde4` is not released: its outline is not yet a locked
  goal, its hand-off views (LEF, Liberty) were not built, and no release
  bar or record comparison has been applied to it. Its DRC deck ran on 85
  of 425 windows. In its first pass the placer put the compactor's FIFO
  and the CSR block at the band's east end rather than where the plan puts
  them (`doc/floorplan.rst`, Four-bank derivative); no placement guide
  holds either, and the new layout was not examined for it. The list
  capacity checks of `scripts/list_capacity.py` run at 16 banks only, so
  the derivative's 4,096 features a swath rest on the specification's
  argument.
- The rates near cell borders and the pad-grid capacities in the
  specification come from probe runs whose cases are not kept in the
  bench (`runs/rate_probes.rst`).
