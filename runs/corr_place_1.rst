.. ============================================================================
.. corr_place_1.rst  First placement of the correlation partition
.. ============================================================================

==================================================
corr-place-1: partition through detailed placement
==================================================

The partition was taken from the RTL of `LANES` = 4 through synthesis, floorplan, scan
flop replacement, power grid, global placement and detailed placement with design and
setup repair. Both corners were loaded, slow for setup and fast for hold. The clock is
ideal, and hold was not repaired.

The outline follows from the 52% starting utilization. The synthesized cells take
226,967 um2 with every flop counted at its scan flop's area, so the free area must be
436,475 um2. With the two template SRAMs and their 10 um halos (557,440 um2) and a width
of 1,000 um this gives a die of 1,000.00 x 1,013.04 um and a logic band from y = 350.24
to 662.80 um. The plan estimated 1,065 um of height. The plan check passes on all eleven
items, with a starting utilization of 0.518.

The tool's lines at the end of detailed placement:

::

    setup wns slow (ns)       -0.450
    setup tns slow (ns)       -1.033
    hold wns fast (ns)        -0.223

    g_lane[2].u_lane.product_imag[16]$_DFF_PN0_/D   8.74    9.19   -0.45 (VIOLATED)
    u_drain.return_data[36]$_DFF_PN0_/D             8.93    9.32   -0.39 (VIOLATED)
    bc_data_o[10] (output)                          5.90    5.95   -0.05 (VIOLATED)

The worst path runs from the south template word's capture register through the
north/south select, which fans out to all four lanes, and two 8x8 multiplies into the
17-bit product register. The second is the 16:1 drain multiplexer over 640 shadow bits.
The third is the broadcast feedthrough, 1.05 ns against its 1.0 ns budget. WNS is inside
the trial target of -0.49 ns. The RTL fixes for the first two are the next step.

Global placement's routability estimate showed 39% of its tiles overflowed, and global
routing was not run, so the congestion of the logic band is not yet known.

The following table gives the run's figures.

============================  ===============
Figure                        Value
============================  ===============
cells after placement         15,700
standard-cell area            246,485 um2
utilization with SRAMs        78%
run time, synthesis to place  about 2 minutes
============================  ===============
