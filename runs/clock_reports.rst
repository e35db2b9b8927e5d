Clock reports of release 1.2
============================

The figures below come from copies of the routed bank and top of the
release run of c13f998, whose layouts are those of the release. The
reports were run with the scripts of the fix, and no layout stage ran
again.

The bank's report
-----------------

On the release build ``make bank-clocks`` printed at every corner a
register line such as::

    clock: registers 1028 pins, -inf to 158.7 ps, mean -inf, spread inf; memories 3 pins, 120.5 to 172.6 ps, mean 146.4, spread 52.1

The report took every register clock pin, and the bank's eight spare
flops (two in each of its four clusters) have their clock pins tied low.
No clock reaches them, so their late arrival reads -INF, and the minimum,
mean and spread followed it. The release run's own checks did not stop on
it, because nothing in the report judged its figures.

The report now keeps the register clock pins whose clocks include ``clk``
and counts the others, and the arrival summary that it shares with flat
timing stops on any arrival that is not a finite number. The report sums
every group before it opens its file, so a stop leaves no report. On the
release bank::

    clock: registers 1020 pins, 150.4 to 158.7 ps, mean 154.6, spread 8.3, 8 more that clk does not reach; memories 3 pins, 120.5 to 172.6 ps, mean 146.4, spread 52.1
    clock: registers 1020 pins, 108.6 to 118.7 ps, mean 113.9, spread 10.2, 8 more that clk does not reach; memories 3 pins, 88.3 to 127.9 ps, mean 107.9, spread 39.6
    clock: registers 1020 pins, 85.5 to 98.1 ps, mean 91.9, spread 12.6, 8 more that clk does not reach; memories 3 pins, 71.2 to 103.8 ps, mean 87.3, spread 32.6

======  ====================  ======================  ================  ==================
Corner  Before (1,028 pins)   After (1,020 pins)      Late mean, after  Sign-off's mean
======  ====================  ======================  ================  ==================
SS      -inf to 158.7 ps      150.4 to 158.7 ps       154.6 ps          141.0 ps
TT      -inf to 118.7 ps      108.6 to 118.7 ps       113.9 ps          104.4 ps
FF      -inf to 98.1 ps       85.5 to 98.1 ps         91.9 ps           84.7 ps
======  ====================  ======================  ================  ==================

Sign-off's figure (``clock_arrival_clk`` of ``fde_bank``) counts the same
1,020 registers, and its timing lists the eight tied pins as reached by no
clock. It measures as it does at the top (below), which puts it under the
report's late mean.

``make bank-clocks-fault`` runs the report with every register clock pin,
as before the fix, and must see it stop on a spare flop. CI and ``make
signoff`` run it::

    Error: bank_clock_report.tcl, 38 clock: FAIL, spare_00_flop_0/CLK has no finite arrival_max_rise (-INF)
    clock: every register clock pin stopped the report on a pin with no arrival, as expected

With the arrival summary of c13f998 in place of the new one, the same
target failed::

    clock: FAIL, every register clock pin gave exit 0 and no stop on a pin with no arrival

Flat timing in ``func`` at SS, which shares the summary, printed the same
lines on the same build as in the release run.

The top's report
----------------

``make top-clocks`` takes, for each clock, the flops whose clock pins that
clock reaches, so the top's 48 spare flops were never counted. It gives a
higher figure than sign-off's for another reason (floorplan and clocking
document, Clock tree): its column table gives each flop's late arrival,
while sign-off takes the mean of the early and the late arrival. The
report now also prints that mean::

    clock: clk flops arrive at 395.7 ps on average, bus_clk flops at 413.0 ps
    clock: clk 10032 flops, mean of early and late arrival 368.8 ps
    clock: bus_clk 222 flops, mean of early and late arrival 386.8 ps

======  ===============  ======================  ===============
Corner  Late mean        Mean of early and late  Sign-off's mean
======  ===============  ======================  ===============
SS      395.7 ps         368.8 ps                373.3 ps
TT      309.0 ps         288.5 ps                293.6 ps
FF      263.2 ps         246.2 ps                251.5 ps
======  ===============  ======================  ===============

A timing run that read the top as the report does, but with sign-off's
extracted parasitics of ``fde`` at SS in place of the flow's, gave a late
mean of 400.45 ps and a mean of early and late of 373.30 ps at the same
10,032 flops, which is sign-off's figure. The remaining 4.5 ps between
the report and sign-off is therefore the extraction, which was not
compared further. The TT and FF corners were not run with sign-off's
parasitics.
