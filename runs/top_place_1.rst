.. ============================================================================
.. top_place_1.rst  First placement attempt of the top level
.. ============================================================================

=====================================
top-place-1: top level in its outline
=====================================

The top was synthesized with the partition as a black box and floorplanned as the plan's
section 7 gives it: a die of 4,980 x 1,107 um, the four top SRAMs stacked in the 880 um
wide top region, the four partitions 20 um apart and the clock channel along the south
edge. Scan flop replacement and the power grid completed, and `check_power_grid` passed on
both supplies. Global placement then stopped:

::

    [INFO GPL-0019] Utilization:                   157.502 %
    [ERROR GPL-0301] Utilization 157.502 % exceeds 100%.

The top's logic is far larger than planned. The following table compares the synthesized
cells with the plan's estimates.

===============  ======  ===========  ==========
Module           Cells   Area (um2)   Estimate
===============  ======  ===========  ==========
`pfom_ift`       11,488  205,128      5,500
`pfom_angft`     10,139  149,154      3,500
`pfom_peak`      3,866   56,629       1,500 with
                                      `pfom_rank`
`pfom_tx`        2,340   38,067       500
`pfom_polar`     2,314   29,024       3,000
`pfom_rank`      1,895   26,324
`pfom_spec`      1,548   33,716       1,200
`pfom_frame`     738     17,389       800
`pfom_rx`        727     16,565       1,500
===============  ======  ===========  ==========

In total the top has 35,074 cells and 663,185 um2 with scan flops counted, against about
500,000 um2 of free core in the top region. The flops alone (6,941 before the polar
rework) take about 440,000 um2 at the scan flop's 64 um2. So the top region cannot hold
the top at any usable utilization until the inverse transform, the angular transform
and the peak search are rebuilt with far fewer registers. This is the cause, and the
fix is in the RTL, not in the floorplan, since the outline and the partitions' 52%
starting utilization are targets of the specification.

As a study of the later stages, the same netlist was placed in a die widened to 5,800 um
(run `top-wide-1`, not a candidate). It reached detailed placement with WNS between -2.5
and -6.4 ns. The worst paths were in the inverse transform's adder chains
(`u_ift.term` to `u_ift.shadow_cos_odd`), the peak search's divider and the angular
transform's accumulators, each with 45 to 62 cells in series.

The first unit to be reworked was the polar resampler (run `polar-area-1`), from 874 to
196 flops and from 92,958 to 28,189 um2, at about 1,110 cycles a frame, with every
testbench run passing.

The angular transform was reworked next, from 1,359 to 489 flops and from 152,678 to
62,394 um2, again with every testbench run passing. The top was then synthesized and
floorplanned again (run `top-place-2`). The following table compares the two floorplans.

====================================  ============  ============
Figure                                top-place-1   top-place-2
====================================  ============  ============
top cells at synthesis                35,074        29,244
flops                                 6,941         5,390
cell area, scan flops counted (um2)   663,185       562,780
utilization of the top region         1.33          1.126
====================================  ============  ============

The top region still cannot hold the top. `pfom_ift` (11,441 cells, 204,853 um2) and
`pfom_peak` (3,866 cells, 56,629 um2) are now the largest units, followed by `pfom_tx`
and `pfom_rank`.

The inverse transform and the peak search were reworked last, from 2,997 to 1,607 flops
together, and the top was synthesized and floorplanned once more (run `top-place-3`):
27,473 cells, 4,000 flops and 478,212 um2 with scan flops counted, which is 95.7% of the
top region's free core. Global placement, which counts the placeable area after its own
blockages and padding, still stops:

::

    [INFO GPL-0019] Utilization:                   116.496 %
    [ERROR GPL-0301] Utilization 116.496 % exceeds 100%.

Even below 100% the region would be too full to close, since the clock tree, timing
repair and hold buffers add 15 to 20% of area, and the reworked inverse transform's sum
trees need timing repair. The transmit buffer, the ranking and the peak search
(38,067, 26,324 and 70,785 um2) are the next candidates.
