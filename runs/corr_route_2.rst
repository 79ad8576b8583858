.. ============================================================================
.. corr_route_2.rst  Narrower partition, flow at sign-off's RC corners
.. ============================================================================

==================================================================
corr-route-6 to corr-route-11: narrower partition, sign-off's RC
==================================================================

Three changes to the partition's flow were made together with the widening of the top
region (`top_place_3.rst`), and each was judged on a routed run.

1 Narrower partition
====================

The partition was made 935 um wide in place of 1,000 um, at the same starting
utilization of 52%, which made it 1,077.30 um high and its logic band 377 um in place of
305 um. The routed run `corr-route-6` (flow at nominal RC) gave better timing at every
stage than `corr-route-3` on the same RTL:

================================  ==============  ==============
Stage, setup WNS at slow (ns)     corr-route-3    corr-route-6
================================  ==============  ==============
detailed placement                -0.072          -0.046
clock tree                        -0.026          -0.037
global route, after repair        -0.594          -0.323
routed, extracted, nominal RC     -0.768          -0.167
================================  ==============  ==============

2 Timing at sign-off's RC corners
=================================

The sign-off command reads the slow corner with the extracted capacitance scaled by 1.12
and the fast corner by 0.88 (its SPEF files differ from the flow's only in the unit
line). The flow had timed and repaired at nominal RC, which is why `corr-route-3` read
-0.77 ns in the flow and -1.41 ns at sign-off on the same wires. The flow now scales the
wire capacitance of its estimates the same way for each corner, and writes a SPEF for
each corner from the extracted one.

With that, global routing of `corr-route-7` did not converge:

::

    Metal4          103629         38233           36.89%             1 /  2 / 48
    Total           340423        153875           45.20%             4 /  5 / 89
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed tile lies at the west corner of the south SRAM's pin row (x 0 to 150 um,
y 250 to 350 um), on the clock root from the south-west pins, on the broadcast inputs
whose buffers sit in the strip beside the SRAM, and on a few lane nets whose cells were
placed in that strip. Global placement is not timing driven, so its result was the same
as in `corr-route-6`. The extra repair buffers at the slow corner's higher capacitance
tipped a corner that had converged only after many extra iterations before.

Three ways out were tried. Keeping cells out of the strips beyond 150 um from the band
(`corr-route-8`) raised the placed utilization from 69% to 78% and left 198 overflowed
tiles at the same corner. Keeping them out of the strips entirely raised it to 86%, and
the clock tree's legalization failed (DPL-0036). Allowing congestion in the first global
route (`corr-route-9`) left 77 tiles, but the repair that follows it then stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

None of these was kept. Placement, the clock tree and global routing went back to
estimates at nominal RC, and a new stage, `9_eco`, repairs on the extracted layout
instead. It extracts the routed partition in a session of its own, reads the SPEF scaled
to each corner as sign-off does, repairs setup and hold with the cells left in place
except those it sizes or adds, and routes again only the nets on those cells, then
repairs any antenna that they break. The first global route may leave up to
`OVERFLOW_LIMIT` (100) tiles over capacity for the detailed router.

The 87 overflowed tiles first recorded for `corr-route-10` and `corr-route-11` were not
theirs. The router writes its congestion report only where overflow remains, and the flow
counted the report that an earlier run had left in the build folder. Rebuilt from an
empty build folder at flow commit `d7592c9`, the global route of `corr-route-11` ends
with no overflow (total 0 in the router's own table), and the two rounds of `9_eco`
start from the same extracted setup as before (-0.405 and -0.334 ns). The flow now
removes the report before each global route and counts the router's own final table.

Tried on the routed layout of `corr-route-5`, one round took the extracted setup at slow
with maximum RC from -1.52 ns to -0.53 ns in the repair's own estimate, and the detailed
router cleared the rerouted nets to no violation. The routed layout of `corr-route-10`
read -0.405 ns extracted. One round left -0.366 ns at sign-off, and its rerouted nets
broke nine antenna rules. Two rounds with the antenna repair (`corr-route-11`) give the
following figures at slow with maximum RC and at fast with minimum RC.

================================  =========  =========  =========
Stage                             WNS (ns)   TNS (ns)   Hold (ns)
================================  =========  =========  =========
detailed placement (nominal RC)   -0.046     -0.220     -0.176
clock tree (nominal RC)           -0.037     -0.115     0.051
global route, after repair        -0.350     -2.166     0.052
extracted, before the first round -0.405     -12.894    0.017
extracted, before the second      -0.334     -1.564     0.052
final                             -0.004     -0.007     0.051
================================  =========  =========  =========

The two rounds take 30 minutes, most of it in rebuilding the global route and in the
detailed router's passes over the whole partition.

3 Minimum-area patches
======================

The detailed router fixes minimum area by patches on the wires (29,101 in
`corr-route-3`), and reported no violation. Extraction rebuilds every wire and drops
those patches, and the final database, DEF and GDS had been written after it. That left
the 13,495 M2.d, 2,597 M3.d and 957 M4.d spots of `corr-route-3`, and the M2.a and M2.b
spots at the north SRAM's pin row. Written before extraction, the same layout has none
of them, on the kit's rules for Metal2 to Metal5 width, spacing and area run on the
streamed GDS:

=========================================  ======  ======  ======  ======  ======
GDS of corr-route-3                        M2.a    M2.b    M2.d    M3.d    M4.d
=========================================  ======  ======  ======  ======  ======
written after extraction (before)          3       3       13,495  2,597   957
written before extraction (now)            0       0       0       0       0
=========================================  ======  ======  ======  ======  ======

The SPEF is extracted from the rebuilt wires and leaves the patches out, which changes
each net's capacitance by a negligible amount.
