Buffers of the placed top
=========================

The first placed top held about 25,000 buffers against 47,000 synthesized
cells. The placer's timing-driven mode repaired timing while the cells were
still far from their final places and kept those buffers: 1,848 um2 of
them, almost all of the repair buffers in the placed design.

The flow now lets only the repair after placement add buffers, and repairs
setup once more after legalization. Without that last repair one placement
seed fell from +13.7 to -46.2 ps. On the same netlist and grid, at SS:

==========  =======  ===========  ======  ===  =======  ===========
Flow        Buffers  Buffer area  WNS     TNS  Hold     Design area
==========  =======  ===========  ======  ===  =======  ===========
before      19,948   1,876 um2    +26.4   0    -6.5     61,797 um2
after       14,193   1,335 um2    +28.5   0    -0.3     61,336 um2
==========  =======  ===========  ======  ===  =======  ===========

Over the placement seeds tried, WNS stayed between +16.9 and +36.1 ps.

The buffers that remain follow the RTL's broadcasts
(``scripts/buffer_report.tcl``): the list load word to all 16 banks (2,524
buffers on 128 nets spanning about 450 um), the crossbar's root-to-tap
broadcast (3,574), the collector's tag ring (3,210), the bank records into
the collector (448) and the ``scan_en`` tree (521). 6,499 of the 14,193
buffers sit on nets that span 200 um or more. The wire model is the kit's
average; the spine nets will route on M6 and M7, so some of these buffers
may go at global routing.
