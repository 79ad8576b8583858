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
     - Ranking runs in the correlate slot one pass behind.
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

3 Clock distribution review
===========================

The clock distribution between the levels (specification, section 7.1) changed the plan,
so it was reviewed in the same way, by a reviewer who had only the requirements, the
plan and the specification's sections 7, 9 and 10. The review gave the eight cases in the
following table. The flat timing figures are those of `top-route-19` with `corr-route-12`.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 24 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - C1
     - medium
     - The partition is held to its 4.9 ns input budget alone, so it may use 4.508 ns from P3's pin to its register, and the 1.0 ns kept between the levels is then spent: a top register late by 5% and P3 at 4.4 ns give -0.67 ns flat.
     - None in the frozen partition, which closed at its 3.5 ns budget. The flat run times the whole path across both levels (specification, section 10).
     - Flat setup at slow into P3 (review R2) and the flat setup figure in both modes.
     - flat setup into P3 +2.010 ns at slow; flat setup +0.067 ns (func) at slow
   * - C2
     - medium
     - Broadcast hold into P0 at slow: with the top's earliest registers at 2.372 ns and P0's latest flops at 2.959 ns, data must take 0.637 ns from the top register to P0's pin.
     - The broadcast leaves from the top's bus registers, whose clock lies near the partitions' (section 7.1).
     - Flat hold into P0 at slow and fast (review R2 and R11).
     - +0.359 ns at slow, +0.118 ns at fast
   * - C3
     - low
     - No hold budget is written for the return buses: at fast P0's return registers can be clocked 0.66 ns before the top's capture registers.
     - Hold across the boundary is repaired at the top (section 10), against the partition's timing views.
     - Sign-off hold of the top at fast, and flat hold in both modes.
     - sign-off hold met; flat hold +0.041 ns at fast
   * - C4
     - low
     - The pin spread of 0.3 ns and the port-register bar do not add up to the 1.0 ns budget: P3's pin at 0.808 ns and a top register at 3.092 ns give 1.149 ns.
     - The flat run measures the difference of the mean arrivals directly and checks it against 1.0 ns (section 10).
     - Flat `clock_level_skew_ns` and `clk_pin_spread_ns` at slow and fast.
     - 0.427 and 0.072 ns at slow, 0.158 and 0.029 ns at fast
   * - C5
     - low
     - The reference of the partitions' port delays is not stated.
     - Both levels count port delays from the mean arrival at their own registers (section 10).
     - The flat run's port reference check.
     - no port delay off the top's registers
   * - C6
     - low
     - The floorplan text still put the clock pin beside the reset pin.
     - Section 9 names the pin's place under P1.
     - Read against the floorplan script.
     - text corrected
   * - C7
     - low
     - The integrator's view (pin place, load, insertion delay) is not written down.
     - The integration notes give the pin, its load and the insertion delay at the port registers.
     - The integration notes, section 3.
     - written
   * - C8
     - low
     - The scan-mode reset bound is not in the plan, and dropping its removal check was not argued.
     - Section 7 gives the tester's use of `rst_n` and the 35.1 ns bound, and why the release has no removal check.
     - Sign-off slack in mode `shift`, and flat timing in mode `shift`.
     - both pass; flat setup in mode `shift` +12.032 ns at slow

4 ECO review
============

