.. ============================================================================
.. corr_eco_2.rst  Partition ECO runs corr-eco-4 to corr-eco-10
.. ============================================================================

==========================================================
corr-eco-4 to corr-eco-10: the memory columns and timing
==========================================================

These runs continue `corr_eco_1.rst`. They all start from the frozen database of
`corr-route-12`, and each ran `make LEVEL=pfom_corr eco-route` with eight threads.
`corr-eco-10` (commit `439e378`) is the first to write an ECO database, and the rest of
the ECO's runs (views, the top's GDS, both sign-off runs, flat timing, the scan shift and
the hand-off) use it. Its layout misses setup by 8.46 ns at slow, so neither ECO
configuration is signed off.

1 Nets across the columns' edges
================================

The rows west and east of each memory reach the band only across the column's edge that
faces it. The frozen layout's nets between the band and the lane registers in the
south-west column already used most of that edge's upright tracks. The patch had placed
the copied adders of those registers' sums in the band, and in `corr-eco-3` the added
crossings overflowed across the memory, where the router shorted them to its supply pins.

From `corr-eco-4` on, each new cell takes a side of each column's edge by a
Fiduccia-Mattheyses partition that minimizes the nets with pins on both sides, the frozen
cells held where they stand and each column taking new cells up to its free area. The
second placement moves each cell into the column that it takes, or out of one that it
does not. The loads of reused nets then join their nearest copy again, which changes the
nets that the partition counts, so the round runs twice. A new scan flop joins a chain on
its own side of the edge. The following table gives the nets that cross each column's
edge, from the stage's log (columns north-west, north-east, south-west, south-east).

==========================================  ===================
Layout                                      Nets across edges
==========================================  ===================
`corr-route-12`                             122, 128, 130, 116
`corr-eco-4`, patch before the partition    122, 128, 256, 116
`corr-eco-4`, after the first round         122, 128, 177, 116
`corr-eco-4`, after the second round        122, 128, 165, 116
==========================================  ===================

The whole global route of the patch then left 77 overflowed tiles (101 in all), against
1,038 in `corr-eco-3`, all of them at the south-west column's edge and over the memory's
west corner. The ECO's own gate of 1,200 tiles gave way to the flow's gate of 100:

::

    Metal2           42229         28865           68.35%             0 /  2 /  9
    Metal3           72287         48093           66.53%             1 /  0 / 18
    Metal4          103629         49254           47.53%             0 /  3 / 65
    Metal5          122278         56317           46.06%             1 /  0 /  9
    [INFO GRT-0018] Total wirelength: 1694916 um

The detailed router reached no violation in every one of these runs. In `corr-eco-4` it
went from 5,813 violations after its first pass to 964, 759, 7 and 6, and to 0 after its
ninth pass.

2 Antenna repair and the incremental router
===========================================

The detailed route broke 14 antenna rules. The repair that follows routes the repaired
nets globally again without the first route's allowance for congestion, and marks their
guides congested while any tile is over capacity. In `corr-eco-4` the router refused them
(DRT-0352, "Input route guides are congested"). `corr-eco-5` keeps those guides without
the mark. The router's pass went from 396 violations to 33 and 35, and then stopped on a
repaired net whose wires it had left apart:

::

    Error: eco_net_264 1 pin not visited #guides = 11
    Error: checkConnectivity break, net eco_net_264
    [ERROR DRT-0206] checkConnectivity error.

`corr-eco-6` places antenna cells on the global route, as the frozen flow's global route
stage does (17 violations, then 15, 1 and 0). The detailed route still broke three rules,
and the incremental pass after their repair ended clean (35, 4, 3 and 0 violations).

3 Timing of the patched layout
==============================

The extraction of `corr-eco-6` gave -6.076 ns of setup at slow and -0.179 ns of hold at
fast. The worst paths run from the lanes' sum enables through the copied real adders into
bits 16 to 19 of the sums, through 25 gates, each of size 1, spread over 400 um of the
band:

::

    g_lane[2].u_lane.sum_enable[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)      2.817
    fanout1870/X (sg13g2_buf_1)                     cap 0.404  slew 2.526  5.591
    eco_cell_1003/Y (sg13g2_xnor2_1)                                      16.844
    g_lane[2].u_lane.g_sum[0].value[18]$_DFF_PN0_/D                       -6.076 slack

