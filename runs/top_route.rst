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

Runs that set the top's floorplan and flow
------------------------------------------

These runs were made on the working tree while the flow was written; the
last one holds the sources of commit 58b0c01. Overflow is in gcell edges
or tracks over the derated capacity as global routing reported it.

====  ===============================================  ==============================================
Run   Change                                           Result
====  ===============================================  ==============================================
1     first floorplan with the clock trunk             overflow 18,850 tracks (M6 8,924, M4 4,443,
                                                       M2 3,510), worst 148% at (217.7, 86.6)
2     east memory pairs to the core edge, placement    overflow 6,726
      driven by routability
3     4 um clear of the bank pins                      1,339; repair after global route ran 20
                                                       minutes towards -9.1 ns, stopped
4     placement density 0.50; the stage now fails on   743 edges
      overflow
5     three memory pairs each side of the compactor,   41 edges
      since the 8 um gaps between pairs were the
      bottleneck
6     no rows in the south channels, 8 um clear of     4 to 8 edges, one track each
      the bank pins
7     trial detailed route                             0 DRC; 18,241 buffers against crosstalk that no
                                                       limit asks for, turned off for the top
8     M7 straps in place of via bars from M6 to M8     9 edges
9     first GDS                                        route +12.5 / +12.0 ps, 0 DRC; 74 ports with no
                                                       buffer; 12,224 hold cells
10    port buffers, chains reordered by clock leaf     5,492 hold cells
      after the tree
11    RTL of 05d9acb                                   sign-off setup -0.16 ps at load_tdata[74] to
                                                       u_list_loader.data_q[74]
12    10 ps setup margin in the route repair           timing passes; drop VSS 2.70%, then VDD 2.17%
13    M7 and M8 straps at half the M9 pitch            drop VDD 1.20%, VSS 1.10%; one slew miss
                                                       (0.322 ns against 0.32)
14    slew repair on the routed wires (58b0c01)        see below
====  ===============================================  ==============================================

On the sources of 58b0c01, ``signoff run signoff/fde.toml --only timing``
passed all eight timing groups, and ``--only layout`` passed all its
checks (antenna has nothing to judge on ASAP7)::

    setup_slack_ns 0.0198   hold_slack_ns 0.0130   timed endpoints 61,384
    clock_latency_ns 0.497  clock_skew 63.2 ps  port_skew 16.2 ps (limit 30)  clock slew 24 ps (limit 60)
    ir_drop VDD 1.20%  VSS 1.10% (limit 2.0%)  power 77.6 mW  placed cells 47,098  router violations 0

On a clean build of 71f9eda, before the slew repair, the same timing run
failed only the electrical check, on the cell that run 13 found::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold49447/Y 0.322 ns (at most 0.32)
    setup_slack_ns=0.022246 hold_slack_ns=0.012976 timed_endpoints=61384

The mesh is fed from bumps on a 50 um grid for each supply on M9, the VSS
grid 25 um north of the VDD grid, with three feed points 8 um apart along
the strap under each 16 um pad. The clock latency of about 500 ps at SS
comes from the trunk, the banks' insertion and the padding of the taps; it
drives the 5,492 hold cells and the tight load-port paths. DRC, LVS and the
logic checks were not run on the top.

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
