.. ============================================================================
.. integration.rst  Integration notes for Pondweed-OM
.. ============================================================================

==============================
Pondweed-OM integration notes
==============================

Pondweed-OM is delivered as the hard block `pfom`, a strip of about 4,980 x 1,107 um with
four copies of the hardened partition `pfom_corr` inside. These notes give what chip
integration needs beyond the interface specification: the block's neighbours, pins,
supplies, clock and views.

1 Placement and pins
====================

The strip's long edges face the detector-link receiver to the north and the result DMA to
the south, and these neighbours fix its height. The pins are placed as the following
table shows. The short edges carry no pins.

=========================================  ======  ==================================
Pins                                       Edge    Position
=========================================  ======  ==================================
`rx_valid`, `rx_data`, `rx_ready`          north   western third
`scan_en`, `scan_mode`, `scan_in`          north   western third
`res_valid`, `res_data`, `res_ready`       south   western third
`clk`, `rst_n`                             south   western third
`scan_out`                                 south   east end
=========================================  ======  ==================================

Signals route up to TopMetal1 inside the block. TopMetal2 carries the block's power
straps, and the supplies `VDD` and `VSS` are joined on TopMetal2.

2 Port timing
=============

The port budgets are set against the mean clock arrival at the block's port registers.
The following table gives them at the slow corner.

==========================  ===========================  =========================
Ports                       Budget outside the block     Driver or load
==========================  ===========================  =========================
`rx_valid`, `rx_data`       input delay 3.4 ns           `sg13g2_buf_4`
`rx_ready`                  output delay 3.4 ns          10 fF
`res_valid`, `res_data`     output delay 4.4 ns          20 fF
`res_ready`                 input delay 4.4 ns           `sg13g2_buf_4`
`scan_*`                    4.9 ns in both directions    `sg13g2_buf_4`, 10 fF
==========================  ===========================  =========================

`rx_ready` depends on `rx_data[31:28]` within the cycle, because a header's type decides
whether it may be taken. The receiver must therefore not make `rx_data` depend on
`rx_ready` in the same cycle.

`rst_n` is asynchronous and needs no timing at the boundary. Its minimum length is two
clock periods.

3 Views
=======

`make views LEVEL=pfom_corr` writes the partition's abstract LEF and its Liberty views at
the slow, typical and fast corners, which the top level reads. Each corner is written in a
session of its own, from an SDC without a driving cell on the clock, so that each view has
its own clock-to-output times. The views come from the routed partition with its own
extraction at nominal RC. `make gds LEVEL=pfom_corr` leaves the partition's GDS, netlist
(`10_final.v`, and `10_final_power.v` with supplies), SPEF and DEF in
`build/pfom_corr/`. The top has no routed views yet, so the hand-off set of both levels is
not complete.

4 Scan
======

Each level stitches its scan flops into 8 chains after global placement, ordered by
location, and ends each chain in a lockup latch (`sg13g2_dllrq_1`, open while `clk` is
low). A partition's `scan_out` is gated by `scan_mode`, so it is held low in mode
`func`. Each partition holds 8 chains of 227 or 228 flops, and the top 8 chains of 454
or 455, so a chain from `scan_in` to `scan_out` holds about 1,365 flops (figures of
`corr-route-3` and `top-place-5`).
