Top chains, clock tree and routing
==================================

The top takes the routed bank's abstract and its SS, TT and FF views.

Scan
----

Chain k runs from ``scan_in[k]`` through the top flops of bank k's column
and bank k's own chain of 1,020 flops to ``scan_out[k]``. Both ends lie
beside the scan pins at the south edge. The 222 ``bus_clk`` flops form one
segment of chain 15, with a lockup latch where it meets each ``clk``
segment. From ``build/flow/fde/reports/scan_chains.rpt`` of the CI build of
71f9eda::

    chain  elements    flops   first um    last um  segments
    0           642      641        4.6        5.1  640 clk flops, 1 g_bank[0].u_bank chain, 1 clk flops
    15          644      641       20.4       28.2  1 clk flops, 1 lockup latch on clk, 222 bus_clk flops,
                                                    1 lockup latch on bus_clk, 417 clk flops, 1 g_bank[15].u_bank chain, ...

Clock tree
----------

One trunk runs along the spine with branches to each bank column, and the
banks' flops are balanced with their 129.8 ps of insertion delay from the
bank's view. On a layout of the working tree made before 71f9eda
(``reports/clock_SS.rpt``) the top's 10,032 ``clk`` flops arrived at 483.1
to 517.1 ps (mean 500.9), the banks' clock pins at 463 to 485 ps plus their
insertion, the 222 ``bus_clk`` flops at 521 to 524 ps, and the memories'
clock pins at 509 to 526 ps.

Routing
-------

In the CI build of 71f9eda the extracted wires after the first detailed
route gave -25.6 ps of setup at SS, and the route stage repaired it and
routed the changes::

    route: setup -25.6 ps, hold 9.4 ps on extracted wires
    stage route: setup/hold slack SS 11.2/33.8, FF 178.3/13.3, SS_shift 3929.3/33.8,
                 FF_shift 4421.7/13.3 ps, total 0.0 ps

The router left no violation, and global routing had 13 tracks of overflow
against the derated capacity and no edge short of real tracks.

Sign-off runs on the working tree
---------------------------------

Before 71f9eda, ``signoff run signoff/fde.toml --only timing`` passed every
timing group on a routed top of the working tree, and ``--only layout``
passed all but the static drop, which read 2.70% on VSS against the 2.0%
limit, at the lane 7 rule table. A later layout of the working tree, with a
denser feed of the mesh, passed the drop. One hold cell on a long wire
ended 2.9% over its slew limit on extracted wires, and the route stage
has not yet been changed to repair slew there. Neither fix is in 71f9eda.

Flat timing across both levels, with each bank instance read from its
routed netlist and parasitics (``scripts/flat_timing.tcl``), on the layout
of the working tree of about 13:56:

======  ======  =========  ========
Mode    Corner  Setup ps   Hold ps
======  ======  =========  ========
func    SS      19.1       26.5
func    FF      167.0      10.1
shift   SS      3,661.0    26.5
shift   FF      4,266.0    10.1
======  ======  =========  ========

The worst setup path lies inside bank 7, from its entry store to a stage R
register.
