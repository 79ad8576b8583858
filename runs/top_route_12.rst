.. ============================================================================
.. top_route_12.rst  Top runs top-route-12 to top-route-16
.. ============================================================================

=====================================================================
top-route-12 to top-route-16: capture bands, a clean route, and setup
=====================================================================

These runs take the capture band floorplan of `top-route-11` onto the main line, route the
top without a detailed-route violation for the first time, and change the inverse
transform's pair sums on the evidence of the clock tree stage. Each ran in a build folder
of its own, eight threads or fewer, from the synthesized netlist on.

1 What changed in the flow
==========================

=========================  =================================================================
Change                     Reason
=========================  =================================================================
capture bands              each frame buffer's 64 capture registers fixed two rows deep
                           behind its output pins, the rest of the band under placement
                           blockages (from `top-route-11`): in `top-route-10` the band took
                           logic of every unit and 472 nets crossed spectrum buffer 0
Metal2 and Metal4 blocked  over each SRAM but for a 2 um strip along its pin edge: the
over the SRAMs             router's shorts in `top-route-10` were wires on Metal4 between
                           the SRAM's supply pins
strap pairs in the strips  one TopMetal1 pair in each strip between two partitions and east
                           of P3 that no strap of the pitch crosses: the tie cells east of
                           P3 read a VSS drop of 6.887% in `top-route-10`
timing-driven placement    at the top only (`PLACE_TIMING_DRIVEN`); the nets from the
                           `scan_in` ports to P0's pins are held untouched, since the chains
                           are stitched in at P0's pins
prefix carry chains        Han-Carlson at the top (`PREFIX_ADDERS`); see section 4
=========================  =================================================================

2 top-route-12 and top-route-13: the bands at a density of 0.80
===============================================================

`top-route-12` ran the flow above with the RTL of commit `6fb9471` and a placement density
of 0.80. `top-route-13` was the same run with Metal4 left open over the two spectrum
buffers, which every net between a capture band and the main band crosses. Their global
routes gave the same figures to the last digit, so the spectrum buffers keep both layers
blocked.

The following table gives the stages of `top-route-12`.

====================================  ==========  ==========  ==========================
Stage                                 WNS (ns)    TNS (ns)    Other
====================================  ==========  ==========  ==========================
detailed placement (ideal clocks)     -0.929      -3.137      hold -0.270 at fast
clock tree, before repair             -5.495      -253.2
clock tree, after repair              -2.026      -66.004     hold +0.030 at fast
global route, before repair           -2.946      -171.8
global route, after repair            -4.277      -322.9      no overflow (62 tiles full)
final, flow's extraction              -8.614      -897.1      hold -0.396 at fast
====================================  ==========  ==========  ==========================

The global route took 23 minutes, against two hours and more before. The detailed route
(run with a limit of 20 iterations) reached no violations, and again after its antenna
round:

=====================  ==================================================
Route                  Violations after each iteration
=====================  ==================================================
first                  13,390; 2,686; 2,447; 131; 3; 0
antenna repair         21, 2 and 0 violations in three rounds
after antenna repair   520; 68; 75; 11; 0
=====================  ==================================================

It took 30 minutes in all. The top's limit of five iterations, set when the route over
spectrum buffer 0 stalled, would have stopped it at 3 violations, so the limit is now 20.

Setup was lost between stages. The worst paths after the clock tree ran from
`u_ift.harmonic_real` to the fold registers (`cosine_side_sum`, `cosine_total` and the
rest): the pair adder (partner plus harmonic) and the fold adder in one cycle, 26 cells.
At detailed placement the same path met with +0.970 ns (arrival 8.035 ns, ideal clocks).
After the clock tree its cells were the same but sized up, and their nets carried 0.02 to
0.06 pF in place of 0.004 to 0.01 pF: the stage's legalization had moved 3,048 cells by
more than 30 um (read from the databases of both stages), five of the chain's cells by 60
to 120 um. The density target had risen from 0.80 to 0.845 with the placer's own repair,
and the clock tree stage adds 11.5% of cell area. The gated clock of the fold registers
also arrived 0.5 ns before the free-running clock of `harmonic_real`.

Two changes followed: the pair sums are formed ahead of their register (section 4), and
the density is 0.72.

