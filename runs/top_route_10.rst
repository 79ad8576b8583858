.. ============================================================================
.. top_route_10.rst  Top runs top-route-10 and top-route-11
.. ============================================================================

================================================================
top-route-10 and top-route-11: the top's first GDS and its bands
================================================================

`top-route-10` took the global route of `top-route-9` through a detailed route of five
iterations, the final stage and GDS, and gave the top its first whole sign-off run.
`top-route-11` is a trial floorplan that answers the place where that route failed. It is
kept on the branch `capture-bands` (commit `71210ce`), since it had not reached a detailed
route when this was written; the flow on the main line is that of `top-route-10`.

1 top-route-10: detailed route, GDS and sign-off
================================================

The flow of commit `21b09d2` limits the detailed route to `DRT_END_ITER` iterations a
level (64 in the partition, 5 at the top). It ran on `top-route-9`'s global route, eight
threads, stage by stage: `9_detail_route`, `9_eco` (no rounds at the top), `10_final`
and the GDS. The antenna check after the first route found violations, so the stage
repaired them and routed again, five iterations more.

The following table gives the router's violations after each iteration.

=====================  ===========================================
Route                  Violations after each iteration
=====================  ===========================================
first                  17,993; 5,656; 4,930; 2,038; 1,853; 1,709
after antenna repair   4,984; 3,704; 3,629; 3,484; 3,467; 3,465
=====================  ===========================================

Of the 3,465 violations left, 3,355 lie between y 195 and 300 um: in the south capture
band and over spectrum buffer 0. By kind they are Metal4 shorts (1,579) and spacing
(331), TopMetal1 spacing (572) and shorts (182), Metal5 shorts and spacing (292 each)
and Via4 cut spacing (182). Read from the router's report after its second iteration in a
separate probe of the same database: signal wires run on Metal4 over the SRAM, between its
upright Metal4 supply pins, and short those pins (690 of the shorts name VSS, 445 VDD);
vias from TopMetal1 land inside the SRAM's outline beside them.

The sign-off run (`signoff run signoff/pfom.toml --out build/signoff/top_route_10 -j 6`,
48 minutes) ends SIGNOFF FAIL. The following table gives its failed checks.

===============  ================================================================
Check            Finding
===============  ================================================================
slack            setup -13.655 ns at slow (u_rank.upper_slot to u_rank.order), 619
                 of 7,880 endpoints; hold -0.797 ns (u_tx scan path); recovery
                 -1.063 ns (reset synchronizer to u_tx); output setup -0.424 ns
                 (rx_data[29] to rx_ready)
electrical       348 slew and 95 capacitance misses at slow, worst a frame buffer
                 output (A_DOUT[18], 453.7 fF against 64 fF)
clocks           clock slew 448.8 ps at typical on 21 of 3,606 pins (u_tx)
constrained      32 endpoints unconstrained in each mode: the top's scan_out pins
                 and the scan_in pins of P1 to P3
crossings        36 crossings with no entry: each partition's rt_flag_o and
                 scan_out pins read as asynchronous
equiv            8 macro inputs differ from the synthesized netlist: P0's scan_in
rtl              507 registers differ, 197 unmatched and 207 undecided against the
                 RTL, most in u_ift; not traced
routing          rule misses on Via4, Metal2 to Metal5 and TopMetal1
antenna          2 nets (ratios 233 and 315 against 200)
ir               VSS drop 6.887% (82.6 mV) at a tie cell at the east end of the
                 clock channel (4965, 19 um); VDD passes
drc              386 misses: TM1.b 125, M5.b 82, M4.b 73, V4.b 58, M4.e 32,
                 M2.b 10, TM1.a 4, M3.b 1, M5.e 1
lvs              11 shorts
===============  ================================================================

The VSS drop comes from the grid in the clock channel. Its VSS TopMetal1 stubs end at y
12 um, so the VSS rail along the top of the channel's last row (y 18.9 um) has no via
there (read from the grid between x 4,700 and 4,975 um): it is fed along the Metal1 rail
from the top region, almost 4 mm away. The VDD stubs reach the rail at y 15.1 um.

The check levels stays open while the partition is open, and mutants are open at 25 of
30, as before. The record check failed because `runs/signoff.csv` had no row for the
top: the run was made without `--record`. A second whole run with `--record` (`--out
build/signoff/pfom -j 8`) gave the same checks and wrote the top's figures to
`runs/signoff.csv`.

