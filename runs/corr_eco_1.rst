.. ============================================================================
.. corr_eco_1.rst  Partition ECO runs corr-eco-1 to corr-eco-3
.. ============================================================================

==========================================================
corr-eco-1 to corr-eco-3: placing and routing the patch
==========================================================

The saturation ECO (specification, section 5.4) is a script on the frozen partition's
routed database (`corr-route-12`), `flow/eco_patch.tcl`, run by `make LEVEL=pfom_corr
eco-route`. It synthesizes the patched RTL with the frozen script, finds the registers
whose fan-in cones changed, copies those cones into the database, sweeps the gates that
drive nothing any more, places the new cells, stitches the new flops into the chains and
routes. None of the three runs reached a clean detailed route, so no ECO database has
been signed off. All three ran with eight threads or more on the frozen database of
`corr-route-12`. `corr-eco-1` and `corr-eco-2` ran versions of the script ahead of its
commit, and `corr-eco-3` that of commit `58eebd7` with twelve threads, its global route
called without the overflow gate that the commit adds.

1 The patch
===========

Of the patched netlist's 6,805 register and port endpoints, 5,509 keep the frozen
structure, 168 have another structure that ABC proves equal, and 1,128 change. The 149 new
flops are 447 of the changed endpoints. The other changes are the 640 accumulator bits,
the drain's 40 return bits and 38 shadow bits, and the flag port.

Most accumulator bits keep their layout cones. A patched net that equals a layout net
while the new flops hold their reset value is that net's counterpart, and the lowest such
nets are replaced in the layout, behind which the old adders compute the patched sums.
In `corr-eco-1` the real adders' bits 16 to 19 failed this check in every lane, so their
whole cones were copied beside old adders that bits 0 to 15 still used, and neither could
be swept. From `corr-eco-2` on, an adder is either kept whole or copied whole:

=====================================  ============  ================
Figure                                 corr-eco-1    corr-eco-2 and 3
=====================================  ============  ================
layout nets replaced                   188           104
changed endpoints on their layout      576           320
gates copied                           1,381         1,593
cells swept                            612           841
=====================================  ============  ================

The imaginary adders are kept and the real adders copied. The cone check after the patch
passes in every run: each changed endpoint reads its patched cone (840 by structure, 288
proved by ABC in `corr-eco-3`), and no other endpoint changes.

2 Placement
===========

The frozen placement leaves two free sites between most padded cells, and the lanes'
part of the band is 75 to 95% full in 40 um bins. A scan flop needs 35 sites in a row, and
the band held 109 such gaps for 149 new flops.

In `corr-eco-1` the legalizer searched the whole core for each new cell. It moved cells up
to 830 um, into the columns beside the south memory, and the placed nets grew by 20%:

::

    max displacement          830.1 u
    original HPWL         1124788.7 u
    legalized HPWL        1347856.4 u

From `corr-eco-2` the script places the new cells itself, the widest first, each in the
free gap nearest its start that holds it with its padding and leaves its 20 um bin under
90%. Where no gap lies within 20 um, the frozen cells of one row beside the start are
packed sideways within the row to open one; the clock tree's cells never move. The rows
beside the memories are closed to cells that start in the band, since their nets would
cross a memory. `corr-eco-3` adds a second placement once every connection is made, since
the start positions knew only the nets with one layout copy, and the loads of the others
had joined copies up to 700 um away. Measured as the half-perimeter of every net, from
cell centres:

=====================================  =========  ==========
Database                               HPWL (m)   vs frozen
=====================================  =========  ==========
`corr-route-12`                        1.265      -
`corr-eco-1`, patched                  1.709      +35%
`corr-eco-3`, placed                   1.350      +7%
`corr-eco-3`, before routing           1.476      +17%
=====================================  =========  ==========

About a thousand frozen cells are packed sideways by at most 20 um in `corr-eco-3`. The
frozen table keeps no placement for that reason (`signoff/pfom_corr_eco.toml`), and the
count is recorded as a goal.

3 Routing
=========

`corr-eco-1` and `corr-eco-2` gave the touched nets incremental global routes and routed
every wire again inside the guides. Both incremental routes ended with congestion
(GRT-0115), and the detailed router stalled:

=============  ================  ==============  ==============  =================
Run            after pass 0      pass 1          pass 3          stopped at
=============  ================  ==============  ==============  =================
corr-eco-1     42,880            11,358          10,645 (pass 2) pass 3
corr-eco-2     19,572            4,208           1,594           1,431, pass 11
=============  ================  ==============  ==============  =================

The report of a two-pass copy of `corr-eco-2` put 1,941 Metal4 shorts over the south
memory, with its VDD and VSS pins: the global router counted Metal4 between the
memory's upright supply pins as free, and sent frozen nets of the band across it.
`corr-eco-3` closes Metal4 over the memories to the global router and routes every net
globally again from the patched placement. Its global route leaves 1,038 overflowed
tiles, 985 of them over the memories, where the router gives no horizontal capacity:

::

    Metal2           42229         29737           70.42%             0 /  3 / 252
    Metal3           72287         51222           70.86%             3 /  0 / 470
    Metal4          103629         51936           50.12%             0 /  5 / 304
    Metal5          122278         57583           47.09%             1 /  2 /  68

The flow's gate of 100 tiles would stop it, so the ECO has its own, 1,200. The detailed
router then went from 7,831 violations after its first pass to 1,299, 936, 285 and 278,
and slowly on to 191 after its fifteenth. A copy stopped after the fifth pass (the same
counts with four threads) wrote its report. Every one of its 278 violations lies over the
south memory, between x = 80 and 400 um, and 203 are Metal4 shorts with VDD and VSS:

::

    ('Short', 'Metal4') 203   ('Metal Spacing', 'Metal4') 36   ('Metal Spacing', 'Metal5') 19
    ('Cut Spacing', 'Via4') 11   ('Short', 'Metal5') 9

The band routes clean. The shorts belong to nets between the band and the lane registers
that the frozen placement put in the column west of the south memory (lane 2's sums, at
x = 20 um and y = 180 to 210 um), among them the copied cones' nets and frozen nets such
as the clock gates' enables, which the frozen route took up the column.

4 Not done
==========

No ECO run has reached a clean detailed route, so the repair round, fill, extraction, GDS
and views of the ECO partition, its sign-off run, the top around it, flat timing and the
scan shift after the ECO have not been run. A trial that started the 74 new cells whose
frozen pins lie mostly in that column among those pins left the global route as it was
(1,094 overflowed tiles), and is not part of the script. Two more trials were stopped
early and are not part of the script either:

- A Metal4 obstruction over the memories for the detailed router as well routed worse:
  8,213, 1,400, 1,171, 440 and 410 violations after five passes, against 278.
- The columns beside the memories opened to every new cell left 896 overflowed tiles in
  the global route, against 1,038.

The crossing nets themselves are the cause, so the next step is to count the column's
vertical capacity against the nets that the patch adds between the band and the lane
registers in the column, and to place the copied cones of those registers' sums so that
one net crosses where the frozen layout had one.
