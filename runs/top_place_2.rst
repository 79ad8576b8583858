.. ============================================================================
.. top_place_2.rst  Top level placed in its outline
.. ============================================================================

=================================================
top-place-4 to top-place-6: the top in its region
=================================================

Run `top-place-3` left the top at 95.7% of its region's free core, and global placement
stopped. Five units were reworked for area with results unchanged bit for bit, each
checked by every testbench run and, where the unit's ports kept their timing, by a
cycle-by-cycle comparison with the previous unit over random input.

==============  ===========================================  =================  ==========
Unit            Change                                       Scan-counted um2   Flops
==============  ===========================================  =================  ==========
`pfom_tx`,      ranking holds its finished list until a      74,900 to 40,300   723 to 475
`pfom_rank`     one-record result buffer is free, records
                stored packed, one comparator that moves a
                new entry up one rank a cycle
`pfom_spec`     redundant copies of the template word,        40,850 to 31,200   492 to 376
                metadata and slot registers removed
`pfom_angft`    clock gates on the basis registers in place   68,800 to 57,400   489 to 430
                of hold multiplexers, shared adders
`pfom_ift`      each sum one adder tree from typed-in slot    142,000 to 132,600 1,119 to
                tables, registered select decode                                 1,143
`pfom_rx`       beats registered at the port before decode    20,000 to 22,300   238 to 272
==============  ===========================================  =================  ==========

The top then synthesized to 22,860 cells and 3,635 flops, about 82% of the region's
free core with scan flops counted, and global placement completed for the first time:

::

    [INFO GPL-0019] Utilization:                    81.755 %

Cells are placed without padding at the top, since a site on each side of every cell
had made the placer count 116.5% in `top-place-3`. Scan chains were stitched (8 chains of
454 and 455 flops, each ending in a lockup latch before P0). The placed top, with its
four routed partitions' netlists, passes the scan shift simulation: 8 chains and 10,873
flops in all.

1 Placed timing
===============

Placed timing at slow (setup repair on the worst paths only) is far from the target of
-0.49 ns. The following table gives the worst slack by unit for `top-place-5`.

===============  =========  ======================================================
Unit             WNS (ns)   Worst path
===============  =========  ======================================================
`u_ift`          -2.49      capture select, pair fold and the parked member, two
                            adders in series, into `sine_skew`
`u_peak`         -1.74      three-operand sums and the winner compare
`u_polar`        -1.50      row address into `rows`
`rx_ready`       -1.40      the offered beat's type bits to the port, which the
                            interface requires in the same cycle
`u_angft`,       -0.32 to   short misses
`u_spec`,        -0.19
`u_frame`
===============  =========  ======================================================

The `scan_en` paths into the partitions (-1.9 ns) are an artifact of the flow, which
leaves `scan_en` free so that shift paths get hold repair. In mode `func` the enable is
held at 0, and in mode `shift` the period is 40 ns.

Run `top-place-6` tried carry-select and carry-save forms in the inverse transform and
the peak search, which took their unplaced slack from +1.39 and -0.48 ns to +2.33 and
+2.55 ns for 13,200 um2 more. The region then held 85.0%, and detailed placement failed:

::

    [INFO GPL-0019] Utilization:                    85.026 %
    [INFO DPL-0035]  u_ift.odd_real\[30\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

That form was not kept. The region has no room for timing bought with area, so the
remaining misses need shorter logic between the existing registers or a register stage
in the inverse transform's pair folds, with the timing of the peak search's input
unchanged. That, the polar resampler's row address and the same-cycle `rx_ready` are the
next work on the top.
