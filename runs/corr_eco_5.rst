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
setup before round 2, extracted (ns)                    -0.114        -0.173        -0.159
setup after round 2, estimated (ns)                     +0.009        +0.090        +0.086
sizing stage: setup on its own extraction (ns)          -0.037        +0.073        +0.101
cells resized by the sizing stage                       5             0             0
nets over the antenna rule at the antenna stage         2             0             0
sign-off setup at slow, max RC (ns)                     +0.037        +0.073        +0.101
sign-off hold at fast (ns)                              +0.093        +0.097        +0.093
cells added, removed, resized (sign-off)                1,946, 490,   2,057, 594,   2,057, 594,
                                                        453           425           436
patch stage's run time (minutes)                        64            48            78
======================================================  ============  ============  ============

`corr-eco-23` was judged by the sign-off command's slack, antenna, frozen and equivalence
checks (`signoff run signoff/pfom_corr_eco.toml --only slack,antenna,frozen,equiv`): all
four pass, equivalence with the renamed registers among them. Its electrical check, run
on its own after `corr-eco-24`'s, failed as that one did. Its other checks were not run.
The patch stage of `corr-eco-24` took longer because the two runs shared the cores for
part of it, and its last detailed route spent 12 minutes on one thread.

`corr-eco-24` passed 30 of its 31 checks in `clean-signoff-2` (SIGNOFF FAIL):

::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_tmem.u_south.u_macro/A_ADDR[1] 0.8071 ns (at most 0.5952), u_tmem.u_south.u_macro/A_ADDR[6] 0.7314 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_drain.shadow[19]$_DFF_PN0_/Q 346 fF (at most 300)

The south memory's address pins are driven by delay cells (`sg13g2_dlygate4sd3_1`) that
the repair rounds' hold repair put there, which the stage's estimates did not show over
the pins' limit. `corr-eco-23` failed the same check on seven pins, up to 0.755 ns.

5 corr-eco-25 and corr-eco-26: the electrical repair
====================================================

Both start from `corr-eco-24`'s patch stage in `clean-signoff-2` and run the sizing,
antenna, final and view stages again with an electrical repair in the sizing stage.

`corr-eco-25` (commit `eb4d64a`) ran repair_design on the stage's extraction, with the
resizer's estimates on placement for the nets that it changes. A first form on the global
route of the routed patch had stopped at once with RSZ-0074 (a hold buffer's net into the
south memory whose stored guides miss an antenna cell). The repair found 10 slew, 3
fanout and 4 capacitance violations and added 14 buffers, and the stage read +0.101 ns of
setup after it. The sign-off run failed slack at -0.830 ns, with one capacitance pin left:

::

    fail setup/func/slow_1p08V_125C: -0.82973 ns (at least 0), g_lane[3].u_lane.sum_enable[0]$_DFF_PN0_/Q to g_lane[3].u_lane.g_sum[3].value[19]$_DFF_PN0_/D; 12 of 4118 endpoints miss, by 5.724 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.24776 ns (at least 0), bc_data_i[39] to bc_data_o[39]; 1 of 255 endpoints miss, by 0.2478 ns in all

For a fanout violation of the accumulators' select, the repair put a `sg13g2_buf_1` in
front of 8 loads (0.193 pF, 0.97 ns at slow). The stage reads the extraction again after
the repair, and the nets that the repair split kept the parasitics of the whole net, so
its timing did not show the new buffer's delay, and the sizing that follows had nothing
to repair. Flat timing after the ECO failed on the same path (-0.788 ns).

`corr-eco-26` (commit `da3f16f`) repairs only what the extraction shows near a limit: a
`sg13g2_buf_2` in front of each memory pin over 90% of its slew limit, and the next size
of each cell over 90% of its capacitance limit. Tried first on `corr-eco-23`'s patch
stage in the shared build folder, it added 10 buffers at memory pins and sized up 4
cells, `u_drain.shadow[19]` among them, and the legalization needed the reach of 100 x 30
um. In `clean-signoff-2` it gave the same repairs on `corr-eco-24`'s
patch stage (address pins 0, 1 and 3 to 9 of the south memory and pin 2 of the north one),
62 nets routed again, one net over the antenna rule, repaired by one cell, and a whole
sign-off run that passes:

======================================================  ============  ============
Figure                                                  corr-eco-24   corr-eco-26
======================================================  ============  ============
memory pins over the slew limit at slow                 5             0
pins over the capacitance limit                         1             0
sign-off setup at slow, max RC (ns)                     +0.101        +0.101
sign-off hold at fast (ns)                              +0.093        +0.093
cells added, removed, resized (sign-off)                2,057, 594,   2,067, 594,
                                                        436           440
mutants, power, IR drop                                 93.3%,        93.3%,
                                                        13.86 mW      13.87 mW,
                                                                      0.063%
sign-off verdict                                        FAIL (30 of   PASS (31)
                                                        31)
======================================================  ============  ============

::

    figures: ... power_mw=13.868 period_ns=9.708 setup_slack_ns=0.10091 hold_slack_ns=0.092588 timed_endpoints=12666 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pfom_corr_eco: 31 passed; not applicable: rebuilt, levels, faults

Flat timing across both levels with it (`make flat-timing-eco`) passes in both modes:
setup +0.092 ns at slow and hold +0.041 ns at fast, clock level skew 0.488 ns and the
partitions' pin spread 0.072 ns. The scan shift through it passes (8 chains, 11,507
flops). The worst paths of each mode and corner are in `runs/excerpts/corr_eco_26.txt`.

6 Not done
==========

The ECO's patch stage does not repeat exactly (section 4), and its cause inside the
detailed placer was not looked for further. The electrical repair acts on memory pins
alone for slew: a slew over the limit elsewhere would still reach sign-off. The tool
writes congestion reports under names taken from freed memory (for example a file named
`global_route -start_incremental`) into the folder that a stage runs from, when a global
route has no report file of its own. They were found in the project's root after these
runs and were removed by hand.
