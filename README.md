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

The routed top of commit 71f9eda, drawn by `make picture` (`scripts/layout_picture.tcl`): two rows of eight banks facing the
middle band, the line-buffer and rule-table macros in pairs in the band, and
the keep-out at the northeast corner.

**Not signed off.** No whole `signoff run` has been made on either level
yet. The figures below come from the CI targets and from the runs that
`runs/` records; the flow of 58b0c01 differs from 71f9eda only by a slew
repair in the top's route stage.

## Targets and results

Figures from a clean checkout of commit 71f9eda built by the CI targets,
unless a row says otherwise.

| Target | Specification | Measured | From |
|---|---|---|---|
| Line rate in a swath | at least 680 klps | 683.6 klps | workload run, `signoff --only bench` |
| Bench runs | all pass | 12 of 12, 23.6 s in Verilator | `tests/run_bench.sh` |
| Mutants caught, bank | 26 of 30, 14 of 20 control | 28 of 30, control passes | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, control passes | `signoff --only mutants` |
| Cells, all levels | about 78,000 planned | 94,520 (top 33,880, bank 3,790) | synthesis at SS |
| Cells, top's own | at most 80,000 (limit) | 33,880 | synthesis at SS |
| Cells, bank | at most 5,000 (limit) | 3,790 | synthesis at SS |
| SLVT share | at most 25% | top 10.6%, bank 4.9% (routed) | `scripts/vt_share.py` |
| Setup slack, bank | at least 0 at SS | +9.4 ps routed | route stage |
| Hold slack, bank | at least 0 at FF | +9.4 ps routed | route stage |
| Setup slack, top | at least 0 at SS | +11.2 ps routed | route stage |
| Hold slack, top | at least 0 at FF | +13.3 ps routed | route stage |
| Router DRC violations | 0 | bank 0, top 0 | route stage |
| Layout checks | pass | placement, macros, grid and routing pass at both levels | `signoff --only` |
| Constraints and taps | pass | both levels pass | `signoff --early` |
| Die | 3:2 from 55% | 373.5 x 249.2 um, keep-out 62.3 um | floorplan stage |
| Scan | full scan, 16 chains | 16 chains of 1,660 or 1,661 flops through the banks | `make scan-sim` |
| Equivalence | proved | routed bank, synthesized and routed top | `make equivalence` |
| Sign-off timing, top | every group passes | passes: setup +19.8 ps, hold +13.0 ps, port skew 16.2 ps | `signoff --only timing`, sources of 58b0c01 |
| Sign-off timing, bank | every group passes | passed on a routed bank before 71f9eda: setup +24.4 ps, hold +13.2 ps | `signoff --only timing` |
| Static IR drop, top | at most 2.0% | VDD 1.20%, VSS 1.10% at 77.6 mW | `signoff --only layout`, sources of 58b0c01 |
| Static IR drop, bank | at most 1.0% | not measured | |
| Flat timing | positive in both modes at SS and FF | func SS +19.1 / FF hold +10.1 ps, shift positive | `make flat-timing`, working tree before 71f9eda |

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks at both
levels; the unit benches of the bank, the front end, the back end and the
control units; the testbench at 4 and 8 banks; the layout flow of both
levels at full size through detailed routing; a check of each routed
level's slack and router violations; the sign-off command's early check and
its placement, macro, grid and routing checks on each level; the floorplan
check with its own bad inputs; equivalence of the last netlists; a scan
shift through every chain; and the four-state run. `.ci/run` calls it from
a clean checkout; on a clean checkout of commit 8e51152 it passed in 36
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
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |

## What is closed and what is open

Closed at 71f9eda: the whole RTL at full size passes its testbench and the
mutant bars at both levels, both levels route with no DRC violation and
positive slack at SS and FF in both modes, and the specification, interface
and design review are written.

Open:
- No whole `signoff run` on either level, so gate-level simulation,
  coverage, the logic checks, DRC and LVS are not judged, and the bank's
  IR drop is not measured. The timing groups pass at both levels and the
  top's layout groups pass, in the runs named above.
- The macros of the kit have no layout, so DRC and LVS of the merged GDS
  cannot see inside them.
- RTL freeze is not declared, and the outline is still the provisional one
  from the synthesized area.
- The top's equivalence proof lets an unknown value of the RTL take any
  value, because the compactor's FIFO and the collector's conflict window
  are read past their ends.
- The tag ring runs one tag from its limit at two features a clock.
- The logic column of the bank is about 75% full after hold repair, which
  leaves little routing margin.
- The ECOs of stepping B are not started.
