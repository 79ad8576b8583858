.. ============================================================================
.. top_route_3.rst  Top runs top-route-3 to top-route-7
.. ============================================================================

===================================================
top-route-3 to top-route-7: the top to global route
===================================================

These runs took the top from the placement of `top-route-2` (see `top_place_3.rst`, part
4) to a global route. Each started from synthesis at flow commit `277ac4a` or its
parents, with the partition views of `corr-route-11`, eight threads.

1 Overflow across spectrum buffer 0
===================================

The congestion report of `top-route-2`'s first global route (five congestion iterations
on its clock-tree database, 986 overflowed tiles) was binned in 20 um squares. Nearly all
overflow was vertical, in two places: across the 64 um row of spectrum buffer 0 and its
halos (y 225 to 310 um) over the whole width of the west strip and of the SRAM, and in
the west strip beside frame buffer 1 (y 120 to 200 um). Over an SRAM only TopMetal1 runs
north and south (2 tracks a tile after the adjustment); the east strip, beside the same
rows, had no overflowed tile.

Counting nets with pins on both sides of spectrum buffer 0 gave 455 on the clock-tree
database. The nets from below were those of the south capture band and of the west
strip's south end, where the output buffers of the result pins stood: with both the
stream pins (north) and the result pins (south) over the west strip, the result path was
drawn to the west strip, and its wires shared it with the capture band's.

The result pins were moved to the south edge under the east strip, three sites apart on
Metal2 from 4 um east of the stack's halo, with the clock and reset pins 10 um further
east. They stay in the western third, as the specification asks. The first global route of
the next placement (`top-route-3`, before its clock tree) ended with 1 overflowed tile
after 55 s, against 986 after 7 minutes before.

2 The remainder step
====================