3 top-route-14 to top-route-16: the RTL change and the density
===============================================================

`top-route-14` took the RTL change and a density of 0.72. After the clock tree its worst
slack was -0.490 ns (a scan hop into P0, which mode `func` does not time at sign-off),
functional paths -0.03 ns, TNS -0.800 ns and hold -0.020 ns at fast. Its global route
stopped with 10,716 overflowed tiles: at that density the placer had spread top logic
(registers of `u_peak` among it) into the clock channel under P0 to P3, and the nets from
there crossed the partitions, where the top has no track below TopMetal1. A soft placement
blockage now covers the clock channel east of the top region; the clock tree and repair
may still place buffers there.

`top-route-15` is that flow. `top-route-16` was the same flow at a density of 0.80 and
was stopped at its clock tree stage, whose first legalization added 20 and 21% to the
wire length (7% in between), with setup at -3.822 ns before repair.

The following table gives the stages of `top-route-15`.

====================================  ==========  ==========  ==========================
Stage                                 WNS (ns)    TNS (ns)    Other
====================================  ==========  ==========  ==========================
detailed placement (ideal clocks)     +0.182      0           hold -0.189 at fast
clock tree, before repair             -3.693      -21.801
clock tree, after repair              -2.598      -21.171     hold -0.042 at fast
global route, after repair            -6.153      -174.0      no overflow (18 tiles full)
extracted, before the repair round    -5.689      -439.8      hold -0.360 at fast
extracted, after one round (final)    -1.273      -21.163     hold -0.033 at fast
====================================  ==========  ==========  ==========================

The clock tree stage again lost setup to legalization (6% more wire length, 230 um at the
most): the pair adder's cells moved apart and their nets rose from about 0.01 to 0.06 pF.
The global route took 12 minutes and the detailed route 21 (0 violations, 23 antenna
violations repaired, 0 again after five iterations). The repair round on the extracted
layout sized up 177 cells and routed 1,117 nets again, and took setup from -5.689 to
-1.273 ns. A second round stopped in its setup repair with RSZ-0074 (a net whose global
route reached two of its four pins), so the top runs one round.

The whole sign-off run (`signoff run signoff/pfom.toml -D build=build/pfom_f --record
--out build/signoff/top_route_15 -j 8`, 48 minutes) ends SIGNOFF FAIL. Routing (no router
violation), LVS, IR drop (1.153%, 13.8 mV), antennas and clock slew (137.7 ps) pass.
Setup misses by 1.273 ns at slow (40 endpoints, P2's return valid through the bus select
and pair adder), hold by 0.033 ns at fast (2 endpoints). DRC finds 2 NW.b misses at the
east ends of the two capture bands, where the band's blockages leave gaps between fixed
cells that fill cells may not enter. Slew misses are on the scan_mode net (7.3 ns) and
the frame buffers' data inputs; rtl, equiv, crossings and constrained are as before;
mutants are 24 of 30; the levels check fails because the partition's sign-off report
predates the RTL change. Each is in `signoff/pending`. Power is 72.94 mW.

Flat timing on the final netlists (`top-route-15` with `corr-route-11`): setup -1.491 ns
(func) and -0.194 ns (shift) at slow, hold -0.098 ns at slow and -0.211 ns at fast; the
top's flops are clocked 1.337 ns after the partitions' port registers at slow, and the
partitions' clock pins spread by 0.541 ns. R2 and R11 pass (hold +1.976 and +4.092 ns at
slow, +0.745 and +1.548 ns at fast). The scan shift simulation of the final netlists passes
(8 chains, 10,906 flops). The layout picture is `doc/images/pfom_routed.png`.

4 Carry chains
==============

With `PREFIX_ADDERS` set, every adder and comparator of the level is mapped as a
Han-Carlson prefix tree before ABC. At synthesis, without wires, the worst slack of the
inverse transform rose from +1.577 to +2.076 ns and of the fold registers from +3.286 to
+3.686 ns, for 0.1% more cell area. The netlist after ABC still shows ripple chains on the
fold and pair paths (alternating a21oi and o21ai cells), since ABC maps for the clock
period and keeps area where the period is met without wires. The setting stays, since it
gained 0.4 to 0.5 ns at synthesis; the chains that ABC rebuilds are not counted on.