The partition views explain two of the rows. The partition's Liberty views, written by
OpenROAD's `write_timing_model`, hold no timing arc to `scan_out`, which a lockup latch
drives, nor to the reserved `rt_flag_o`, which is tied low. At the top those pins drive
nets that no clock launches, so the scan paths between partitions and to the top's
`scan_out` are untimed (constrained) and read as asynchronous (crossings). The flat timing
script reads the partitions' netlists and times them.

2 top-route-11: capture bands and the SRAMs' Metal2 and Metal4
===============================================================

The floorplan puts a narrow band between frame buffer 1 and spectrum buffer 0, and
between spectrum buffer 1 and frame buffer 0, for each frame buffer's capture registers.
In `top-route-9` the placer filled the south band with logic of every unit: counted on its
clock-tree database, 472 nets had pins both below spectrum buffer 0 and above it, and the
band held flops of u_frame (51), u_peak (45), u_tx (25) and u_rank (24). Over an SRAM the
abstract blocks Metal1 and Metal3 whole but leaves Metal2 and Metal4 open between the
supply pins, so the router took those layers across.

The trial floorplan (floorplan_pfom.tcl on the branch) does the following:

- It fixes each frame buffer's 64 capture registers in its band, each in front of the
  output pin it captures, alternating between the two rows behind the row of the SRAM's
  tie cells. Each slot is as wide as the widest scan flop (19.2 um), since scan
  replacement and timing repair change the register's cell in place. The clock gate of
  the capture registers stands in the next row.
- It covers the rest of each band's rows with placement blockages, stretch by stretch.
- It blocks Metal2 and Metal4 over every top SRAM except a 2 um strip along its pin edge.
  The power grid is built the same with these blockages (the same via counts on every
  layer).

Four other forms failed first, each within the floorplan and placement stages:

========================================  ===============================================
Form                                      Result
========================================  ===============================================
exclusive fence with the registers        global placement diverged at its first
                                          iteration: it counts every keep-out near the
                                          fence into the fence's fixed area
soft blockage over the band               global route in under 2 minutes with no
                                          overflow, but legalization put 286 cells in
                                          the bands, and setup on global-route
                                          parasitics fell to -11.1 ns on nets that cross
                                          spectrum buffer 1
one hard blockage over the band           the placement check failed on the 184 fixed
                                          cells inside it
fixed fill cells on the free sites        legalization places over fill cells
========================================  ===============================================

The following table compares the two runs' stages.

==============================  =====================  ==========================
Stage                           top-route-9            top-route-11
==============================  =====================  ==========================
detailed placement, WNS         -0.524 ns              -0.063 ns
clock tree, WNS and TNS         -1.478 ns, -27.7 ns    -2.448 ns, -93.0 ns
clock tree, hold at fast        +0.034 ns              -0.051 ns
==============================  =====================  ==========================

Its global route had not finished after two hours, with no report before the router's
end (the overflow check collects the router's output until it returns). A probe of the
same clock-tree database with five congestion iterations, in 6 minutes, ended with 188
overflowed tiles (total overflow 188, against none in the soft-blockage form) and a wire
length of 3.33 m, against 3.02 m. Its congestion lay over spectrum buffer 0 (x 150 to 700
um, y 225 to 300 um), on nets between the result path and the ranking unit
(`record_slot_score`, `u_tx.store_score`) and on the capture registers' outputs. The
result pins stand on the south edge, so the result path sits south of spectrum buffer 0
while the ranking unit is in the main band; with Metal2 and Metal4 blocked over the SRAM,
only TopMetal1 crosses it.

After the clock tree the worst paths end in the inverse transform's sums
(`u_ift.cosine_alternate`, `cosine_side_sum`, `odd_real`), whose data path alone takes
10.7 ns, more than the period: about 45 cells from `u_ift.harmonic_real` through the
ripple carries of several sums in one cycle, launched 0.9 ns later than captured. A trial
that mapped `pfom_ift` to 5 ns in synthesis as well (`ABC_MODULE_TARGETS`) read -0.010 ns
placed and -2.596 ns after the tree, no better, so that setting was left as it is.