The ECO plan (specification, section 5.4) was reviewed before it was built, by one reviewer
who had only the requirements and the plan. The review gave the eleven cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 24 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - E1
     - high
     - Exchanging each accumulator bit's a22oi for an a221oi by hand costs 0.07 to 0.26 ns at slow, against +0.06 ns of slack, and the library has no larger a221oi.
     - The changed registers' cones are copied from a synthesis of the patched RTL with the frozen script, its lanes mapped without ABC's rewriting so that the frozen adders stay, and the ECO runs a repair round on its extracted layout.
     - Sign-off slack of the ECO partition, and flat timing after the ECO.
     - passes in `corr-eco-18`: setup +0.005 ns at slow at the ECO partition's sign-off (-2.266 ns in `corr-eco-13`, -8.463 ns in `corr-eco-10`), after the bound selects were placed at their loads, resized cells were sized in place and the repair rounds routed; open as a flow result: the same stages gave +0.000 ns in `corr-eco-19` and -0.017 ns in `corr-eco-20` (`clean-signoff-1`), on the same bound select paths; the last repair by sizing added since gives +0.037 ns on `corr-eco-20`'s patch stage (`corr-eco-21`) on their own global route (`runs/corr_eco_4.rst`); with the template write reset rule, +0.073 ns in `corr-eco-23` and +0.101 ns in `corr-eco-24` and in `corr-eco-26`, which passes its whole sign-off run (`runs/corr_eco_5.rst`); flat timing with `top-route-19` passes in both modes at slow and fast, setup +0.006 ns at slow and hold +0.041 ns at fast
   * - E2
     - high
     - P0's flag reaches the top's `u_ift.harmonic_flag` on a path that the top's hold repair never saw, while its twin from `rt_valid` missed hold by 0.006 ns at fast (`top-route-17`), and the top must not change.
     - The flag path shares its endpoint and last gates with the valid path, which the top's hold repair covers. The top's constraints after the ECO time the flag in both modes.
     - Sign-off hold of the top around the ECO partition, and flat hold after the ECO.
     - top hold passes in `top-eco-2` and `top-eco-4` (+0.041 ns at fast); flat hold after the ECO passes with `corr-eco-18` (+0.041 ns at fast, +0.145 ns at slow)
   * - E3
     - medium
     - Equivalence matches registers by their next-state functions and cannot see a new flop clocked from the shadow's gate in place of `clk`.
     - Each new flop must sit on the clock and reset nets that the patched netlist gives it, which the gate simulation of the ECO netlist and the sign-off command's clock check show.
     - Gate simulation of the ECO netlist, the sign-off command's clock check.
     - both pass in `corr-eco-18` (gate simulation 24 of 24, clocks 10 of 10)
   * - E4
     - low
     - No case changes the saturation state at the last update of a pass, so a shadow that copied the state without the last check would pass.
     - Frames 0012 to 0015 of the `saturate` case overflow first at radius 15, on harmonics 12 to 15, real and imaginary, both signs, and come back inside at radius 15.
     - `+test=saturate` on the patched RTL; a scratch fault of that kind fails it at record 18.
     - passes on the patched RTL, fails on the frozen RTL
   * - E5
     - low
     - The three-slot rule between updates of one accumulator has no stated outcome when broken.
     - None. The top's sequencer is the partition's only driver and keeps four slots (section 5.4).
     - Not tested at the partition's pins.
     - not tested
   * - E6
     - low
     - The top's chains grow by 68 to 76 flops each, not a uniform 75.
     - The chain lengths come from the stitched ECO netlist.
     - Scan shift through the ECO partition (`make scan-shift-eco`).
     - passes with `corr-eco-18`: 8 chains, 11,507 flops; the partition's chains hold 232 to 253 flops (232 to 252 in `corr-eco-26`, whose shift simulation passes too)
   * - E7
     - low
     - The final database is filled, so the new cells find no free site unless fill is removed.
     - The ECO script removes fill first and fills again at the end.
     - The ECO's placement log and sign-off's placement check.
     - fill removed ahead of placement and placed again at the end; sign-off's placement check passes in `corr-eco-18`
   * - E8
     - low
     - The ECO's cells take 55.6% of the frozen outline's free core, against the 52% of the freeze.
     - The 52% is a starting figure of the frozen outline; the ECO's figure is recorded.
     - The ECO's run record.
     - 58.7% in `corr-route-12` and 62.4% in `corr-eco-3` before routing, cells of the tree, repair and antennas included
   * - E9
     - low
     - The largest product of section 5.4 assumed no byte of -128, which a template may hold.
     - The bound is 2 x 128 x 127 x 8 = 260,096, with radius 2 still the first update that can saturate.
     - The `saturate` case's frames with bytes of -128.
     - text corrected, case passes
   * - E10
     - low
     - Nothing proved that the top stays unchanged after the ECO.
     - The top's ECO configuration keeps its netlist, clock tree, placement, pins and outline by a frozen table.
     - Sign-off's frozen check of the top around the ECO partition.
     - passes in `top-eco-2` and `top-eco-4` (13 of 13 items; `top-eco-4` SIGNOFF PASS, 31 checks), whose databases are read from the frozen top's DEF with the ECO partition's abstract
   * - E11
     - low
     - A flag leaking to the neighbouring template in drain order would hardly be seen.
     - Frame 0014 puts a flagged template next to unflagged ones in the top four, on both sides.
     - `+test=saturate` on the patched RTL.
     - passes
