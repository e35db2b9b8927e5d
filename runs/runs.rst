Runs
====

Slack is in ps: setup at SS, hold at FF, the worst of both modes. Overflow
counts global-routing tracks over the derated capacity (no edge was short
of real tracks in any run below). Area is the design area that the stage
reports, with the macros and, at the top, the banks' outlines. Each row
names the commit of the sources, or says that the run was made on the
working tree while the RTL was still changing.

=======================  =====  ===============  ========  =====  =====  ========  ===  ===========
Run                      Level  Stage reached    WNS       TNS    Hold   Overflow  DRC  Area um2
=======================  =====  ===============  ========  =====  =====  ========  ===  ===========
first synthesis          bank   synthesis        estimate  n/a    n/a    n/a       n/a  2,102
                                                 +6
first synthesis          top    synthesis        n/a       n/a    n/a    n/a       n/a  49,729
first placement          bank   placement        +23.2     0      -6.9   n/a       n/a  2,180
first placement          top    placement        +16.7     0      -6.7   n/a       n/a  61,797
bank routing, first      bank   detailed route   +9.7      0      +10.9  42        48   2,296
bank routing, final      bank   GDS              +19.9     0      +12.6  0         0    2,269
top buffers, before      top    placement        +26.4     0      -6.5   n/a       n/a  61,797
top buffers, after       top    placement        +28.5     0      -0.3   n/a       n/a  61,336
CI at 71f9eda            bank   placement        +41.5     0      -6.7   n/a       n/a  2,187
CI at 71f9eda            bank   detailed route   +9.4      0      +9.4   3         0    2,263
CI at 71f9eda            top    placement        +45.6     0      -8.1   n/a       n/a  60,197
CI at 71f9eda            top    detailed route   +11.2     0      +13.3  13        0    60,964
sign-off, 8ed0f36        bank   sign-off         +12.5     0      +9.7   n/a       0    n/a
sign-off, 8ed0f36        top    sign-off, fail   +19.8     0      +13.0  n/a       0    n/a
gated memory clocks      bank   detailed route   -12.7     -111   +11.0  n/a       0    n/a
(ICGx1)
gated memory clocks      bank   GDS              +16.9     0      +11.1  1         0    2,274
(ICGx4)
mesh at 6.25 um          top    GDS              +17.9     0      +12.2  n/a       0    n/a
b8645ac with mesh        top    GDS              +23.7     0      +10.1  8         0    60,973
sign-off, 32afbc9        bank   sign-off         +27.1     0      +11.1  1         0    2,274
sign-off, 32afbc9        top    sign-off         +25.0     0      +10.0  8         0    60,973
sign-off, 713ccee        bank   sign-off         +27.1     0      +11.1  1         0    2,274
sign-off, 713ccee        top    sign-off         +25.0     0      +10.0  8         0    60,973
ECO 1, 8652b30           top    GDS              +16.1     0      +10.4  n/a       0    60,993
ECO 2, 8652b30           top    GDS              +16.4     0      +10.4  n/a       0    61,007
release 1.0, 7fd5838     bank   sign-off         +27.1     0      +11.1  1         0    2,274
release 1.0, 7fd5838     top    sign-off         +25.0     0      +10.0  8         0    60,973
release 1.0, 7fd5838     ECO 1  sign-off         +25.0     0      +10.2  n/a       0    60,993
release 1.0, 7fd5838     ECO 2  sign-off         +25.9     0      +10.2  n/a       0    61,007
recovery run 1           top    sign-off timing  +13.8     0      +11.8  n/a       n/a  n/a
recovery run 2           top    sign-off timing  +6.3      0      +12.1  n/a       n/a  n/a
recovery run 3           top    sign-off timing  +16.4     0      +6.3   n/a       n/a  n/a
recovery run 4           top    sign-off timing  -2.7      -2.7   +12.1  n/a       n/a  n/a
recovery run 6           top    sign-off timing  +27.5     0      +11.7  n/a       n/a  n/a
recovery run 7           top    sign-off timing  +31.8     0      +5.4   n/a       n/a  n/a
recovery run 8           top    sign-off timing  +20.1     0      +12.3  n/a       n/a  n/a
recovery run 9, 00e6644  bank   sign-off timing  +28.7     0      +10.8  n/a       n/a  2,238
recovery run 9, 00e6644  top    sign-off timing  +17.4     0      +6.7   n/a       n/a  60,739
release 1.1, bc0278c     bank   sign-off         +28.7     0      +10.8  4         0    2,238
release 1.1, bc0278c     top    sign-off         +17.4     0      +6.7   25        0    60,739
release 1.1, bc0278c     ECO 1  sign-off         +17.4     0      +6.7   n/a       0    n/a
release 1.1, bc0278c     ECO 2  sign-off         +15.9     0      +6.7   n/a       0    n/a
spare base, margin 10    top    sign-off         +31.3     0      +12.1  n/a       0    n/a
spare base, margin 7     top    sign-off         +30.3     0      +3.0   n/a       0    n/a
release 1.2, c13f998     bank   sign-off         +26.4     0      +10.8  3         0    2,252
release 1.2, c13f998     top    sign-off         +28.1     0      +9.5   6         0    60,748
release 1.2, c13f998     ECO 1  sign-off         +18.2     0      +9.5   n/a       0    n/a
release 1.2, c13f998     ECO 2  sign-off         +18.3     0      +9.5   n/a       0    n/a
release 1.2, c13f998     ECO 3  sign-off         +18.3     0      +9.5   n/a       0    n/a
fde4 first placement,    fde4   placement        +39.0     0      -12.6  n/a       n/a  24,778
6e18734
fde4 first route,        fde4   GDS              +10.9     0      +13.6  5         0    n/a
6e18734
fde4 sign-off layout     fde4   sign-off, part   +0.4      0      +13.5  n/a       0    n/a
checks, 6e18734
fde4 pairs 18.5 um       fde4   GDS              +33.7     0      +11.3  1         0    25,175
apart, a50a239
fde4 east column,        fde4   GDS              +22.4     0      +9.9   1         0    25,122
0176d0d
sign-off, 6cab788        fde4   sign-off         +30.8     0      +10.7  1         0    25,122
make signoff, cf7b794    fde4   sign-off         +30.8     0      +10.7  1         0    25,122
ECO 3 trim, ffd7b4a      ECO 3  trim, fail       n/a       n/a    n/a    n/a       n/a  n/a
ECO 3 reset from QN,     ECO 3  GDS              -21.1     -58.4  +9.1   n/a       0    n/a
cf450c0
fde4 global route,       fde4   global route,    n/a       n/a    n/a    0         n/a  n/a
57a2ed5                         fail
make signoff, faa451c    bank   sign-off         +26.4     0      +10.8  3         0    2,252
make signoff, faa451c    top    sign-off         +33.3     0      +6.9   45        0    60,718
make signoff, faa451c    ECO 1  sign-off         +24.5     0      +6.9   n/a       0    n/a
make signoff, faa451c    ECO 2  sign-off         +21.4     0      +6.9   n/a       0    n/a
make signoff, faa451c    ECO 3  sign-off         +21.4     0      +6.9   n/a       0    n/a
make signoff, faa451c    fde4   sign-off         +18.3     0      +9.6   2         0    25,161
=======================  =====  ===============  ========  =====  =====  ========  ===  ===========