ABC maps each unit to the clock period and counts no wire load. It had estimated the
peak search at 8.36 ns and built its remainder update as a chain: unplaced, 61 cells deep
and 6.85 ns to `u_peak.remainder[28]`. After the tree the same path read -1.17 ns. The
flow setting `ABC_MODULE_TARGETS` now maps `pfom_peak` and `pfom_polar` (whose row sums
were next, at -0.44 ns) to 5 ns first. Unplaced, the remainder path became 37 cells deep
and 5.27 ns; the two units grew by 3,700 um2 (0.5% of the top's cells). The other units
keep the period. No RTL changed.

3 Density and the clock tree's legalization
============================================

================  ===========================  =====================  ========================
Run               Setting                      Placed WNS (ns)        After the tree
================  ===========================  =====================  ========================
top-route-3       density 0.85, padding 1      -0.405                 legalizing the tree
                                                                      added 26% wire length;
                                                                      repair started at
                                                                      -7.77 ns; stopped
top-route-4       density 0.70, padding 1      -4.325                 stopped
top-route-5       density 0.80, padding 1      +0.004                 -1.529 ns, 953 hold
                                                                      buffers
top-route-6       density 0.85, padding 0      -0.047                 -1.170 ns, 1,028 hold
                                                                      buffers
================  ===========================  =====================  ========================

At 0.70 the units spread over the whole region, strips included: the peak search's
winner path ran through wires of 0.28 pF and missed by 4.3 ns. In `top-route-5` and
`top-route-6` the repair after the tree reached -0.05 and -0.37 ns, and then the hold
repair inserted about a thousand buffers, whose legalization added 16 to 19% wire length
and undid it.

The hold misses before repair were at the SRAM inputs (-0.495 ns at fast, frame buffer 1's
data pin): the tree balanced the SRAMs' clock pins with the partitions' clock pins, so
each SRAM was clocked about 0.4 ns after the registers that feed it, on top of its hold
time of 0.32 to 0.39 ns. The flow setting `CTS_REGISTER_MACROS` takes the top's SRAM clock
pins off the clock net while the tree is built, then joins each to the nearest leaf net of
the register tree with room under the fanout limit of 8 (23 to 86 um from that leaf's
nearest register).

4 top-route-7
=============

Density 0.80, padding 1, SRAM clocks on the register tree:

===============================  ===========================================
Stage                            Figure
===============================  ===========================================
detailed placement               WNS +0.004 ns, TNS 0, hold -0.338 ns (ideal clocks)
clock tree, before repair        WNS -4.074 ns, hold -0.269 ns
clock tree, after repair         WNS -0.727 ns, TNS -9.337 ns, hold +0.017 ns
hold buffers                     616 (754 endpoints)
global route                     stopped after 35 minutes, still iterating
===============================  ===========================================

A probe of 15 congestion iterations on the same clock-tree database left 511 overflowed
tiles, none in the strips now: all lay over spectrum buffer 0 (x 180 to 900 um, y 220
to 300 um), where only TopMetal1 crosses. Of the cells in the south capture band, 77
were tie cells of spectrum buffer 0's BIST inputs, whose pins face north: global
placement had put these single-pin ties south of the SRAM, 80 um from their pins, and
each net crossed it. The ties of the four SRAMs (204 to 207 tied pins each) were then
grouped by eight pins of one polarity, and each group's tie cell fixed in the first row
outside the halo in front of its pins (108 cells, `top-route-8`).

5 top-route-8
=============

The run of `top-route-7` with the SRAM ties fixed (flow commit `df8a922`):

=================================  ==============================================
Stage                              Figure
=================================  ==============================================
detailed placement                 WNS -0.524 ns, TNS -0.790 ns (ideal clocks)
clock tree, after repair           WNS -1.478 ns, TNS -27.711 ns, hold +0.034 ns;
                                   683 hold buffers
global route, probe of 15          137 overflowed tiles (511 before the ties were
congestion iterations              fixed)
global route of the flow           14 overflowed tiles after 100 iterations
                                   (16.6 minutes), under the limit of 100
setup on global-route parasitics   WNS -6.744 ns, TNS -573.0 ns, 26 endpoints,
before repair                      hold -0.318 ns at fast
=================================  ==============================================

The global route now converges, but nets that straddle an SRAM row come out long. The
worst path, into the ranking unit's slot clock gates, runs through a two-pin net whose
pins lie 136 um apart north and south (bounding box 8 x 136 um), one cell in the south
capture band at y = 212 um and one in the main band at y = 348 um, on either side of
spectrum buffer 0. Its global route reads 0.219 pF, about a millimetre of wire, since
the tracks over the SRAM (TopMetal1 only) are taken and it goes round through a strip;
the cell's output slew is then 2.8 ns. Global placement fills the narrow capture bands
with whatever logic fits, here part of the ranking unit, as it does the strips.

The repair on global-route parasitics was still in its first pass (`repair_design`,
about 31,000 nets) when this record was written, and the top has no detailed route yet.
Two ways of keeping other logic out of the capture bands were tried on a copy of the
flow, up to global placement, counting the nets with pins on both sides of each
spectrum buffer:

- An exclusive fence over each band for the 85 cells on the nets of its frame buffer
  (those not shared with the other frame buffer): global placement diverged at its
  first iteration (GPL-0304) in the 20 um high fence.
- A placement blockage of 30% density over each band: the crossing nets fell from 191 to
  177 at spectrum buffer 0 and from 214 to 177 at spectrum buffer 1.

A global route of the same clock-tree database with TopMetal1's adjustment at 0 (3 tracks
a tile) in place of 0.15 left 2 overflowed tiles after 30 congestion iterations, and
setup on its parasitics read -5.296 ns (TNS -424.4 ns) against -6.744 ns: the ranking
unit's long nets remain (0.234 pF behind an `a22oi_1`). Neither trial went further, and
the flow was not changed. About 180 nets a row cross anyway
(the frame buffers' data and address), against about 220 TopMetal1 tracks over an SRAM
after the adjustment of 0.15, which leaves 2 of the 3 tracks of a tile.

6 Flat timing on the clock-tree database
========================================

`make flat-timing` in its development mode (`FLAT_TOP_ODB`) was run on the clock-tree
database of `top-route-8`, with the four routed partitions' netlists and extracted
parasitics and the top without parasitics (its wires ideal). It is no sign-off figure.
The review runs read:

==========================================  ===========  ===========
Figure                                      func, slow   func, fast
==========================================  ===========  ===========
R2 setup, spectrum capture to P0 inputs     +4.854 ns    +7.465 ns
R2 setup, spectrum capture to P3 inputs     +2.422 ns    +6.630 ns
R2 hold, to P0 and P3 inputs                +2.112 ns,   +0.908 ns,
                                            +2.845 ns    +1.194 ns
R11 hold into P0                            +2.112 ns    +0.908 ns
R10 edges to every copy's lanes             4            4
whole-design setup WNS                      -0.007 ns    +2.141 ns
whole-design hold WNS                       -1.485 ns    -0.713 ns
skew between the levels                     1.963 ns     0.884 ns
==========================================  ===========  ===========

In mode `shift`, hold from the top's scan outputs into P0's first scan flops is +22.3 ns
at slow and +21.0 ns at fast; a figure this large was not traced to its path and stands unexplained. The worst whole-design
hold path at slow starts at a scan input port (`scan_in[4]`, whose input delay counts
from a partition SRAM's clock pin while the top's scan flops sit about 5 ns after the
clock pin); at fast it runs from P0's return register `u_drain.return_data[32]` into the
inverse transform's `harmonic_imag[8]` (-0.713 ns), where the top's hold repair had met
the partition's timing view. Neither was traced further. The skew between the top's registers and the partitions' flops (1.963
ns at slow, against a script bar of 1.0 ns) and the spread at the partitions' clock pins
(0.443 ns against 0.300 ns) fail the script at slow.

