.. ============================================================================
.. corr_eco_4.rst  Partition ECO runs from corr-eco-14 on
.. ============================================================================

==================================================================
corr-eco-14 on: the bound selects, sizing in place and scan hold
==================================================================

These runs continue `corr_eco_3.rst`. Each starts from the frozen database of
`corr-route-12` and runs `make LEVEL=pfom_corr eco-route eco-views` with eight threads.
Timing is setup at slow and hold at fast unless a corner is named. "Placement's
estimate" is the stage's own figure on placement parasitics at nominal RC; "sign-off's
RC" is the same with the capacitance 12% over nominal, as the sign-off command's slow
corner reads it.

1 Where corr-eco-13 lost its time
=================================

A session on `corr-eco-13`'s final database and extraction (flow constraints, slow
corner) grouped the failing endpoints by startpoint:

====================================================  =========  ===========
Startpoint                                            Endpoints  Worst (ns)
====================================================  =========  ===========
`g_lane[2].u_lane.positive_real`                      28         -2.266
`g_lane[1].u_lane.positive_imag`                      28         -1.833
`g_lane[2].u_lane.positive_imag`                      32         -1.756
`g_lane[0].u_lane.positive_real`                      20         -1.405
`g_lane[3].u_lane.positive_real`                      23         -1.295
`g_lane[1].u_lane.positive_real`                      16         -1.052
`g_lane[3].u_lane.sum_enable[1]`                      12         -0.495
`g_lane[0].u_lane.sum_enable[1]`                      16         -0.465
====================================================  =========  ===========

The new bound selects `positive_real` and `positive_imag` drive 21 base selects each,
spread along their lane's band from x = 17 to 730 um. The four `positive_real` flops
stood 380 to 520 um from the centre of their loads (lane 2's at x = 873 um, its loads'
centre at x = 420 um), and their buffer trees were of size 1: two stages took 2.4 ns
(`fanout2932`, 192 fF, and `fanout2929`, 231 fF). The second placement of the new cells
moved each to the mean of its nets but left out nets of more than 16 pins, so each
bound select followed its one input alone.

Three more causes came from the stage's own steps:

- At the placement stage, the cells that the repair resized took the nearest room, and
  the repair's estimate went from +0.001 ns to -0.726 ns after legalizing. In the round,
  69 resizes were taken back for want of room within 10 um.
- The round's hold repair saw no miss on the new flops' scan paths: the stage's own timer
  read the patched layout at +0.018 ns at fast, where a session that read the same
  database (`objects/eco_routed.odb`) and extraction afresh read -0.138 ns, and sign-off
  -0.136 ns. For example `operands_negative_imag` drives
  `u_drain.shadow_saturation[13]/SCD` directly, without a delay cell, in the round's
  database and in the final one.
- The round's route builds a new global route of every net. It moves nets that the round
  did not touch: in `corr-eco-15` (below) a feedthrough from `bc_data_i[12]` to
  `bc_data_o[12]`, whose 840 um wire runs from `_09821_` at the west edge to `output523`
  at the east edge, read +0.132 ns in the frozen layout, +0.089 ns after the patch's
  route and -0.458 ns after the round's.

2 Changes to the stage
======================

- A wide net (more than 16 pins) pulls the cell that drives it in the second placement,
  with the weight of its loads (commit `636e76b`).
- Resized cells keep their centres, and the detailed placement legalizes the partition
  with the clock tree held, so that neighbours move aside (`legalize_in_place`, commit
  `636e76b`). Its reach widens from 40 um and two rows to 100 um and 30 um, then 200 um
  and 60 um, where no room lies nearer (commit `074085c`).
- After the placement stage's repair, the new cells alone are sized again at sign-off's
  RC, with the frozen cells held (commit `f83a679`).
- The round reads the hold of the flops' scan inputs in a session of its own, from the
  routed database and its extraction. Each scan input under half the hold margin (0.05
  ns) at fast or slow takes one to three delay cells of its own (`fresh_scan_holds`,
  `delay_scan_inputs`, commit `f83a679`). The other endpoints are left to the round's
  hold repair.
- Up to two repair rounds (`ECO_REPAIR_ROUNDS`), each on the extraction of the route
  before it; the rounds' sizing aims 0.2 ns above the setup margin (`ECO_SIZING_MARGIN`,
  commit `97d0edf`).