Sign-off rows give the sign-off command's worst setup at SS and hold at FF
over both modes, and the overflow and area of the flow's run behind them.
The bank of 32afbc9 has the layout of b8645ac, and the top of 32afbc9 that
of 65970b1: the last RTL change touched only assertions, and synthesis gave
the same netlists. The runs with gated memory clocks and the mesh were made
on the working tree on the way to b8645ac and 65970b1. The ECO rows give
the ECO step's route stage on the routed database of the revision before;
incremental routing reports no overflow. The release rows come from one
``make signoff`` with the release bars on a clean checkout, whose layouts
are byte for byte those of the earlier sign-off and ECO rows.

The spare base rows are whole sign-off runs of the top of ``spares.rst``
made in the working folder before the bank's ``scan_in`` minimum changed,
with the top's hold margin at 10 and 7 ps; the second failed flat timing
at FF and was not kept. The release 1.2 rows come from the release run of
c13f998, whose layouts are byte for byte those of the record runs made
before it; ECO 3 is stepping B1's metal-only step.

The ``fde4`` rows are the four-bank derivative's own builds
(``fde4_first_pass.rst``), each from the commit that it names. Its
sign-off layout check row is a run of the placement, grid, macro, routing,
parasitics and timing checks alone; the IR check of that run stopped,
since the derivative's bench could not yet instantiate ``fde4``. The last two
rows are its first whole sign-off run and its run in ``make signoff`` on a
clean checkout, which also passed on the bank and the three sixteen-bank
revisions with their release 1.2 figures.

