.. ============================================================================
.. top_route_17.rst  Partition run corr-route-12, top runs top-route-17
.. ============================================================================

=========================================================================
corr-route-12 and top-route-17: a partition that passes, and top mapping
=========================================================================

The partition gets a third repair round on its extracted layout and views with the scan
arcs, and passes its whole sign-off run. The top is mapped again with the carry chains of
the inverse transform kept as synthesis built them, and its repair round on the extracted
layout now also mends slew, capacitance and the hold endpoints that the hold repair leaves.
`corr-route-12` and `top-route-17` ran from the flow of commit `7152476`, and the trial
`top-route-17t` from that flow before its last mapping and constraint changes. Each used
eight threads or fewer.

1 corr-route-12: the partition
==============================

`corr-route-11` missed setup by 0.003 ns at one lane accumulator and by 0.004 ns on one
broadcast feedthrough after two repair rounds. `corr-route-12` runs three rounds
(`ECO_ROUNDS`) with a setup margin of 0.03 ns (`ECO_SETUP_MARGIN`), from the same routed
database. Each round also runs `repair_design` first, with scan_mode's case analysis
lifted for that step (section 3), in the first round only: in the second round of a first
attempt that step stopped with RSZ-0074 (a global route that reached 2 of a net's 3 pins),
and the run was begun again.

=====  ====================================  ==================  =================
Round  Extracted setup at slow, round start  Hold at fast        Nets routed again
=====  ====================================  ==================  =================
1      -0.405 ns                             +0.017 ns           259
2      -0.385 ns                             +0.052 ns           32
3      +0.012 ns                             +0.051 ns           4
=====  ====================================  ==================  =================

The views now carry the arc from the clock's falling edge to each `scan_out`. Each
`scan_out` is the chain's lockup latch through an AND gate that scan_mode opens, and the
functional constraints hold scan_mode at 0, so `write_timing_model` had written no arc.
`views.tcl` holds the eight gates open by case analysis and stops when it finds another
number of gates than chains. That guard was seen to stop the view session when run with
`SCAN_CHAINS=7`:

::

    Error: views.tcl, 32 views: 8 scan_out gates found, 7 chains expected

The whole sign-off run (`signoff run signoff/pfom_corr.toml --record`) ends SIGNOFF PASS,
28 checks passed: setup +0.032 ns at slow, hold +0.044 ns at fast, port-register skew
0.196 ns, IR drop 0.064%, power 12.07 mW, mutants 90% and 95% (control), DRC and LVS clean.
Standard-cell area is 271,097 um2. A first run on this layout failed only on the pending
row for the old setup miss, which was then removed.

2 top-route-17: mapping
=======================

In `top-route-15` the worst paths ran from P2's return valid through the inverse
transform's bus select into the pair adder, 24 cells, of which 20 were a ripple carry
chain, in spite of the Han-Carlson trees of `PREFIX_ADDERS`. ABC's rewriting (`dc2`,
`dch`) rebuilt them: it takes the module's longest path as its target, and sees no input
arrive late. Mapped alone, the module was timed without wires, the return bus arriving
2.0 ns into the cycle:

=============================================  =================  =================
Mapping of `pfom_ift`                          Bus to pair sum    Worst arrival
=============================================  =================  =================
stock script, period target                    3.64 ns            6.92 ns
stock script, 2 ns target                      3.64 ns            6.92 ns
own module for the pair sums, 1 ns target      2.82 ns            -
no rewriting, period target                    1.89 ns            5.39 ns
=============================================  =================  =================

`ABC_KEEP_STRUCTURE` names the modules that ABC maps without `dc2` and `dch`, for 5.6% more
area in `pfom_ift`. A trial with that change alone, on the old partition views
(`top-route-17t`), gave +0.407 ns placed and +0.211 ns after the clock tree (against
+0.182 and -2.598 ns in `top-route-15`), and -0.765 ns at global route, where the
angular transform's output sums (`u_angft.upper`, `lower`) led. Mapped to 5 ns in place of
the period, the angular transform's longest unplaced path is 7.87 ns against 6.57 ns, for
5.4% more area, so `pfom_angft` joins `ABC_MODULE_TARGETS`. The same mapping without
rewriting gained nothing there.

Synthesis also merged five registers into others with the same next state (bits 13 to 15
of the inverse transform's harmonic position into their copies, a peak search angle bit,
the polar frame release). The sign-off's RTL comparison then found no partner for them,
and 741 registers behind them differed. `SYNTH_KEEP_REGISTERS` sets keep on every register
ahead of the fine synthesis at the top, which adds the five flops.

3 top-route-17: constraints and repair
======================================