7 Scan shift
============

`tb/scan_shift.sh` on the clock-tree database of `top-route-8` with the routed partition
(`corr-route-11`) passes in 3.6 minutes:

::

    chain 7 length 1357
    SCAN PASS 8 chains, 10870 flops

8 The development-mode hold miss, traced
========================================

The top's clock-tree database of `top-route-8` was rebuilt from an empty build folder
(same figures after the tree: -1.478 ns, TNS -27.711 ns, hold +0.034 ns, 683 hold
buffers) and the hold path of section 6 into `u_ift.harmonic_imag[8]` was timed again in
the flow's own session, with the top's wires estimated from placement and the
partitions' fast view:

=====================================  ===================  ====================
Point, func, fast                      flat, wires ideal    flow, wires estimated
=====================================  ===================  ====================
P0's `clk` pin                         0.407 ns             1.734 ns
launch, P0's `rt_data_o[32]`           1.235 ns             2.580 ns
capture clock at `harmonic_imag[8]`    2.054 ns             2.312 ns
hold slack                             -0.713 ns            +0.607 ns
=====================================  ===================  ====================

The partitions' clock pins hang on long nets of the top's tree (the last one, from
`clkbuf_leaf_10_clk`, 0.551 ns at fast), and the tree delays the top's own registers by
about 1.4 ns with a chain of delay buffers at its root to meet the partitions' pin arrival
plus their insertion delay (0.62 to 0.78 ns at fast in the partition's view). With the
top's wires ideal, the development mode drops the wire delay to the partitions' pins, so
their flops are clocked about 1.3 ns too early against the top's registers. The hold miss
of -0.713 ns and the skew between the levels of section 6 come from that and are not
figures of the layout; the flat run with the top's extracted parasitics judges them.

9 top-route-9
=============

The top from an empty build folder at flow commit `8fc653d`, eight threads, with the
partition rebuilt the same way (`corr-route-11`: same extracted slack before each round of
`9_eco`, the same final figures and the same sign-off verdict). Up to the clock tree it
repeats `top-route-8` to the figure.

On `top-route-8`'s global route, the setup repair on global-route parasitics (after
`repair_design`) made no pass in 15 minutes. A stack trace showed it in the global
router's maze search, called from the parasitic update after each move
(`EstimateParasitics::updateParasitics` into `GlobalRouter::updateDirtyRoutes`): at the
top each move of the repair re-routes its nets in the crowded grid, whether the route is
incremental or not. The flow setting `ROUTE_REPAIR` is now `rebuild` at the top: only
slew, capacitance and fanout are repaired on the global route's parasitics as they stand,
and the whole global route is built again after it. The partition keeps `incremental`.

=================================  ==============================================
Stage                              Figure
=================================  ==============================================
clock tree, after repair           WNS -1.478 ns, TNS -27.711 ns, hold +0.034 ns;
                                   683 hold buffers
global route                       14 overflowed tiles (total overflow 14),
                                   24.6 minutes
setup on its parasitics            WNS -6.744 ns, TNS -573.0 ns, hold -0.318 ns
                                   at fast
repair_design                      52 slew and 23 capacitance misses; 75 buffers
                                   on 62 nets, 14 cells resized
global route again                 7 overflowed tiles (total overflow 8),
                                   62.7 minutes
antenna repair, 5 rounds           196 nets before, 423 diodes; 40 nets with 43
                                   pins left
setup after the stage              WNS -9.771 ns, TNS -754.3 ns, hold -0.547 ns
                                   at fast (global-route parasitics)
stage run time                     118 minutes
=================================  ==============================================

The worst setup paths end in the polar resampler (`u_polar.sample_y[7]`, -9.77 ns) and
in the ranking unit (`rank_used`, `order`, `upper_slot`, -8.6 to -9.4 ns). Setup and hold
at this stage stand as the clock tree stage's repair left them, with the longer routed
nets counted; no timing repair follows before the extracted layout.

The detailed route had run for 64 minutes at this record, with 8 of its up to 64
iterations done, and had not converged. The router's violations after its iterations:

=========  ==========  ==================================================
Iteration  Violations  Kinds
=========  ==========  ==================================================
0          11,618
1          5,656
2          4,930
4          1,853
6          1,621       Metal4 shorts 738, TopMetal1 spacing 292 and shorts
                       95, Metal5 spacing 127 and shorts 114, Via4 cut
                       spacing 87
7          1,612       Metal4 shorts 735, TopMetal1 spacing 292 and shorts
                       95, Metal5 spacing 126 and shorts 111, Via4 cut
                       spacing 85
=========  ==========  ==================================================

The router writes its violation report only at its end, so where these lie was not
seen. TopMetal1 carries the top's straps and the only north-south tracks over the
SRAMs, and the overflowed tiles of the global route lay over spectrum buffer 0; that
they are the same place is a guess, not a finding.
