.. ============================================================================
.. top_place_3.rst  Wider top region and shorter top paths
.. ============================================================================

=============================================================
top-place-7 to top-place-9: the top region widened and closed
=============================================================

In `top-place-5` the top held 82% of its 880 um region and missed placed setup by
2.49 ns, and `top-place-6` showed that the region had no room for timing bought with area.
Its first clock tree run on that placement then failed to legalize the new buffers:

::

    [INFO DPL-0034] Detailed placement failed on the following 77 instances:
    [ERROR DPL-0036] Detailed placement failed.

1 Region
========

The partition was made 935 um wide at the same 52% (`corr_route_2.rst`), which widened
the top region to 1,140 um. The top then holds 53.1% of the region's free core
(416,307 um2 of synthesized cells with scan flops counted, against 784,726 um2), and the
flow places it with a site of padding at each side of every cell and full setup repair.

At a density of 0.68 (`top-place-7`) the placer spread each unit over the whole region,
and long wires took the placed WNS to -8.34 ns:

::

     2    0.053    0.120    1.726    2.947 v fanout3258/X (sg13g2_buf_16)

At 0.85 (`top-place-8`) the units stay compact and the rest of the region is left
empty.

2 Shorter paths
===============

Four units were changed, each result and cycle unchanged (every testbench run passes,
and the peak search was compared cycle by cycle with the previous unit over 60,000
random templates).

==============  ==================================================  ==========  ==========
Unit            Change                                              WNS before  Area (um2)
==============  ==================================================  ==========  ==========
`pfom_ift`      return bus chosen ahead of the capture register,    -2.49       -1,595
                each partner loaded a cycle early, four-member
                folds taken one member a step, fold selects from
                copies of the position
`pfom_peak`     one part kept in place of each difference, lane     -1.74       +469
                signs judged a cycle early, four small compares
                in place of the margin adder
`pfom_polar`,   row value as one five-term sum, position as one     -1.50       +983
`pfom_frame`    sum with a stored offset, a buffer select copy per
                byte lane
==============  ==================================================  ==========  ==========

The same-cycle `rx_ready` (-1.40 ns in `top-place-5`) ran from the reset synchronizer
through nine single-input buffers of the reset tree. In the wider region the tree is
shallower and the path meets timing without a change to the RTL.

3 Results
=========

The following table gives the placed setup at slow (with the slow corner's capacitance
scaled to sign-off's maximum RC) and the hold at fast, before the clock tree.

================  ===============================  =========  =========  =========
Run               Change                           WNS (ns)   TNS (ns)   Hold (ns)
================  ===============================  =========  =========  =========
top-place-5       880 um region, density 0.90      -2.491     -195.829   -0.466
top-place-7       1,140 um region, density 0.68    -8.342     -588.141   -0.443
top-place-8       density 0.85, `pfom_ift` and     -0.225     -0.225     -0.351
                  `pfom_peak` changed
top-place-9       `pfom_polar` and `pfom_frame`    -0.171     -0.171     -0.383
                  changed
================  ===============================  =========  =========  =========

The one endpoint left in `top-place-9` is `u_ift.sum_value[51]`, at the end of a sum
tree and a 26-bit adder. The placement that went on to routing (`top-route-1`, with the
final partition views) meets setup at +0.013 ns.

4 Toward routing
================

Global routing of the top showed three causes of overflow, each fixed before the next run:

================================================  ================  ============================
Cause                                             Overflowed tiles  Fix
================================================  ================  ============================
P3's 126 tied return inputs, each with a tie      11,499 of 11,895  a buffer for every eight
cell in the clock channel and a net up the                          tied pins, each with its
20 um east margin                                                   own tie cell
stream and result pins over the SRAMs, whose      132 (res_data,    pins moved over the strip
nets ran west along the die edges on Metal5       rx_data)          west of the SRAM stack
input antenna cells at pins over the SRAMs,       detailed          the cell placed beside the
with no row within reach                          placement         port's input buffer
                                                  failed
================================================  ================  ============================

In `top-route-1`, the clock tree balances the top's registers against the partitions'
internal flops, so the top's registers sit about 5 ns after the clock pin behind a chain
of delay buffers, and the partitions' clock pins about 2.7 ns after it. Setup after the
tree reads -1.07 ns, on the peak search's remainder update, a borrow chain through 30
bits that placement had met at +0.01 ns:

::

    u_peak.remainder[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.97   15.05   -1.07 (VIOLATED)

Synthesis with the delay target 1.7 ns under the period gained only 0.2 ns unplaced on
that path, and was not kept. The first global route of `top-route-1` was still in its
congestion iterations after 40 minutes (about one a minute at this size). The scan shift
simulation of its placed netlist then stopped at compilation: each buffer on the tied
inputs had an instance and a net of the same name, which the netlist cannot hold. The
nets were renamed and the top was started again from its floorplan (`top-route-2`). It
placed at +0.013 ns, read -1.17 ns after the clock tree, and was stopped in its first
global route, still in its congestion iterations after 40 minutes.
