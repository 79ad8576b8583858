.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

====
Runs
====

The following table lists the runs that decided something, failed ones included. Timing
is setup at the slow corner (1.08 V, 125 C) and hold at the fast corner, at the last
stage reached: with placement parasitics and ideal clocks before the clock tree, and with
the flow's own extraction (nominal RC) after routing. Where a sign-off run was made, its
figure (max RC at slow) follows in parentheses. A dash means that the stage was not
reached. Area is the standard-cell area after the stage, without the SRAMs. DRC is the
detailed router's count, then sign-off's minimum-area spots.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 7 12 15

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - corr-lanes-1
     - trial synthesis
     - -
     - -
     - -
     - -
     - -
     - 190,916 (4 lanes), 147,602 (2 lanes)
     - `corr_lanes_1.rst`
   * - corr-place-1
     - detailed placement
     - -0.450
     - -1.033
     - -0.223
     - not routed
     - -
     - 246,485
     - `corr_place_1.rst`
   * - corr-place-2
     - detailed placement
     - -0.085
     - -0.110
     - -0.208
     - not routed
     - -
     - 245,986
     - `corr_place_2.rst`
   * - top-place-1
     - power grid; global placement stops
     - -
     - -
     - -
     - -
     - -
     - 663,185 (synthesis, scan flops counted)
     - `top_place_1.rst`
   * - top-place-2
     - floorplan, grid
     - -
     - -
     - -
     - -
     - -
     - 562,780 (synthesis, scan flops counted)
     - `top_place_1.rst`
   * - top-place-3
     - power grid; global placement stops at 116.5%
     - -
     - -
     - -
     - -
     - -
     - 478,212 (synthesis, scan flops counted)
     - `top_place_1.rst`
   * - top-wide-1
     - detailed placement, wider outline (study)
     - -2.5 to -6.4
     - -1,004 to -1,885
     - -0.179
     - not routed
     - -
     - about 790,000
     - `top_place_1.rst`
   * - polar-area-1
     - unit synthesis
     - -
     - -
     - -
     - -
     - -
     - 92,958 before, 28,189 after
     - `top_place_1.rst`
   * - corr-route-1
     - GDS
     - -1.291
     - -25.907
     - 0.052
     - 0
     - 0
     - 273,956
     - `corr_route_1.rst`
   * - corr-route-2
     - GDS, sign-off
     - -0.595 (-1.139)
     - -41.491
     - 0.003
     - 0
     - 0
     - 266,869
     - `corr_route_1.rst`
   * - corr-route-3
     - GDS, sign-off
     - -0.768 (-1.411)
     - -23.182
     - 0.021 (0.027)
     - 0
     - 0, then 9,854
     - 271,374
     - `corr_route_1.rst`
   * - top-place-4
     - detailed placement
     - -3.673
     - -313.881
     - -0.438
     - -
     - -
     - 413,451 (synthesis, scan flops counted)
     - `top_place_2.rst`
   * - top-place-5
     - detailed placement
     - -2.491
     - -195.829
     - -0.466
     - -
     - -
     - 416,128 (synthesis, scan flops counted)
     - `top_place_2.rst`
   * - top-place-6
     - global placement; detailed placement fails at 85.0%
     - -
     - -
     - -
     - -
     - -
     - 429,066 (synthesis, scan flops counted)
     - `top_place_2.rst`
   * - corr-route-4
     - global route does not converge (GRT-0116)
     - -
     - -
     - -
     - overflow left
     - -
     - -
     - `corr_route_1.rst`
   * - corr-route-5
     - GDS, not kept
     - -0.932
     - -31.802
     - 0.065
     - 0
     - 0
     - 274,705
     - `corr_route_1.rst`
   * - corr-route-6
     - GDS, narrower partition
     - -0.167
     - -1.739
     - 0.028
     - 0
     - 0
     - 270,017
     - `corr_route_2.rst`
   * - corr-route-7
     - global route does not converge (GRT-0116), estimates at max RC
     - -
     - -
     - -
     - 89 left
     - -
     - -
     - `corr_route_2.rst`
   * - corr-route-8
     - global route does not converge, side strips limited
     - -
     - -
     - -
     - 198 left
     - -
     - -
     - `corr_route_2.rst`
   * - corr-route-9
     - repair after global route stops (GRT-0232)
     - -
     - -
     - -
     - 77 tiles
     - -
     - -
     - `corr_route_2.rst`
   * - corr-route-10
     - GDS, sign-off, one round of repair on the extracted layout
     - -0.366 (-0.366)
     - -1.956
     - 0.052 (0.044)
     - 0 (87 recorded before, see `corr_route_2.rst`)
     - 0, then 0
     - 270,674
     - `corr_route_2.rst`
   * - corr-route-11
     - GDS, sign-off, two rounds
     - -0.004 (-0.004)
     - -0.007
     - 0.051 (0.044)
     - 0 (87 recorded before, see `corr_route_2.rst`)
     - 0, then 0
     - 270,944
     - `corr_route_2.rst`
   * - corr-route-12
     - GDS, sign-off (SIGNOFF PASS), three rounds with a 0.03 ns margin
     - +0.012 before the third round (+0.032)
     - 0
     - 0.051 (0.044)
     - 0 (87 recorded before, see `corr_route_2.rst`)
     - 0, then 0
     - 271,097
     - `top_route_17.rst`
   * - top-place-7
     - detailed placement, 1,140 um region, density 0.68
     - -8.342
     - -588.141
     - -0.443
     - -
     - -
     - 462,748
     - `top_place_3.rst`
   * - top-place-8
     - detailed placement, density 0.85
     - -0.225
     - -0.225
     - -0.351
     - -
     - -
     - 449,200
     - `top_place_3.rst`
   * - top-place-9
     - detailed placement
     - -0.171
     - -0.171
     - -0.383
     - -
     - -
     - 450,309
     - `top_place_3.rst`
   * - top-route-1
     - clock tree; global route in progress
     - +0.013 placed, -1.073 after the tree
     - -18.247
     - -0.049
     - -
     - -
     - 504,269
     - `top_place_3.rst`
   * - top-route-3
     - clock tree; result pins east, ABC targets, density 0.85; stopped in repair
     - -0.405 placed, -7.774 before repair
     - -
     - -
     - 1 (unclocked probe)
     - -
     - -
     - `top_route_3.rst`
   * - top-route-4
     - clock tree, density 0.70; stopped
     - -4.325 placed
     - -243.979
     - -0.353
     - -
     - -
     - -
     - `top_route_3.rst`
   * - top-route-5
     - clock tree, density 0.80
     - +0.004 placed, -1.529 after the tree
     - -43.858
     - -0.019
     - -
     - -
     - 512,385 after the tree
     - `top_route_3.rst`
   * - top-route-6
     - clock tree, density 0.85, no padding
     - -0.047 placed, -1.170 after the tree
     - -29.700
     - -0.005
     - -
     - -
     - 510,093 after the tree
     - `top_route_3.rst`
   * - top-route-7
     - global route stopped, still iterating; SRAM clocks on the register tree
     - +0.004 placed, -0.727 after the tree
     - -9.337
     - +0.017
     - 511 (15-iteration probe)
     - -
     - -
     - `top_route_3.rst`
   * - top-route-8
     - global route, repair on its parasitics in progress; SRAM ties fixed
     - -0.524 placed, -1.478 after the tree, -6.744 at global route
     - -573.022
     - -0.318
     - 14
     - -
     - 501,065 after the tree
     - `top_route_3.rst`
   * - top-route-9
     - global route; its detailed route was stopped after 8 iterations
     - -1.478 after the tree, -6.744 at global route, -9.771 after the stage
     - -754.330
     - -0.547
     - 14, then 7 after repair
     - 1,612 after 8 router iterations
     - 501,065 after the tree
     - `top_route_3.rst`
   * - top-route-10
     - GDS and sign-off (SIGNOFF FAIL); detailed route of five iterations on `top-route-9`'s global route, and five more after antenna repair
     - -13.655 (sign-off -13.655)
     - -1,740.9
     - -0.662 (sign-off -0.797 at slow)
     - as `top-route-9`
     - 3,465 router violations; sign-off's deck 386 and 11 LVS shorts
     - 506,970 (sign-off)
     - `top_route_10.rst`
   * - top-route-11
     - global route, not finished at its record (trial floorplan, now on the main line; see `top_route_12.rst`)
     - -0.063 placed, -2.448 after the tree
     - -93.008
     - -0.051
     - 188 after 5 congestion iterations (probe)
     - -
     - 502,173 after the tree
     - `top_route_10.rst`
   * - top-route-12
     - GDS (RTL of `6fb9471`); detailed route clean; layout checks of sign-off only
     - -0.929 placed, -2.026 after the tree, -4.277 at global route, -8.614 final
     - -897.1
     - -0.396
     - 0 (62 tiles full)
     - 0 router violations; sign-off's deck 2 (NW.b), LVS clean
     - 506,800 after the tree
     - `top_route_12.rst`
   * - top-route-13
     - global route; Metal4 open over the spectrum buffers
     - as `top-route-12`
     - as `top-route-12`
     - as `top-route-12`
     - as `top-route-12`
     - -
     - as `top-route-12`
     - `top_route_12.rst`
   * - top-route-14
     - global route stopped (10,716 overflowed tiles); density 0.72, pair sums ahead of their register
     - -0.490 after the tree (functional -0.03)
     - -0.800
     - -0.020
     - 10,716 tiles (logic in the clock channel)
     - -
     - -
     - `top_route_12.rst`
   * - top-route-15
     - GDS and sign-off (SIGNOFF FAIL); one repair round on the extracted layout
     - +0.182 placed, -2.598 after the tree, -6.153 at global route, -1.273 final (sign-off -1.273)
     - -21.163
     - -0.033 (sign-off -0.033)
     - 0 (18 tiles full)
     - 0 router violations; sign-off's deck 2 (NW.b), LVS clean
     - 515,582 (sign-off)
     - `top_route_12.rst`
   * - top-route-16
     - clock tree stage stopped; as `top-route-15` at a density of 0.80
     - -0.219 placed, -3.822 before the tree's repair
     - -124.3
     - -0.238
     - -
     - -
     - -
     - `top_route_12.rst`
   * - top-route-17t
     - detailed route and repair round (trial, partition views of `corr-route-11`); pair sums mapped without ABC's rewriting
     - +0.407 placed, +0.211 after the tree, -0.765 at global route, -1.627 extracted before the round
     - -3.469 at global route
     - -0.219 before the round
     - 0 (2 tiles full)
     - 0 after the round
     - -
     - `top_route_17.rst`
   * - top-route-17
     - GDS and sign-off (SIGNOFF OPEN); one repair round on the extracted layout
     - +0.629 placed, +0.545 after the tree, -0.335 at global route, -1.276 extracted before the round, -0.057 final (sign-off -0.057)
     - -0.098
     - -0.006 (sign-off -0.006)
     - 0 (3 tiles full)
     - 0 router violations; sign-off's deck 0, LVS clean
     - 516,623 (sign-off)
     - `top_route_17.rst`
   * - top-route-18
     - detailed route, stopped; the clock trunk and feed built ahead of the tree
     - +0.105 after the tree, -0.513 at global route
     - -2.648 at global route
     - -0.077 at global route
     - 0
     - -
     - -
     - `top_route_19.rst`
   * - top-route-19
     - GDS and sign-off (SIGNOFF OPEN, 29 passed, mutants open); polar column step without its subtraction
     - +0.749 placed, +0.573 after the tree, -0.100 at global route, -0.617 extracted before the round, +0.092 final (sign-off +0.092)
     - 0
     - +0.041 (sign-off +0.041)
     - 0
     - 0 router violations; sign-off's deck 0, LVS clean
     - 500,397 (sign-off)
     - `top_route_19.rst`
   * - corr-eco-1
     - detailed route of the saturation ECO, stopped in pass 3; legalizer over the whole core
     - -
     - -
     - -
     - incremental route congested
     - 10,645 after pass 2
     - -
     - `corr_eco_1.rst`
   * - corr-eco-2
     - detailed route of the ECO, stopped in pass 11; own gap legalizer with row packing
     - -
     - -
     - -
     - incremental route congested
     - 1,431 after pass 10 (Metal4 shorts over the south memory)
     - -
     - `corr_eco_1.rst`
   * - corr-eco-3
     - detailed route of the ECO; second placement, Metal4 closed over the memories, whole global route
     - -
     - -
     - -
     - 1,038 tiles (985 over the memories)
     - 191 after pass 15, all over the south memory
     - 288,179 before routing
     - `corr_eco_1.rst`
   * - corr-eco-4
     - detailed route of the ECO, stopped at the router's pass after the antenna repair (DRT-0352); new cells partitioned across the memory columns' edges
     - -
     - -
     - -
     - 77 tiles (101)
     - 0 after pass 8
     - -
     - `corr_eco_2.rst`
   * - corr-eco-5
     - the same, guides of the antenna repair kept unmarked; stopped in the pass after it (DRT-0206)
     - -
     - -
     - -
     - 77 tiles (101)
     - 0 after pass 8, then 35 when stopped
     - -
     - `corr_eco_2.rst`
   * - corr-eco-6
     - antenna cells on the global route; stopped in the repair round's router pass after its antenna repair (DRT-0206)
     - -6.076 extracted before the round
     - -
     - -0.179 before the round
     - 77 tiles (101)
     - 0 after the first route, 34 when stopped
     - -
     - `corr_eco_2.rst`
   * - corr-eco-7
     - setup repair on placement before the route; stopped in the repair round (RSZ-0074)
     - -3.097 placed, -5.456 extracted before the round
     - -
     - -0.173 before the round
     - 71 tiles (94)
     - 0 after the first route
     - -
     - `corr_eco_2.rst`
   * - corr-eco-8
     - the round with the resizer's incremental global route; stopped as corr-eco-7 (RSZ-0074)
     - as corr-eco-7
     - -
     - as corr-eco-7
     - 71 tiles (94)
     - 0 after the first route
     - -
     - `corr_eco_2.rst`
   * - corr-eco-9
     - the round from a whole global route; stopped as corr-eco-7 (RSZ-0074)
     - as corr-eco-7
     - -
     - as corr-eco-7
     - 71 tiles (94)
     - 0 after the first route
     - -
     - `corr_eco_2.rst`
   * - corr-eco-10
     - GDS, views and sign-off (SIGNOFF OPEN, 26 passed; frozen, antenna, slack and electrical open); the round sizes alone
     - -3.097 placed, -5.456 extracted before the round, -4.153 estimated after its sizing, -8.463 final (sign-off -8.463)
     - -877.4 (sign-off -876.5)
     - -0.009 (sign-off -0.009)
     - 71 tiles (94), 77 (104) in the round
     - 0 router violations
     - -
     - `corr_eco_2.rst`
   * - corr-eco-11
     - GDS and views; the lanes mapped without rewriting, slice starts, slack-ordered legalizer
     - -0.411 placed, -1.661 extracted before the round, +0.031 estimated after its sizing, -2.308 final
     - -172.5
     - -0.174
     - 7 tiles (7), 5 (5) in the round
     - 0 router violations
     - -
     - `corr_eco_3.rst`
   * - corr-eco-12
     - stopped in the round's legalization (DPL-0036)
     - -0.726 placed, -2.233 extracted before the round
     - -
     - +0.018 before the round
     - 26 tiles (30)
     - 0 after the first route
     - -
     - `corr_eco_3.rst`
   * - corr-eco-13
     - GDS and views; resized cells keep their sites or their old size in the round
     - -0.726 placed, -2.233 extracted before the round, -1.380 estimated after its three passes, -2.266 final
     - -162.3
     - -0.136
     - 26 tiles (30), 34 (37) in the round
     - 0 router violations
     - -
     - `corr_eco_3.rst`
   * - corr-eco-14
     - stopped in the round's first legalization (DPL-0036); bound selects pulled to their loads, sizing in place (its round ran an edited script)
     - -0.019 placed, -1.349 extracted before the round, -0.005 estimated after its sizing
     - -
     - -
     - -
     - -
     - -
     - `corr_eco_4.rst`
   * - corr-eco-15
     - GDS, views and a sign-off run without `--record` (SIGNOFF FAIL: slack open; electrical on a stale row; record); scan inputs' hold read afresh
     - -0.019 placed, -1.195 extracted before the round, -0.013 estimated after it, -0.458 final (sign-off -0.458 at a port, -0.087 inside)
     - -3.08
     - +0.066 (sign-off +0.091)
     - 16 tiles (17), 18 in the round
     - 0 router violations
     - -
     - `corr_eco_4.rst`
   * - corr-eco-16
     - stopped in its patch route when the round's route changed
     - -
     - -
     - -
     - -
     - -
     - -
     - `corr_eco_4.rst`
   * - corr-eco-17
     - stopped on the placement check after the round's antenna repair (DPL-0033); two rounds, round routed on its own global route
     - -1.214 extracted before the round, +0.035 estimated after its sizing
     - -
     - -0.148 before the round
     - 8 tiles (9)
     - 0 after the patch's route
     - -
     - `corr_eco_4.rst`
   * - corr-eco-18
     - GDS, views and sign-off: SIGNOFF PASS, 30 checks; two rounds, then the antenna stage (three diodes)
     - -0.019 placed, -1.195 extracted before the rounds, -0.122 before the second, +0.025 estimated after it; sign-off +0.005
     - 0 (sign-off)
     - +0.068 (sign-off +0.088)
     - 16 tiles (17)
     - 0 router violations
     - 298,600 (sign-off)
     - `corr_eco_4.rst`
   * - corr-eco-19
     - the ECO's stages again at commit `51abc98` (the scripts of `corr-eco-18`), in a build folder of its own; a failed legalization in round 1 left other moves than in `corr-eco-18`, and the run went on from them; slack check only
     - -1.195 extracted before the rounds, -0.197 before the second, -0.028 estimated after it; sign-off +0.000
     - -
     - +0.100 estimated (sign-off +0.095)
     - -
     - -
     - -
     - `corr_eco_4.rst`
   * - corr-eco-20
     - the ECO's stages in `clean-signoff-1` (commit `0b5c681`), its placement part parted from `corr-eco-18`'s; sign-off: SIGNOFF FAIL, slack alone (30 of 31 checks pass)
     - -2.247 placed before sizing, -0.114 extracted before round 2, +0.009 estimated after it; sign-off -0.017 at one endpoint
     - -0.017 (sign-off)
     - +0.100 estimated (sign-off +0.093)
     - -
     - 0 router violations
     - -
     - `clean_signoff_1.rst`
   * - corr-eco-21
     - `corr-eco-20`'s patch stage with the sizing, antenna, final and view stages of commit `a6636aa`: SIGNOFF PASS, 31 checks
     - -0.037 extracted before the sizing stage, +0.034 after it; sign-off +0.037
     - 0 (sign-off)
     - +0.077 extracted (sign-off +0.093)
     - -
     - 0 router violations
     - 298,668 (sign-off)
     - `clean_signoff_1.rst`
   * - corr-eco-22
     - the ECO with the template write reset rule (commit `4b3c24f`): the patch stage stopped on signal 11 in its first antenna repair, a diode name that stood
     - -
     - -
     - -
     - 24 tiles before the stop
     - -
     - -
     - `corr_eco_5.rst`
   * - corr-eco-23
     - the ECO of commit `20181a9` in the shared build folder; slack, antenna, frozen and equivalence checks pass, electrical fails (7 pins)
     - -1.048 extracted after the patch, -0.173 before round 2, +0.090 estimated after it, +0.073 at the sizing stage; sign-off +0.073
     - 0 (sign-off)
     - +0.093 estimated (sign-off +0.097)
     - -
     - 0 router violations
     - -
     - `corr_eco_5.rst`
   * - corr-eco-24
     - the ECO of commit `20181a9` in `clean-signoff-2`; SIGNOFF FAIL, electrical alone (30 of 31 checks pass)
     - -1.048 extracted after the patch, -0.159 before round 2, +0.086 estimated after it, +0.101 at the sizing stage; sign-off +0.101
     - 0 (sign-off)
     - +0.098 estimated (sign-off +0.093)
     - -
     - 0 router violations
     - 298,262 (sign-off)
     - `corr_eco_5.rst`
   * - corr-eco-25
     - `corr-eco-24`'s patch stage with a sizing stage that ran repair_design first (commit `eb4d64a`, 14 buffers); SIGNOFF FAIL on slack, electrical (one capacitance pin) and record
     - +0.101 at the sizing stage before and after its repair, on a stale extraction of the changed nets; sign-off -0.830 at one accumulator bit, behind a new sg13g2_buf_1 with a fanout of 8
     - -5.724 (sign-off)
     - +0.098 estimated (sign-off +0.093)
     - -
     - 0 router violations
     - 298,443 (sign-off)
     - `corr_eco_5.rst`
   * - corr-eco-26
     - `corr-eco-24`'s patch stage with the sizing, antenna, final and view stages of commit `da3f16f`: buffers at the memory pins over 90% of their slew limit, cells over 90% of their capacitance limit sized up; SIGNOFF PASS, 31 checks
     - +0.101 at the sizing stage; sign-off +0.101
     - 0 (sign-off)
     - +0.098 estimated (sign-off +0.093)
     - -
     - 0 router violations
     - 298,365 (sign-off)
     - `corr_eco_5.rst`
   * - top-eco-1
     - the top's GDS with `corr-eco-10` and its sign-off, without a verdict (DRC unfinished; LVS stops at the unsigned partition; 24 checks pass)
     - -0.231 at P3's `bc_data_i[53]` (sign-off)
     - -0.231
     - +0.041 (sign-off)
     - -
     - DRC check unfinished after an hour
     - -
     - `corr_eco_2.rst`
   * - top-eco-2
     - the top's GDS with `corr-eco-13` and its sign-off, stopped after two hours without a verdict (DRC and mutants unfinished; LVS and levels stop at the unsigned partition; 25 checks pass)
     - +0.092 (sign-off)
     - 0
     - +0.041 (sign-off)
     - -
     - DRC check unfinished after 110 minutes
     - -
     - `corr_eco_3.rst`
   * - top-eco-3
     - the top's GDS with `corr-eco-15` and its sign-off, stopped after 52 minutes once `corr-eco-18` had passed its slack check (26 checks pass; electrical open: `u_spec.bc_data[60]` 306.7 fF; LVS stops at the unsigned partition)
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - -
     - DRC check unfinished
     - -
     - `corr_eco_4.rst`
   * - top-eco-4
     - the top's GDS with `corr-eco-18` and its sign-off: SIGNOFF PASS, 31 checks (a first run of the checks had no verdict, its LVS and DRC unfinished after 130 minutes)
     - +0.092 (sign-off)
     - 0
     - +0.041 (sign-off)
     - -
     - 0 (DRC and LVS checks)
     - -
     - `corr_eco_4.rst`
   * - top-eco-5
     - the top's GDS with `corr-eco-20` in `clean-signoff-1`, and its sign-off: SIGNOFF FAIL on levels alone, its partition not signed off (31 checks pass)
     - +0.092 (sign-off)
     - 0
     - +0.041 (sign-off)
     - -
     - 0 (DRC and LVS checks)
     - -
     - `clean_signoff_1.rst`
   * - top-eco-6
     - the top's GDS with `corr-eco-21` and its sign-off: SIGNOFF PASS, 32 checks
     - +0.092 (sign-off)
     - 0
     - +0.041 (sign-off)
     - -
     - 0 (DRC and LVS checks)
     - -
     - `clean_signoff_1.rst`
   * - top-eco-7
     - the top's GDS with `corr-eco-26` and its sign-off: SIGNOFF PASS, 32 checks
     - +0.092 (sign-off)
     - 0
     - +0.041 (sign-off)
     - -
     - 0 (DRC and LVS checks)
     - -
     - `clean_signoff_2.rst`
   * - clean-signoff-1
     - `make signoff` from a clean clone of commit `0b5c681`, empty build folder: both frozen levels rebuilt byte for byte; `pfom_corr` PASS, `pfom` OPEN (mutants), `pfom_corr_eco` FAIL (slack), `pfom_eco` FAIL (levels), the top's plan check FAIL (a stale pin rule); 10 of 14 steps pass
     - see the rows of `corr-route-12`, `top-route-19`, `corr-eco-20` and `top-eco-5`
     - -
     - -
     - -
     - -
     - -
     - `clean_signoff_1.rst`
   * - clean-signoff-2
     - `make signoff` from a clean clone: the frozen levels at commit `428678f`, the rest at `20181a9`; the ECO's stages after the patch stage and the ECO levels again at `da3f16f`. Both frozen levels rebuilt byte for byte as a separate build; `pfom_corr` PASS, `pfom` OPEN (mutants), `corr-eco-24` FAIL (electrical), `corr-eco-26` PASS, `top-eco-7` PASS; every own check passes
     - see the rows of `corr-route-12`, `top-route-19`, `corr-eco-24`, `corr-eco-26` and `top-eco-7`
     - -
     - -
     - -
     - -
     - -
     - `clean_signoff_2.rst`
