.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

======================
Design review findings
======================

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second time later by reading alone. Each finding below is a case that
failed on the plan as it stood, with its severity, the fix now in the specification, and
the test or run that covers it. A run named `+test=NAME` is a run of the top-level
testbench on the case files `tests/cases/NAME.*`. The status says whether that test or run
has been carried out and passed. Runs of the layout are recorded in `runs/`.

1 First review
==============

The first review gave eleven findings, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 24 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - Frames F1, T, F2: the template load T overtakes F1 in polar, so F1 is scored against new templates, and a load of 128 templates splits F1 between two template sets.
     - Packets act in stream order. A template-load header waits until every earlier frame has finished correlation, and later frames wait behind it (interface specification, section 2.4).
     - `+test=order` (F1, T, F2 and F0, F1, F2, T, F3, with sender gaps and result stalls), and the assertion in each template memory wrapper that no read meets a write.
     - order run passes on the RTL
   * - R2
     - serious
     - 1.5 + 3 x (1.2 + 0.1) + 3.9 = 9.3 ns leaves 0.108 ns of 9.408 ns for about 0.2 ns of unshared clock derate between the levels.
     - Feedthrough 1.0 ns, input budget 4.9 ns, pin to register 3.5 ns, and 1.0 ns kept for skew and clock derate between the levels.
     - Flat timing at slow and fast from the spectrum capture registers to the input registers of P0 and P3.
     - flat timing with both levels' extracted parasitics on the routed top (`top-route-17` with `corr-route-12`): setup +4.654 ns to P0 and +0.346 ns to P3 at slow, hold +0.869 ns into P0 and +1.656 ns into P3 at fast; passes
   * - R3
     - serious
     - Metal1 rails and TopMetal2 straps are both horizontal, so most rails and the top SRAMs' Metal4 pins are not reached.
     - TopMetal1 straps over the top region and the clock channel, Metal5 straps on each top SRAM's pin windows, TopMetal2 across the die.
     - `check_power_grid` on VDD and VSS in the top's power-grid stage, and the top's IR figure.
     - grid check passes (runs `top-place-1` and `top-place-4`); the partition's grid and IR drop pass at sign-off (`corr-route-3`); the top's IR drop not run
   * - R4
     - serious
     - A radius step of 0, an all-255 frame or every sample off the frame makes the refinement divide 0 by 0, and equal scores arrive in partition order.
     - A zero denominator gives an offset of 0. The lowest angle index wins among equal maxima, with 31 next to 0, and the lowest template index among equal scores.
     - `+test=flat` (step 0, centre (63.9375, 0) at step 3.9375, all-255 and all-zero frames) and the four-state simulation.
     - flat run passes on the RTL
   * - R5
     - serious
     - With three lanes harmonic 3 has no lane, and the throughput equals that of two lanes.
     - `LANES` is 4 or 2.
     - Trial synthesis at 4 and 2 lanes, and `FIGURE cycles_per_pattern` at the value chosen.
     - 10,549 and 6,680 cells, 4 lanes kept (run `corr-lanes-1`); 2,048 cycles
   * - R6
     - minor
     - A write slot followed by a read slot meets on one edge of the single-port template memory.
     - At least one idle control slot between the last write and the first read (specification, section 5.2).
     - The assertion in the SRAM wrappers, over every testbench run.
     - passes in every run
   * - R7
     - minor
     - Eight-spot rings give a mantissa of -128, and (-128)(-128) x 2 x 16 = 524,288 overflows 20 bits at exponent 0.
     - Template components are clamped to -127 to 127, no spectrum mantissa reaches -128, and the overflow bound is derived (specification, sections 4 and 5.1).
     - `+test=bright` (-128 template components, eight-spot rings, a bright frame that wraps).
     - bright run passes on the RTL
   * - R8
     - minor
     - The inverse transform needs pairing and reorder buffers that are not in its estimate.
     - Both are counted in `pfom_ift`.
     - First synthesis, cells by module.
     - 11,488 cells against 5,500 at first, 7,297 now; the top fits its region, widened to 1,140 um, at 53% (runs `top-place-1`, `top-place-3`, `top-route-1`)
   * - R9
     - minor
     - Ranking in a slot of its own: the shadow holds one template a partition and is overwritten every 64 cycles.
     - Ranking runs in the correlate slot one pass behind, with three frames in flight.
     - The testbench's latency check after each wait marker (at most 5,120 cycles).
     - passes in every run
   * - R10
     - minor
     - A broadcast station in an identical partition is repeated in P0 to P2 and reaches P3 at edge 6.
     - No station. The broadcast reaches P3's input register at edge 3 and the lanes at edge 4 (specification, section 5.2).
     - A count of edges from the spectrum store's clock to every lane operand register.
     - 4 edges to the lanes of every copy, flat timing with extracted parasitics on the routed top (`top-route-17` with `corr-route-12`)
   * - R11
     - minor
     - Minimum input budgets from P3 (about 2 ns at fast) hide hold at P0.
     - Minimum input delay of 0, taken from P0 at fast, and hold repair across the boundary on the top's side.
     - Flat hold at fast on `bc_*` into P0.
     - +0.869 ns at fast, flat timing with extracted parasitics on the routed top (`top-route-17` with `corr-route-12`); passes

2 Second review
===============

The second review gave three cases, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 24 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - S1
     - serious
     - The sink holds `res_ready` low. Frame N finishes and N+1 cannot pause, so N+1's record meets a full buffer and is lost.
     - A frame starts correlation only with a result place reserved, and the result buffer holds two records (specification, section 1).
     - `+test=stall` (four frames while `res_ready` is held low for 12,000 cycles).
     - stall run passes on the RTL
   * - S2
     - serious
     - A reset of the design alone in the middle of a frame: the source resumes with pixel beat 501, which is taken as a header.
     - The source must see the reset, drop the cut packet and send a header first (interface specification, section 6).
     - `+test=reset` and `+test=resetmin`, with a source that is not otherwise reset.
     - both runs pass on the RTL
   * - S3
     - serious
     - Scan from P0's last register to P1's first across a 20 um channel: 0.2 ns of clock-to-out against up to 0.4 ns of skew, with no cells in the channels.
     - A lockup latch, open while `clk` is low, ends each partition chain, so the link is a half-cycle path.
     - Flat hold at fast in mode `shift` across the partition boundaries, and the scan shift simulation.
     - latches built; the scan shift simulation of the final netlists of both levels (`top-route-17` with `corr-route-12`) passes (8 chains, 10,911 flops); flat hold in mode `shift` from the top's last scan flops into P0's first, +20.873 ns at fast, with extracted parasitics (`top-route-17`), a half-cycle path through the lockup latch; the partition views now carry the latch's arc to `scan_out`, so the top's sign-off times the hops between partitions in mode `shift` too