The frozen flow sized its netlist at placement and after the clock tree. The patch's
copies came to the route unsized, and its repair round after the route resized or added
351 cells and routed 1,134 nets again. The router's incremental pass after the round and
its antenna repair stopped as in `corr-eco-5` (DRT-0206), so `corr-eco-6` has no database
either.

`corr-eco-7` repairs setup on placement parasitics before the route, as the frozen
placement stage does, and its repair round routes the whole partition again in place of
the incremental pass. On the placement's estimate the repair took the worst slack from
-3.153 ns to +0.005 ns with 82 gates resized and 41 buffers, in a copy of the stage
stopped there. Legalizing those 102 cells then moved some of them up to 376 um, since the
lanes' bins are 75 to 95% full, and the estimate fell back to -3.097 ns. The stage now
legalizes them without the density limit, which left the same figure. The global route
left 71 overflowed tiles, the router reached no violation after its seventh pass, and the
incremental pass after the antenna repair ended clean (56, 2, 1 and 0 violations). The
extracted layout stood at -5.456 ns of setup at slow and -0.173 ns of hold at fast. The
repair round then stopped, because without the incremental global route the resizer
found no route for a net that it buffered:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1887/X'
    and net 'net1886' at grid (277200, 442800): found route to 7 pins, expected 8

`corr-eco-8` keeps the resizer's incremental global route for the round and ends it
before the whole partition is routed again. It repeated `corr-eco-7` up to the round and
stopped there on the same net, whose global route missed the pin of an antenna cell that
the repair after the detailed route had placed. `corr-eco-9` starts the round from a
whole global route, and no longer lets the legalizer pack a row, which moves routed cells,
when it places the antenna cells after a detailed route. The resizer's first buffering
move stopped as before, on another net:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_cell_595/Y'
    and net 'eco_net_409' at grid (622800, 406800): found route to 1 pins, expected 2

The cause of the missing pin was not found. In `corr-eco-8` no cell moved between the
first detailed route and the round, so the antenna cells were not it, and the guess of
the `corr-eco-8` commit is void. `corr-eco-10` repairs setup in the round by sizing alone,
which builds no tree, and lets a repair that stops all the same log its message and go
on to the route.

4 corr-eco-10
=============

The round's sizing took the worst setup slack from -5.456 ns to -4.153 ns on the
placement's estimate, and 13 buffers met hold. The whole route that followed left 77
overflowed tiles and reached no violation after its ninth pass, and the pass after its
antenna repair ended clean (108, 7, 10 and 0 violations). The stage's report gives the size
of the patch:

::

    cells added                  2062
    cells removed                 853
    cells resized                 151
    cells moved                  1547
    nets with new pins           5901
    scan flops inserted           149
    scan chain lengths       238 239 246 248 248 249 249 250

The sign-off run (`signoff/pfom_corr_eco.toml`, commit `439e378`) ended SIGNOFF FAIL on
its first run and, once each miss stood in the pending list and its figures in
`runs/signoff.csv`, SIGNOFF OPEN with 26 checks passed (equivalence with the patched RTL,
DRC, LVS, routing, gate simulation, the bench and 93.3% of the mutants among them). The
following table compares it with the frozen partition's run of `corr-route-12`:

==============================  ================  ===================================
Figure                          corr-route-12     corr-eco-10
==============================  ================  ===================================
setup at slow, func             +0.032 ns         -8.463 ns, 324 endpoints
setup at typical, func          met               -1.001 ns, 16 endpoints
hold at fast                    +0.044 ns         -0.009 ns, 1 endpoint
port paths at slow              met               -0.146 ns, `bc_data_i[45]` to `bc_data_o[45]`
slew and capacitance            met               2 pins over 2.507 ns, 1 over 300 fF
antenna                         clean             `scan_in[0]`, ratio 330 (at most 200)
frozen clock tree               -                 9 buffers moved
equivalence with the RTL        pass              pass (patched RTL)
routing                         pass              pass, no router violation
==============================  ================  ===================================

The setup paths are the copied real adders. Their gates are sized now, but each carry
stage drives 70 to 100 fF of wire, because the cells of one adder lie hundreds of microns
apart:

::

    g_lane[1].u_lane.sum_enable[0]$_DFF_PN0_/Q      2.943
    eco_cell_545/Y (sg13g2_o21ai_1)     0.068 pF  slew 1.047   8.608
    eco_cell_555/Y (sg13g2_o21ai_1)     0.083 pF  slew 1.264  10.669
    eco_cell_635/Y (sg13g2_nor2_2)                            18.967
    g_lane[1].u_lane.g_sum[2].value[19]$_DFF_PN0_/D   -8.463 slack

The second placement starts each copied cell at the mean of its nets' other pins, and the
nets of an adder's bit reach the four harmonics' registers and the carry chain's
neighbours at once, so the chain spreads along the band. The round's legalization of the
resized cells then moved them further (slack -4.153 ns on the estimate before it), as the
placement stage's legalization had (`corr-eco-7`). Three of the five moved clock buffers
that the report names stand beside antenna cells, which points to the legalizer of the
antenna repair on the global route, though that was not confirmed. The antenna miss is on
`scan_in[0]`, at a delay cell that the round's hold repair added 267 um below the port's
pin.

5 The top around the ECO partition
==================================

`top-eco-1` keeps the frozen top's netlist, placement and routing (`top-route-19`), read
from its DEF with the ECO partition's abstract, and streams its GDS with the ECO
partition's layout. The frozen check refused the frozen database itself as the layout to
judge ("frozen.start is the final layout itself"), and a byte copy of it as well, so the
top's database is now read from its DEF. Its sign-off run (`signoff/pfom_eco.toml`,
commit `87b717a`) had no verdict when this record was written, because its DRC check was
still running after an hour. Of its other checks 24 pass, the frozen check among them
(netlist, clock tree, placement, pins, pin order and outline kept). Setup (-0.231 ns at
slow) and capacitance (355 fF) at P3's `bc_data_i[53]` stand open; the ECO's route doubled
that pin's input capacitance (0.134 pF to 0.280 pF at slow). LVS stops at the partition,
whose GDS is not signed off. The mutants check failed only on its pending row, which
proved needless: on the ECO's sources the top's mutants pass, 26 of 30 (86.7%), control
19 of 20, and the row is gone. Hold is met (+0.041 ns at fast).

Flat timing across both levels with `corr-eco-10`, with the flag's paths timed, gave the
following (`make flat-timing-eco`):

==============  ===========  ===========  =======
Mode, corner    Setup (ns)   Hold (ns)    Result
==============  ===========  ===========  =======
func, slow      -8.425       +0.145       FAIL
func, fast      +1.803       -0.009       FAIL
shift, slow     +12.024      +0.145       PASS
shift, fast     +13.794      -0.009       FAIL
==============  ===========  ===========  =======

The misses are the partition's own. The clock level skew is 0.490 ns at slow and 0.190 ns
at fast (at most 1.0 ns), and the partitions' clock pins stay within 0.072 ns and 0.029
ns of each other (at most 0.3 ns). The scan shift through every chain of the top's final
netlist with `corr-eco-10` passes (8 chains of 1,407 to 1,454 flops, 11,507 in all), and
`make handoff` wrote 45 files for the four levels from a clean tree.

6 Not done
==========

A trial copy of the stage, stopped after the placement stage's repair, pulled each copied
cell towards the registers that it reaches, with that point counted as 2, 4 or 10 more
nets. On the placement's estimate the worst setup slack came out as follows, against
-3.153 ns before the repair and -3.097 ns after it in `corr-eco-10`:

==============  ===============  ==========================
Pull (nets)     Before repair    After repair and legalizing
==============  ===============  ==========================
2               -5.255 ns        -4.473 ns
4               -5.515 ns        -1.696 ns
10              -6.269 ns        -2.995 ns
==============  ===============  ==========================

The pull shortens the carry stages' wires (15 to 70 fF with a pull of 4) but lengthens
other paths, and the figures after the repair follow the legalizer's moves more than the
pull, so the trial is not part of the script.


The ECO database is not signed off. The next steps are to start each copied adder from
the places of the frozen cells that it replaces, so that its carry chain stays together;
to legalize a resized cell by packing its own row in place of a search for a gap; to keep
the antenna repair's legalizer off the clock tree; and to give a delay cell that the hold
repair adds on an input port's net an antenna cell of its own. The causes of RSZ-0074 in
the round and of DRT-0206 after an incremental antenna repair were not found, and the
stage works round both.