- The round's detailed route takes every net on the round's own global route, which the
  resizer's incremental route brings up to date for the changed nets, in place of a new
  global route of every net (commit `9cf8440`). A global route of `corr-eco-15`'s routed
  patch with the stage's settings repeated its stored guides for all 17,058 nets, so the
  nets that the round leaves alone keep the global route on which the round timed them.

3 Trials of the placement stage
===============================

Each trial is a copy of the stage stopped after the placement stage's repair, with four
threads (`corr-eco-13`'s stage gave -1.561 ns before its repair and -0.726 ns after it):

=====================================================  ======  ======  ==========
Trial                                                  Before  After   After, RC
=====================================================  ======  ======  ==========
wide nets pull their drivers                           -2.280  -0.572  -1.096
and resized cells sized in place                       -2.280  -0.019  -0.470
and the new cells sized again at sign-off's RC         -2.280  -0.019  -0.405
=====================================================  ======  ======  ==========

In the first trial the repair reached +0.005 ns before legalizing, and the worst path
after it ran from a sum enable through a new buffer of size 1 with eight loads (0.13 pF).
A copy of the second trial read its worst hold at fast in the stage's own session and in a
fresh session of its database: both gave -0.165 ns on a scan path into
`g_lane[0].u_lane.g_sum[3].value[9]/SCD`, so the stage's timer sees these paths at the
placement stage.

4 corr-eco-14
=============

`corr-eco-14` started from commit `636e76b`. The stage script was edited while it ran,
and the part that it read after its placement stage (the round) came from the edited
script, with the scan hold check of commit `f83a679`; its figures below serve the
diagnosis only. Its patch extraction read -1.349 ns (-2.233 ns in `corr-eco-13`), the
worst path from a sum enable through two new buffers of size 1 (0.18 and 0.15 pF, 1.0 ns
each). The round's sizing reached -0.005 ns with 202 cells, and its legalization stopped:

::

    [INFO DPL-0035]  g_lane\[2\].u_lane.g_sum\[1\].value\[25\]$_DFF_PN0_
    [INFO DPL-0035]  g_lane\[1\].u_lane.g_sum\[2\].value\[24\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

5 corr-eco-15
=============

`corr-eco-15` (commit `074085c`) ran through to its views. The stage's log gives:

::

    timing repair on placement: setup at slow -2.280 ns before, -0.019 ns after; 47 cells new or resized
    new cells sized at sign-off's RC: setup at slow -0.470 ns before, -0.405 ns after; 15 cells resized
    patched layout: extracted setup at slow -1.195 ns, hold at fast -0.153 ns
    fresh hold check: 37 scan inputs under 0.050 ns, 138 other endpoints under 0.100 ns left to the round's hold repair
    sized in place: the legalization within 40 10 um failed: DPL-0036
    sized in place: 165 cells resized, 321 cells moved by the legalization within {100 30} um, farthest 33.54 um
    repair round, pass 1: 165 cells new or resized, setup at slow -0.049 ns after legalizing
    repair round, pass 2: 6 cells new or resized, setup at slow -0.013 ns after legalizing
    repair round: scan inputs delayed 37, delay cells 42
    repair round: after legalizing, setup at slow -0.013 ns, hold at fast 0.100 ns on the same parasitics

The patch added 1,972 cells and removed 490 (155 resized, 1,415 moved, 5,900 nets with new
pins); its global route left 16 overflowed tiles and the round's 18, and the detailed
router ended with no violation after each. The final stage's report reads -0.458 ns of
setup at slow (TNS -3.08 ns), hold +0.066 ns at fast and +0.244 ns at slow.

A sign-off run of `corr-eco-15` (`signoff/pfom_corr_eco.toml`, without `--record`) gave:

::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row pfom_corr_eco:electrical: remove the row
    OPEN  slack        40 of 42 items passed
            fail output_setup/func/slow_1p08V_125C: -0.45791 ns (at least 0), bc_data_i[12] to bc_data_o[12]; 12 of 255 endpoints miss, by 1.348 ns in all
            fail setup/func/slow_1p08V_125C: -0.087171 ns (at least 0), g_lane[3].u_lane.sum_enable[0]$_DFF_PN0_/Q to g_lane[3].u_lane.g_sum[0].value[39]$_DFF_PN0_/D; 16 of 4118 endpoints miss, by 0.8238 ns in all

Hold passes at every corner (+0.091 ns), and no pin is over the capacitance limit, so the
pending row that the electrical check names is stale. The worst port path is the
feedthrough of section 1, which the round's new global route moved. The run ended:

::

    SIGNOFF FAIL pfom_corr_eco (not signed off): 28 passed; failed: electrical, record; open: slack; not applicable: rebuilt, levels, faults

The record check fails because the run was not recorded (`--record`): its setup and hold
figures differ from `corr-eco-13`'s in `runs/signoff.csv`. DRC, LVS, IR drop, gate
simulation, mutants, equivalence, frozen and antenna pass. The database's folder was
renamed for the next run while the DRC, IR, gate simulation and mutants checks ran; each
passed, and none reported a missing file.

`corr-eco-16` (commit `97d0edf`, two rounds on a new global route each) was stopped in
its patch route when the round's route changed.

6 corr-eco-17
=============

`corr-eco-17` (commit `9cf8440`) is the first run with two rounds, the 0.2 ns sizing
margin and the round's route on its own global route. Its patch's global route left 8
overflowed tiles, and the detailed router ended with no violation. The log gives:

::

    patched layout: extracted setup at slow -1.214 ns, hold at fast -0.148 ns
    fresh hold check: 37 scan inputs under 0.050 ns, 135 other endpoints under 0.100 ns left to the round's hold repair
    sized in place: the legalization within 40 10 um failed: DPL-0036
    sized in place: 376 cells resized, 748 cells moved by the legalization within {100 30} um, farthest 50.28 um
    repair round 1, pass 1: 376 cells new or resized, setup at slow 0.035 ns after legalizing
    repair round 1, pass 2: 52 cells new or resized, setup at slow 0.035 ns after legalizing
    repair round 1, pass 3: 5 cells new or resized, setup at slow 0.035 ns after legalizing
    repair round 1: scan inputs delayed 37, delay cells 43
    repair round 1: after legalizing, setup at slow 0.035 ns, hold at fast 0.100 ns on the same parasitics
    repair round 1: 629 cells new or resized, 2344 nets routed again

The round's antenna repair then placed 18 diodes, and the placement check that follows
it stopped the stage:

::

    [WARNING DPL-0011] Padding check failed (1).
     eco_cell_1212
    [ERROR DPL-0033] detailed placement checks failed.

From commit `c77609a` on, a placement that the antenna repair leaves illegal is legalized
once more before the detailed route.

7 corr-eco-18
=============

`corr-eco-18` ran the patch stage of commit `c77609a` (eight threads, 56 minutes) in a
folder of its own, `build/pfom_corr_eco_18`, and its database was then copied to
`build/pfom_corr_eco`, where the antenna stage of commit `46170df`, the final stage, the
GDS and the views ran (`make LEVEL=pfom_corr eco-route eco-views`). The patch stage's log
gives:

::

    timing repair on placement: setup at slow -2.280 ns before, -0.019 ns after; 47 cells new or resized
    new cells sized at sign-off's RC: setup at slow -0.470 ns before, -0.405 ns after; 15 cells resized
    overflowed tiles after global route: 16 (total overflow 17)
    patched layout: extracted setup at slow -1.195 ns, hold at fast -0.153 ns
    fresh hold check: 37 scan inputs under 0.050 ns, 138 other endpoints under 0.100 ns left to the round's hold repair
    sized in place: 375 cells resized, 722 cells moved by the legalization within {100 30} um, farthest 50.22 um
    repair round 1, pass 1: 375 cells new or resized, setup at slow -0.013 ns after legalizing
    repair round 1, pass 2: 57 cells new or resized, setup at slow -0.013 ns after legalizing
    repair round 1, pass 3: 4 cells new or resized, setup at slow -0.013 ns after legalizing
    repair round 1: scan inputs delayed 37, delay cells 42
    repair round 1: 640 cells new or resized, 2379 nets routed again
    repair round 2: extracted setup at slow -0.122 ns, hold at fast 0.084 ns before it
    fresh hold check: 0 scan inputs under 0.050 ns, 8 other endpoints under 0.100 ns left to the round's hold repair
    repair round 2, pass 1: 72 cells new or resized, setup at slow 0.025 ns after legalizing
    repair round 2: 86 cells new or resized, 676 nets routed again

The route on the round's own global route cost 0.109 ns against the round's figure
(-0.013 to -0.122 ns), where the new global route of `corr-eco-15` cost 0.445 ns. The
patch stage's last antenna check left two nets over the rule:

::

    net455 on Metal4 at hold3131/A (ratio 227.73, at most 200.00)
    net457 on Metal3 at _09837_/A (ratio 552.53, at most 200.00)

which a sign-off run on the patch stage's database failed (antenna, 0 of 1). The antenna
stage placed three diodes, and its detailed route ended with no violation and no net over
the rule. The stage report of the patch gives 2,050 cells added, 490 removed, 455
resized, 1,415 moved and 6,721 nets with new pins; the antenna stage adds three diodes.
The final stage's report, on the flow's constraints, in which `scan_en` is a timed input,
reads -0.033 ns of setup at slow on `scan_en` to scan enable pins of the drain's shadow
registers, and hold +0.068 ns at fast and +0.253 ns at slow. Sign-off holds `scan_en` by
case analysis in each mode.

`corr-eco-17`'s placement stage gave -2.247 ns before its repair and moved 92 cells in
its first legalization, where `corr-eco-15` and `corr-eco-18` both gave -2.280 ns and 94
cells with the same script for that part. The cause was not found.

The ECO partition's sign-off run on this database (`signoff/pfom_corr_eco.toml`, with
`--record`) ends:

::

    SIGNOFF PASS pfom_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.005 ns at slow and hold +0.088 ns, every mode and corner; equivalence with
the resynthesized patched RTL (with `scan_en` at 0), frozen (8 of 8), antenna, DRC, LVS,
IR drop, gate simulation and mutants (93.3% by the design's own bench) among the 30. A
run of the slack and electrical checks alone on the patch stage's database, before the
antenna stage, passed both as well. The short excerpts of its timing reports are in
`runs/excerpts/corr_eco_18.txt`.

8 After corr-eco-18
===================

Flat timing across both levels with `corr-eco-18` (`make flat-timing-eco`, the top of
`top-route-19`) passes in both modes at slow and fast:

==============  ===========  ===========  =======
Mode, corner    Setup (ns)   Hold (ns)    Result
==============  ===========  ===========  =======
func, slow      +0.006       +0.145       PASS
func, fast      +1.803       +0.041       PASS
shift, slow     +11.934      +0.145       PASS
shift, fast     +13.770      +0.041       PASS
==============  ===========  ===========  =======

The clock level skew is 0.534 ns at slow and 0.207 ns at fast (at most 1.0 ns), and the
partitions' clock pins stay within 0.072 ns and 0.029 ns of each other (at most 0.3 ns).
The scan shift through every chain of the final netlists passes (`make LEVEL=pfom
scan-shift-eco`: 8 chains, 11,507 flops).

9 The top around the ECO partition
==================================

Both runs keep the frozen top's netlist, placement and routing (`top-route-19`), read from
its DEF with the ECO partition's abstract, and stream the GDS with the partition's layout
(`make LEVEL=pfom eco-top`).

`top-eco-3`, with `corr-eco-15`, was a fallback while `corr-eco-17` and `corr-eco-18` ran.
Its sign-off run (`signoff/pfom_eco.toml`) was stopped after 52 minutes, once
`corr-eco-18` had passed its slack check, with 26 checks passed (slack, frozen 13 of 13,
IR drop, gate simulation and mutants among them) and DRC unfinished. Electrical was open
on one top net:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_spec.bc_data[60]$_DFFE_PN0P_/Q 306.7 fF (at most 300)

That register drives P0's `bc_data_i[60]`, whose input capacitance the ECO partition's
route raised from 0.154 pF (`corr-route-12`) to 0.248 pF (`corr-eco-15`). In
`corr-eco-18` it is 0.217 pF, and the check of the electrical limits alone on
`top-eco-4` passes. LVS stopped at the partition, whose GDS was not signed off.

`top-eco-4`, with `corr-eco-18`, is the top of the hand-off after the ECO. Its first
sign-off run (seven jobs) passed 27 checks, but its LVS and DRC checks had not reported
after 130 minutes (one process of the kit's DRC deck had run for 70 minutes) when the
session that ran it ended, so it gave no verdict. The whole run was made again at commit
`51abc98` on the same databases, with 14 jobs (`signoff run signoff/pfom_eco.toml
--record`):

::

    PASS  lvs          12 of 12 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 2352 s
    figures: ... power_mw=77.126 period_ns=9.708 setup_slack_ns=0.091643 hold_slack_ns=0.040542 timed_endpoints=23294 ...
    SIGNOFF PASS pfom_eco: 31 passed; not applicable: rebuilt, faults, record

It took 40 minutes. Setup is +0.092 ns at slow and hold +0.041 ns at fast, as before the
ECO, in every mode and corner; frozen passes 13 of 13 items (no change to the top's
netlist, placement, clock tree, pins, pin order or outline); electrical 19 of 19, the
worst pins being `u_frame.u_buffer1.u_macro/A_DIN[53]` (slew 0.587 ns, at most 0.595) and
`u_spec.g_buffer[0].u_sram.u_macro/A_DOUT[1]` (56.5 fF, at most 64); IR drop 0.087% (VDD);
mutants 26 of 30 and control 19 of 20 on the ECO's sources; power 77.13 mW. LVS and DRC
read the ECO partition as a black box that its own sign-off passed (`corr-eco-18`). The
figures are in `runs/signoff.csv`, and the worst paths of each mode and corner in
`runs/excerpts/top_eco_4.txt` (`flow/report_excerpts.sh`).

10 A rebuild of corr-eco-18 (corr-eco-19)
=========================================

`corr-eco-19` ran the ECO's stages again at commit `51abc98`, whose stage scripts are those
of `corr-eco-18`, with `make LEVEL=pfom_corr eco-route eco-views` in a build folder of its
own and with its own patched copy of the sources, from the same frozen database
(`corr-route-12`). Its synthesis and the patch stage's log are the same as `corr-eco-18`'s
up to the first repair round's first legalization: 1,289 gates copied, 482 swept, the
patched layout at -1.195 ns extracted, 37 scan inputs under 0.05 ns, and 449 cells sized
to -0.017 ns. That legalization (reach 40 x 10 um) fails with DPL-0036 in both runs, but
its rip-up and replace placed one of its three cells in `corr-eco-18` and none in
`corr-eco-19`, and the stage went on from the failed attempt's partial moves to the wider
reach:

====================================================  ===========  ===========
Figure                                                corr-eco-18  corr-eco-19
====================================================  ===========  ===========
cells moved at the reach of 100 x 30 um, round 1      722          723
setup at slow before round 2, extracted (ns)          -0.122       -0.197
cells new or resized in round 2                       86           117
setup at slow after round 2, estimated (ns)           +0.025       -0.028
patch stage's run time (minutes)                      56           94
sign-off setup at slow, max RC (ns)                   +0.005       +0.000
sign-off hold at fast (ns)                            +0.088       +0.095
====================================================  ===========  ===========

Only the slack check was run on `corr-eco-19` (`signoff run signoff/pfom_corr_eco.toml -D
build=build/pfom_corr_eco_rb --only slack`): it passes, 42 of 42 items, setup +0.000361
ns at slow. The stage therefore did not repeat exactly, and its setup margin at sign-off
is within 0.005 ns of the limit in both runs. Commit `0b5c681` puts every cell back where
it stood before a failed legalization, so that the wider reach starts from the same
positions in every run; the whole `make signoff` run from a clean checkout of that commit
(`clean-signoff-1`) runs the stage with it.

The stage's placement part did not repeat either. The legalization after the electrical
repair moved 10 new cells away for its 81 buffers in `corr-eco-15`, `corr-eco-18` and
`corr-eco-19`, and 11 in `corr-eco-17` and in the ECO of `clean-signoff-1`, which parted
from there (-2.247 ns before the placement's sizing against -2.280 ns). Five trial runs of
a copy of the stage that stops after that legalization and writes the order in which the
cells were placed (not committed) gave 10 and the same placement in every run: three side
by side with 2 threads, one with 2 threads in a folder with a longer name, and one with 8
threads. The cause was not found; the thread count and the folder's name did not change
the result in the trials.

The frozen partition, built again by `make LEVEL=pfom_corr gds views` from an empty build
folder in `clean-signoff-1`, gave the final database, DEF, netlist, LEF and Liberty
of `corr-route-12` byte for byte; its SPEF and GDS differ only in their dates.
