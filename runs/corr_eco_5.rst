.. ============================================================================
.. corr_eco_5.rst  Partition ECO with the template write reset rule
.. ============================================================================

==========================================================
corr-eco-22 on: template writes cut by a reset
==========================================================

These runs add the template memories' reset rule (specification, section 7) to the
partition's ECO. Each starts from the frozen database of `corr-route-12`, rebuilt in an
empty build folder, and runs `make LEVEL=pfom_corr eco-route eco-views` with eight
threads. Timing is setup at slow and hold at fast unless a corner is named.

1 The change and its test
=========================

In the frozen RTL the reset cleared the template memories' write address as well as the
write enable, and each memory's address multiplexer was steered by its write enable. The
reset's assertion is timed against nothing, so near an edge the enable and the address
reach the macro pins in either order. The ECO's RTL patch gives the write address
register no reset and steers each multiplexer by the memory's read request, which is low
in a write's cycle, since a read slot never follows a write slot directly.

The bench that the ECO's tests add (`pfom_corr_tmem_tb.sv`, run by `make tmem-reset`)
simulates the template memory block with the kit's SRAM and cell models. It preloads
both memories, cuts a write of word 5 of template 3 (north) or 17 (south) by a reset
0.05 to 0.2 ns ahead of the macro's edge, and lays a lag of 0.1 to 0.5 ns on either the
write enable register's clear or the macro's enable pins, with the next slot idle or a
write. Every word outside the cut template is then compared, 108 cut writes in all.

==========================  ===================  ==========================================
RTL                         Cut writes failing   Damaged word
==========================  ===================  ==========================================
frozen                      80 of 108            north row 0 (template 0 word 0) when the
                                                 enable's clear lags, slot 16 word 0 of the
                                                 south memory when the pins' enable lags
ECO                         0 of 108             none
==========================  ===================  ==========================================

The cases without a lag, and those whose lag ends before the edge, pass on both.

2 The patch stage on the change
===============================

Resynthesis names the write address registers `$_DFF_P_` in place of `$_DFF_PN0_`, since
they lost their reset, and the patch stage stopped on registers that the patched
netlist drops. It now keeps a register's frozen name when only the flop type in the name
differs and the cell is the same (11 registers). Their reset pins then count as changed
endpoints, read a constant, and take a tie cell each. The memories' 20 address pins are
changed endpoints too, and their cones are copied.

::

    endpoints: 6805, of other structure 231 (200 proved equal), changed 1159
    copy plan: 1339 gates copied, nets reuse 744 copy 1339 new 149 tie1 1
    cone check: 1159 changed endpoints, 519 of the patched structure, 640 proved by ABC, 0 unequal; 0 other endpoints disturbed

3 corr-eco-22: the antenna repair stopped
=========================================

The first run stopped six minutes in, in the antenna repair on the patch's global route:

::

    [INFO GRT-0012] Found 4 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

A run with the repair's debug output named the nets: the diode of the first net
(`_03673_`) was placed and the second (`net758`) stopped the tool. The repair names its
cells `ANTENNA_<n>`, starting at the first number that no cell holds and counting on
without looking. The frozen layout holds `ANTENNA_1` to `ANTENNA_44`, and the patch's
sweep removed `ANTENNA_7` and `ANTENNA_13` with the old address cones
(`u_tmem.north_address[6]` and `[3]`). The repair therefore started at 7, and its
second cell took the name `ANTENNA_8`, which stood, so the new cell was null. Commit
`20181a9` renames the highest-numbered antenna cells into the gaps before each repair
(`flow/eco_common.tcl`), in the patch stage and the antenna stage. The same stop came in
the first attempt of `clean-signoff-2` at commit `428678f`.

4 corr-eco-23 and corr-eco-24
=============================

`corr-eco-23` is the ECO of commit `20181a9` in the shared build folder, and `corr-eco-24`
the same stages in `clean-signoff-2` (`clean_signoff_2.rst`). The two part in the first
repair round's legalization of its resized cells. Every line of the stage's log up to
there is the same. The detailed placer's rip-up and replace then leaves two cells
unplaced in both runs (DPL-0036), one of them another cell in each
(`u_drain.shadow[48]` against `g_lane[3].u_lane.g_sum[3].value[20]`), and the legalization
with the wider reach that follows places differently. The detailed placer's result thus
differs on the same input. `clean-signoff-1`'s ECO parted from `corr-eco-18` at a
legalization as well (`corr_eco_4.rst`, section 10), where this was not looked for.

======================================================  ============  ============  ============
Figure                                                  corr-eco-21   corr-eco-23   corr-eco-24
======================================================  ============  ============  ============
patched layout, extracted, before the rounds (ns)       -             -1.048        -1.048
setup before round 2, extracted (ns)                    -0.114        -0.173        CE24_R2X
setup after round 2, estimated (ns)                     +0.009        +0.090        +0.086
sizing stage: setup on its own extraction (ns)          -0.037        +0.073        CE24_SIZ
cells resized by the sizing stage                       5             0             CE24_SIZN
nets over the antenna rule at the antenna stage         2             0             CE24_ANT
sign-off setup at slow, max RC (ns)                     +0.037        +0.073        CE24_SETUP
sign-off hold at fast (ns)                              +0.093        +0.097        CE24_HOLD
cells added, removed, resized (sign-off)                1,946, 490,   2,057, 594,   CE24_CELLS
                                                        453           425
patch stage's run time (minutes)                        64            48            CE24_TIME
======================================================  ============  ============  ============

`corr-eco-23` was judged by the sign-off command's slack, antenna, frozen and equivalence
checks alone (`signoff run signoff/pfom_corr_eco.toml --only slack,antenna,frozen,equiv`):
all four pass, equivalence with the renamed registers among them. Its other checks were
not run. `corr-eco-24` passed its whole sign-off run (`clean_signoff_2.rst`).