The faa451c rows come from one ``make signoff`` on a clean checkout of
that commit, after the fix of the STATUS read behind a clear
(``status_read.rst``). The three failed rows before them are the builds
that led to its last three fixes: ECO 3's trim stopped on a tie net whose
wires passed through a lost spare pin, ECO 3 then missed setup with the
reset taken from the register's own QN net, and the derivative's global
route stopped on the congestion report that the router does not write
when no edge is congested. The bank's layout is release 1.2's.

The recovery rows are the builds of ``recovery.rst`` (runs toward the clock
target), made in the working folder and judged by ``signoff run --only
timing``. The release 1.1 rows come from the release run of bc0278c;
the overflow there is the global router's last count before repair for
the bank, and the top's gcell edges into its reserve after repair.

The first synthesis, first placement, bank routing and top buffer runs were
made on the working tree before the commits that hold their flows (see the
records below). Hold at placement is with ideal clocks and before hold
repair. The rows of 71f9eda come from a clean checkout built by the CI
targets; synthesis there gave 3,790 cells for the bank (1,020 registers)
and 33,880 for the top's own logic (10,254 registers), 94,520 in all.

Records
-------

- ``bank_count.rst``: the bank count and the planned size
- ``alternate_word.rst``: the alternate word of a cell
- ``bank_outline.rst``: the bank's outline and core
- ``bank_route.rst``: the bank's clock tree and routing
- ``top_place_buffers.rst``: the buffers of the placed top
- ``bench_fixes.rst``: the testbench runs against the RTL
- ``mutants.rst``: mutants and the open synthesis front end
- ``four_state_and_checks.rst``: four-state run, scan shift and equivalence
- ``top_route.rst``: the top's chains, clock tree, routing and sign-off runs
- ``signoff_runs.rst``: the whole sign-off runs of both levels, and the
  drop, structure, crossing and gate-level fixes that they called for
- ``eco_rtl.rst``: the RTL and testbench patches of the two ECOs, their
  bench results, and the record counts of each stepping
- ``limits_and_resets.rst``: the tag ring at its limit, the index checks
  of the compactor and the record collector, and the reset coverage
- ``eco_layout.rst``: the ECO step on the routed top, the size and timing
  of each ECO, and the sign-off runs of both
- ``views.rst``: the hand-off views and the check of their port timing
- ``release.rst``: the release run of all four configurations and both
  revisions' own checks and views
- ``recovery.rst``: the area and power that hold repair and the clock
  tree take at release 1.0 and at release 1.1, and the runs of the
  recovery
- ``spares.rst``: the spare cells of both levels, ECO 3 mapped onto the
  planned clusters, ECO 1 and ECO 2 on the spare base, the clock tree
  builds of finding J4, and the hold cells of the spare base
- ``eco3_bench.rst``: the bench of stepping B1, its wrong designs and its
  sign-off bench, mutants and coverage
- ``eco3_metal.rst``: ECO 3 in metal and via layers, its spares, nets and
  changed masks
- ``clock_reports.rst``: the bank's clock report without the spare flops,
  and the top's clock report against sign-off's mean arrival
- ``fde4_first_pass.rst``: the four-bank derivative's synthesis, outline,
  floorplan and clock tree at placement, and its first whole sign-off run
  beside release 1.2's sixteen-bank top
- ``status_read.rst``: the fix of the STATUS read behind a clear, the
  layouts of A, B, B1 and ``fde4`` made again for it, flat timing with
  the bank's memory derate, SLVT in every revision, and their sign-off
- ``rate_probes.rst``: the rates of lines dense in features near a
  horizontal cell border, one bank's sustained lookup rate, and the list
  capacity of regular pad grids, behind the figures of the specification