With the new views, the functional mode timed paths that only scan shift uses. The top's
functional constraints now hold every partition's `scan_out` and `rt_flag_o` at 0 by case
analysis (both are constants inside the partition in that mode), and false-path the pins
`u_corr0/scan_in`, which no partition reads with scan_en low. A first start with the case
analysis alone reached -2.1 ns at the top's `scan_out` ports after the clock tree and was
stopped, and so was the next, whose clock tree left -0.555 ns on `u_corr0/scan_in[0]`.

The repair round on the extracted layout (`9_eco.tcl`) gained two steps:

- `repair_design` with slew and capacitance margins of 20% and 10%, with scan_mode's case
  analysis lifted, since repair leaves a constant net alone: in `top-route-15` that net
  reached 7.3 ns at the clock gates' test inputs.
- A delay cell (`sg13g2_dlygate4sd3_1`) at each hold endpoint that the hold repair leaves
  below half its margin, where the pin's setup slack at slow is above 1 ns. On the trial's
  routed layout it placed four, on scan inputs of `u_rx` and `u_peak`.

The capture bands' placement blockages are removed ahead of fill (`10_final.tcl`), since
they kept fill out of the gaps at the bands' ends, where NW.b failed in `top-route-15`.

The following table gives the stages of `top-route-17`.

====================================  ==========  ==========  ==========================
Stage                                 WNS (ns)    TNS (ns)    Other
====================================  ==========  ==========  ==========================
detailed placement (ideal clocks)     +0.629      0           hold -0.209 at fast
clock tree, before repair             +0.554      0           hold -0.277 at fast
clock tree, after repair              +0.545      0           hold +0.026 at fast
global route, after repair            -0.335      -2.618      no overflow (3 tiles full)
extracted, before the repair round    -1.276      -26.087     hold -0.212 at fast
extracted, after one round (final)    -0.057      -0.098      hold -0.006 at fast
====================================  ==========  ==========  ==========================

Before the repair round the worst path was the recovery of the frame capture registers'
resets (-1.276 ns). The round mended 55 slew and 4 capacitance misses (37 buffers), sized
up 14 cells and added 13 buffers for setup and 44 hold buffers, placed no delay cell at a
hold leftover, and routed 605 nets again. The detailed route took 25 minutes (0
violations), the round 19, fill and the GDS 2. Fill took out 192 band blockages.

The whole sign-off run (`signoff run signoff/pfom.toml --record`, 56 minutes) passes
routing, DRC (no marker, against 2 NW.b in `top-route-15`), LVS, IR drop (1.032%),
antennas, equivalence, the RTL comparison, crossings, constraints, gate simulation and
the levels check, which reads the partition's passing run on the same GDS and RTL. Its
first run failed equivalence, the RTL comparison, crossings, DRC and constraints only on
their pending rows, which nothing failed any more, and was run again without them (50
minutes, ten jobs):

::

    SIGNOFF OPEN pfom (not signed off): 26 passed; open: mutants, slack, clocks, electrical

What is left:

===========================  ==================================================================
Check                        Figure
===========================  ==================================================================
slack                        setup -0.057 ns at slow (4 endpoints in the polar resampler),
                             hold -0.006 ns at fast (1 endpoint, P0's return valid)
electrical                   5 slew misses at the frame buffers' data inputs (0.647 ns against
                             0.595 ns); the scan_out ports meet P3's pins with no buffer
clocks                       clock pin slew 162.4 ps at typical against 150 ps, 4 frame capture
                             registers
mutants                      24 of 30 (80%), each survivor argued in `signoff/pending`
===========================  ==================================================================

Cell area is 516,623 um2 (25,549 cells at synthesis), power 72.77 mW and port-register skew
0.089 ns.

Flat timing (`make flat-timing`, `top-route-17` with `corr-route-12`) gives setup -0.057 ns
at slow in mode func (was -1.491 ns) and -1.248 ns in mode shift, where the reset bypass
carries `rst_n` through the top's and P3's reset buffers against its 9.708 ns bound. Hold
is -0.278 ns at slow and -0.248 ns at fast, mostly at the input stream's registers, whose
ports the script times against the ideal clock. The top's flops are still clocked 1.354 ns
after the partitions' port registers at slow, and the partitions' clock pins spread by
0.631 ns. R2, R10, R11 and the shift hold into P0 pass. The scan shift simulation passes
(8 chains, 10,911 flops). The layout picture is `doc/images/pfom_routed.png`.

4 Not done
==========

A second repair round, buffers at the scan_out ports, the capture clocks' slew and the
clock tree's balance between the top and the partitions were not attempted in this run.
