.. ============================================================================
.. corr_eco_3.rst  Partition ECO runs from corr-eco-11 on
.. ============================================================================

=====================================================
corr-eco-11 on: the patch's netlist and the legalizer
=====================================================

These runs continue `corr_eco_2.rst`. Each starts from the frozen database of
`corr-route-12` and runs `make LEVEL=pfom_corr eco-route` with eight threads. Timing is
setup at slow and hold at fast. "Placement's estimate" is the stage's own figure on
placement parasitics at nominal RC, where the frozen layout reads +0.005 ns; sign-off
reads the frozen layout at +0.032 ns.

1 Where corr-eco-10 lost its time
=================================

`corr-eco-10` missed setup by 8.463 ns at slow. A comparison of its database with the
frozen one gave two causes:

- The frozen script's synthesis of the patched RTL merged the saturation's clear and bound
  selects into the accumulators' adders, so no net of the patched netlist matched the
  frozen adders' inputs, and the patch copied all eight 20-bit ripple adders (2,062 cells
  added, 853 removed).
- The copies zigzagged across the band. The frozen registers of one sum lie along 600 um
  of the band (bit 0 near x = 45 um, bit 12 near x = 660 um), and the frozen carry chain
  runs along them in order, with 10 to 30 fF on each stage. The copies started from the
  mean of their nets and went, after legalizing, from x = 124 to 360, 12, 192, 102 and 280
  um on successive carry stages, with 70 to 100 fF each.

2 Changes to the stage
======================

- The lanes of the patched RTL are mapped without ABC's rewriting
  (`ECO_ABC_KEEP_STRUCTURE = pfom_corr_lane` in `flow/eco.mk`, the frozen script's
  `ABC_KEEP_STRUCTURE`). The base selects then stay nets of their own, the patch's
  rectification replaces 160 layout nets at the frozen adders' inputs, and the 640 changed
  sum endpoints keep their frozen adders. The patch now copies 1,438 cells before repair,
  against 1,742.
- Each copied cell whose bit slice the frozen layout holds (the set of changed registers
  that it reaches through gates alone, 331 slices behind 680 registers) starts at the mean
  place of the frozen cells of that slice, and holds it while the others move to the mean
  of their nets: 824 of 1,438 cells in the first placement, 976 of 1,622 in the second.
- The legalizer places the cells that miss setup first, the worst first, and lets them
  pack a row sideways in place of a free gap more than 2 um away; it used to place the
  widest first.
- The clock tree's cells are locked while the antenna repair legalizes its cells
  (`corr-eco-10` moved nine of them).
- A new buffer or delay cell on an input port's net stands beside the port's pin
  (`corr-eco-10`'s antenna miss at `scan_in[0]`).
- The repair round's hold margin is 0.1 ns (`ECO_HOLD_MARGIN`), since a scan path missed
  hold by 0.009 ns at sign-off with the frozen stage's 0.05 ns.

3 Trials of the placement stage
===============================

Each trial is a copy of the stage stopped after the placement stage's repair, with four
threads. The table gives the worst setup slack at slow on the placement's estimate
before and after that repair, and after it at sign-off's slow RC (12% over nominal):

========================================================  ======  ======  ==========
Trial                                                     Before  After   After, RC
========================================================  ======  ======  ==========
stage of `corr-eco-10`                                    -3.153  -3.097  -3.974
slice starts and the slack-ordered legalizer              -2.863  -1.048  -1.667
and the accumulators' adders as Han-Carlson prefix trees  -2.783  -1.897  -2.582
and the lanes mapped without rewriting                    -1.369  -0.212  -0.688
the lanes mapped without rewriting, ripple adders         -1.775  -0.411  -0.907
and sign-off's RC with a 0.3 ns margin in the repair      -2.383  -1.763  -1.763
and buffer removal in the repair                          -1.775  -0.363  -0.870
and the registers' buffer trees built again               -1.968  -0.369  -0.862
========================================================  ======  ======  ==========

With the lanes mapped without rewriting, the patch keeps the frozen adders whatever form
the patched netlist gives them, so the prefix trees change nothing there; the run uses
ripple adders and no new script. A margin or sign-off's RC in the placement repair sets it
on frozen paths (the frozen layout reads -0.17 ns at that RC): it resized or added 657 to
668 cells, and in a trial with the prefix trees strung more than 30 buffers on a
multiplier's path. Buffer removal and rebuilt buffer trees (276
buffers removed, 360 inserted) stayed within the trials' spread and are not in the stage.
The worst path after the repair runs from a sum enable through two frozen buffers of size
2 and three copied gates into the frozen carry chain, 2.45 ns from the clock to the chain
where the frozen layout takes 1.53 ns.

