.. ============================================================================
.. corr_route_1.rst  First routed partitions and their sign-off
.. ============================================================================

=====================================================
corr-route-1 to corr-route-3: the partition routed
=====================================================

The partition was taken from detailed placement through scan stitching, the clock tree,
global and detailed routing, fill, extraction and GDS (flow stages 7 to 10), three times.
Timing below is at the slow corner. The flow's own figures use OpenRCX with the kit's
nominal rules, and the sign-off figures use max RC (the nominal capacitance times 1.12),
which is why they read worse.

1 corr-route-1
==============

The first run used the lane as it stood in `corr-place-2`. Setup repair after the clock
tree first strung 30 single-input buffers in series on one product path and stopped at
-0.79 ns. Removing the chained repair buffers and repairing again by sizing alone gave
-0.03 ns, and the flow now does so after every setup pass. Routed and extracted, the
accumulate path of every lane missed:

::

    setup wns slow (ns)       -1.291
    setup tns slow (ns)      -25.907
    hold wns fast (ns)         0.052

    g_lane[2].u_lane.g_sum[0].value[19]$_DFF_PN0_/D   10.74   12.03   -1.29 (VIOLATED)

The path ran from the product index register through a 4:1 selection of the lane's
accumulators, the exponent shift and a 20-bit adder. The lane was changed in the RTL:
the product register now holds the product already shifted by the exponent (the multiply
stage had 3 ns to spare), and the accumulator that is read is chosen by the registered
one-hot enables. Unplaced, the accumulate path went from 7.69 to 5.19 ns, and the
partition from 12,742 to 11,824 cells.

2 corr-route-2
==============

With the new lane the clock tree stage met setup (+0.003 ns) and the routed partition
read -0.595 ns in the flow. A whole sign-off run of that layout gave the following
misses, each with its cause:

======================================  ===============================================
Sign-off item                           Cause
======================================  ===============================================
setup, func, slow: -1.139 ns            one-hot enables of a lane drive 40 gates spread
                                        over the lane, and a few weak gates drive long
                                        routed nets
recovery, func, slow: -0.859 ns         the tree from the `rst_n` pin to 1,800 flops
                                        was built by repair as nine buffers in series
output setup, func, slow: -0.312 ns     broadcast feedthroughs at max RC
capacitance, slow: 1 pin at 329 fF      one product register's output
parasitics, power, IR drop              input antenna cells named `scan_in[5]_diode`,
                                        which the netlist and SPEF do not match
GDS cells and wires, LVS                the GDS script lost its LEF settings, so the
                                        standard cells had no layout
gate simulation                         a check in `pfom_spec` fired at the first clock
                                        edge, before the reset had acted, because the
                                        testbench held `rst_n` low from time 0
latch, constant output                  lockup latches and the reserved `rt_flag_o[0]`
                                        not yet listed
routing and DRC: 9,897 minimum-area     the detailed router leaves Metal2 to Metal4
spots on Metal2 to Metal4               pads of stacked vias below 0.144 um2 and reports
                                        no violation
======================================  ===============================================

The fixes that followed: the partition passes its reset through the two registers of
`pfom_rstsync`, so the tree has a whole cycle; a repair pass on global route parasitics
(the estimate there reads about 0.5 ns worse than extraction, so repairing it to zero
leaves a margin); the antenna cells are renamed without brackets before export; the GDS
script sets its LEF list on the reader and checks that every DEF component is placed;
the testbench lets `rst_n` fall before the first clock edge; the latches and the flag are
listed in the configuration. The minimum-area spots are not fixed (see
`signoff/pending`).

3 corr-route-3
==============

This run carries all of the above (RTL and flow of commit `5cce955`). Its reset recovery
now passes with 3.35 ns to spare, and the whole sign-off run gives 23 checks passed and
five failed, each listed in `signoff/pending`:

::

    FAIL  mutants      1 of 2 items passed
    FAIL  routing      5 of 8 items passed
    FAIL  drc          3 of 8 items passed
    FAIL  slack        40 of 42 items passed
    FAIL  electrical   17 of 19 items passed
    figures: synth_cells=12090 cell_area_um2=2.7137e+05 power_mw=12.058
             setup_slack_ns=-1.4113 hold_slack_ns=0.026646

The following table compares the three runs.

================================  ============  ============  ============
Figure                            corr-route-1  corr-route-2  corr-route-3
================================  ============  ============  ============
setup WNS after the tree (ns)     -0.343        +0.003        -0.026
setup WNS at global route (ns)    -0.847        -1.094        -0.594
setup WNS, flow extraction (ns)   -1.291        -0.595        -0.768
setup WNS, sign-off (ns)          not run       -1.139        -1.411
recovery, sign-off (ns)           not run       -0.859        +3.353
hold, fast (ns)                   0.052         0.003         0.021
router violations at the end      0             0             0
standard-cell area (um2)          273,956       266,869       271,373
================================  ============  ============  ============

Partition IR drop is 0.098% on VDD and 0.071% on VSS against 1.5%, port-register skew
108 ps at slow, line and branch coverage 100% and 97.8%, and LVS is clean.

4 corr-route-4 and corr-route-5
===============================

Run `corr-route-4` left the smallest buffer out of repair and widened the electrical
margins of the repair on global route parasitics. Its global route did not converge
(GRT-0116 after 100 iterations), and the flow went back to the settings of
`corr-route-3`.

Run `corr-route-5` split the lane's read selection: the real half of the sum by the
enables and the imaginary half by an inverted copy, since synthesis merges a copy of
equal polarity back into its original. It routed clean but came out worse:

::

    setup wns slow (ns)       -0.932
    setup tns slow (ns)      -31.802
    hold wns fast (ns)         0.065

    g_lane[3].u_lane.sum_enable[0]$_DFF_PN0_/Q   8   0.118 pF   0.648 ns
    fanout1846/X (sg13g2_buf_1)                  8   0.150 pF   0.930 ns

With half the loads, each enable still crosses about 0.15 pF of wire, because a lane's
accumulator bits are spread over the band. The change was not kept. Grouping each lane's
cells in a placement region is the next step for this path, and the feedthroughs and the
minimum-area spots remain open. Hold in mode `shift` across the partitions and the flat
timing were not run.