4 corr-eco-11
=============

`corr-eco-11` (commit `6e2d724`) is the first run with these changes. The patch copied
1,856 cells and removed 489, its global route left 7 overflowed tiles (77 in
`corr-eco-10`), and the detailed router reached no violation. The extracted layout stood
at -1.661 ns before the repair round (-5.456 ns in `corr-eco-7`), and the round's sizing
took the estimate to +0.031 ns:

::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
       0*   |       0 |       0 |        5 |      0 |     0 |    +0.0% |   -1.661 |
    final   |       0 |     186 |        5 |      0 |     0 |    +0.1% |    0.031 |

The final stage's report then gave -2.308 ns at slow (TNS -172.5 ns) and -0.174 ns of
hold at fast. The round's legalizer had moved the cells that the repair resized in place:
a comparison with the database before the round found 88 cells moved by more than 20 um.
Buffers upsized to size 16 moved up to 554 um, adder gates of size 2 up to 94 um (the
imaginary carry chain of lane 2 took 43 to 67 fF a stage), and five frozen input buffers
moved up to 879 um, to the pins of their ports, by the new rule for buffers on input
ports, which was meant for new cells alone.

From commit `33e1f3b` on, a resized cell keeps its old sites until its turn, and where no
place lies within 10 um, even after a gate or buffer with over 1 ns of slack has been
moved away for it, it takes its old size back. The round sizes in up to three passes, each
legalized and timed again. The pin rule binds new cells only. At the placement stage the
resized cells still take the nearest room, since the trials gave -2.33 ns there when they
took their old sizes back and -0.99 ns when cells were moved away for them, against
-0.41 ns.

5 corr-eco-12
=============

`corr-eco-12` (commit `33e1f3b`) stopped in the round's first legalization:

::

    [INFO DPL-0035]  fanout2893
    [INFO DPL-0035]  rebuffer2874
    [INFO DPL-0035]  fanout1921
    [INFO DPL-0035]  _11954_
    [ERROR DPL-0036] Detailed placement failed.

A copy of the round, run on the database that `corr-eco-12` wrote before it, found two
faults. A cell back on its old sites can stand closer to its neighbours than the ECO's
padding, as the frozen flow placed it, and the detailed placement then had to move it
in rows that were full. A reserved footprint also took sites in every row at its height,
among them the other memory column's row, where they lay at negative sites, and the
legalizer placed three cells from those sites over the south memory (DPL-0004). Cells on
their old sites are now held in the detailed placement, a footprint covers only the row
under its cell, and an opening stays within its row. The copy then ran through:

::

    repair round, pass 1: 179 cells new or resized, setup at slow -1.358 ns after legalizing
    repair round, pass 2: 34 cells new or resized, setup at slow -1.358 ns after legalizing
    repair round, pass 3: 27 cells new or resized, setup at slow -1.358 ns after legalizing

The sizing reached -0.585 ns before legalizing. The worst path after it reads a sum enable
through two frozen buffers of size 2 with eight loads each (0.17 pF), whose upsizing found
no room and was taken back.

6 corr-eco-13
=============

`corr-eco-13` (commit `cb78d12`) repeats `corr-eco-12` up to the round, which now ran
through. The stage's report gives the size of the patch:

::

    cells added                  1893
    cells removed                 489
    cells resized                 147
    cells moved                  1414
    nets with new pins           5763
    scan flops inserted           149
    scan chain lengths       232 234 246 249 249 252 252 253

The patch's global route left 26 overflowed tiles and the round's 34, the detailed router
reached no violation after each, and the antenna repairs left none. The round's passes took
back 32, 19 and 18 resizes and moved 86 cells away for others:

::

    patched layout: extracted setup at slow -2.233 ns, hold at fast 0.018 ns
    repair round, pass 1: 162 cells new or resized, setup at slow -1.380 ns after legalizing
    repair round, pass 2: 36 cells new or resized, setup at slow -1.380 ns after legalizing
    repair round, pass 3: 27 cells new or resized, setup at slow -1.380 ns after legalizing

The final stage then gave -2.266 ns of setup at slow (TNS -162.3 ns) and -0.136 ns of hold
at fast. The following table compares the runs, each from the final stage's report
(nominal RC):

==============================  =============  =============  =============
Figure                          corr-eco-10    corr-eco-11    corr-eco-13
==============================  =============  =============  =============
cells added, removed            2,062, 853     1,856, 489     1,893, 489
cells resized, moved            151, 1,547     149, 1,339     147, 1,414
nets with new pins              5,901          5,608          5,763
overflowed tiles, patch         71             7              26
setup at slow                   -8.463 ns      -2.308 ns      -2.266 ns
setup TNS at slow               -877.4 ns      -172.5 ns      -162.3 ns
hold at fast                    -0.009 ns      -0.174 ns      -0.136 ns
==============================  =============  =============  =============

The worst paths still run from the lanes' select registers through their buffer trees and
the copied base selects into the frozen carry chains of bits 16 to 19. The lanes' rows are
full around them, and the trees' buffers of size 2 with eight loads (0.17 pF each) found no
room for a larger size. The route after the round takes another 0.9 ns, since the round
times the nets of moved cells on their old extracted wires. The hold misses are scan paths
from the new flops, which the round's hold repair had met at fast on its estimate.

7 The top around corr-eco-13
============================

`top-eco-2` keeps the frozen top's netlist, placement and routing (`top-route-19`), read
from its DEF with the abstract of `corr-eco-13`, and streams its GDS with that partition's
layout, as `top-eco-1` did. Its sign-off run (`signoff/pfom_eco.toml`, commit `cb78d12`)
was stopped after two hours without a verdict, when its DRC check had run for 110 minutes
and its mutants check had not reported. Of its other checks 25 pass.
Setup (+0.092 ns at slow) and hold (+0.041 ns at fast) pass now, and the frozen check
passes (13 of 13 items). One top net stands over the capacitance limit:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_spec.bc_sel[1]$_DFF_PN0_/Q
    305.8 fF (at most 300)

The ECO's route raised the input capacitance of P3's `bc_sel_i[1]` from 0.179 pF to 0.288
pF at slow, and that of `bc_data_i[45]` from 0.161 pF to 0.283 pF, since every net of the
partition is routed again. Its LVS passes 12 of 13 items and stops at the partition, whose
GDS is not signed off, and its levels check fails for the same reason.

Flat timing across both levels with `corr-eco-13` (`make flat-timing-eco`) gave the
following:

==============  ===========  ===========  =======
Mode, corner    Setup (ns)   Hold (ns)    Result
==============  ===========  ===========  =======
func, slow      -2.223       -0.244       FAIL
func, fast      +1.803       -0.136       FAIL
shift, slow     +12.012      -0.244       FAIL
shift, fast     +13.770      -0.136       FAIL
==============  ===========  ===========  =======

The misses are the partition's own, as at its sign-off. The clock level skew is 0.488 ns
at slow and 0.182 ns at fast (at most 1.0 ns), and the partitions' clock pins stay within
0.072 ns and 0.029 ns of each other (at most 0.3 ns). The scan shift through every chain
passes (8 chains of 1,383 to 1,466 flops, 11,507 in all). The ECO stage's own checks still
stop on their faulty cases (`make eco-check-failures`). The first try of them crashed in
the timer's threads, with signal 6 and heap corruption, at the stage's first legalization,
where the cells were timed while the loads of reused nets were still open. The legalizer
now orders by slack only once every new cell is connected, which leaves its order there
as it was, and both cases then stopped on their faults.

8 Not done
==========

The ECO database is not signed off. The lanes' rows hold no room for the sizes that the
repair round asks for, so the next step is to make room there before the route: the 149
new scan flops and the other new cells with time to spare can stand outside the rows of the
select trees and the carry chains, and the placement stage can repair on global-route
parasitics, as the frozen flow does, before the detailed route. The round's own route can
then be incremental, so that the nets it does not touch keep the wires it was timed on,
and its hold repair can take the scan paths of the new flops with the final extraction.
The prefix adders, sign-off's RC in the placement repair, buffer removal and rebuilt buffer
trees were tried and left out (section 3). A copy of the round that let the repair insert
buffers stopped at its first pass with RSZ-0074, as in `corr-eco-7` to `corr-eco-9`, at
-1.239 ns after legalizing, and its two later passes took it to -1.559 ns and -1.669 ns,
so a round would also have to keep its best pass.
