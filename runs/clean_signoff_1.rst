.. ============================================================================
.. clean_signoff_1.rst  make signoff from a clean checkout
.. ============================================================================

==============================================
clean-signoff-1: make signoff from a clean checkout
==============================================

`clean-signoff-1` is one `make signoff` (`flow/signoff.sh`) in a fresh clone of commit
`0b5c681` with an empty build folder. It builds the partition, then the top and the ECO
side by side, the top's GDS with the ECO partition, and then runs the sign-off command on
the four configurations and the project's own checks in three lanes. It started at 06:40
and ended at 09:20, after 2 hours and 40 minutes, with `signoff: 10 passed, 4 failed`
(exit 2).

1 Steps
=======

============================  ========  ======  ==============================================
Step                          Verdict   Time    Figures
============================  ========  ======  ==============================================
pfom_corr GDS and views       pass      29 min  the database, DEF, netlist, LEF and Liberty of
                                                `corr-route-12` byte for byte; SPEF and GDS
                                                differ only in their dates
pfom GDS                      pass      37 min  the database, DEF and netlist of `top-route-19`
                                                byte for byte; GDS differs only in its dates
pfom_corr ECO and views       pass      72 min  `corr-eco-20`: round 2 estimated +0.009 ns
pfom ECO GDS                  pass      13 s    `top-eco-5`
pfom_corr plan check          pass      2 s
pfom plan check               FAIL      7 s     pin sides: the rule still wanted `clk` in the
                                                west third (section 3)
scan shift                    pass      6 min   8 chains, 10,911 flops
flat timing                   pass      6 min   as with `top-route-19` and `corr-route-12`
pfom_corr sign-off            PASS      18 min  30 checks, setup +0.032 ns, hold +0.044 ns
pfom sign-off                 OPEN      40 min  30 checks pass; mutants 24 of 30, as in
                                                `top-route-19`'s run
pfom_corr_eco sign-off        FAIL      18 min  slack: setup -0.017 ns at slow, one endpoint
pfom_eco sign-off             FAIL      41 min  `top-eco-5`: 31 checks pass (setup +0.092 ns,
                                                hold +0.041 ns, LVS, DRC, frozen); levels
                                                fails on the ECO partition's FAIL
scan shift after the ECO      pass      7 min   8 chains, 11,507 flops
flat timing after the ECO     pass      6 min   setup +0.030 ns at slow, hold +0.041 ns at fast
============================  ========  ======  ==============================================

`make signoff` therefore fails on four steps: the top's plan check, the frozen top's
mutants (pending row `pfom:mutants`), the ECO partition's slack, and the top around it,
whose one failed check is levels, since its partition is not signed off. The two frozen
levels rebuild exactly from the committed files, and the frozen partition is signed off
again. After the run, the plan check of commit `0ecaa06` passes on the run's top
database and fails on `plan_clock_pin_west.tcl` (`make LEVEL=pfom check-plan`, run in the
same clone brought to that commit); no other step was run again.

2 The ECO partition of the run (corr-eco-20)
============================================

The ECO's stages ran with the scripts of commit `0b5c681`, which undo a failed
legalization's moves before the wider reach (`corr_eco_4.rst`, section 10). The stage
parted from `corr-eco-18` before that, at the legalization after the electrical repair
(11 new cells moved away for its 81 buffers, against 10), and went on through a path of
its own:

====================================================  ===========  ===========
Figure                                                corr-eco-18  corr-eco-20
====================================================  ===========  ===========
setup at slow before the placement's sizing (ns)      -2.280       -2.247
setup at slow after round 1, estimated (ns)           -0.013       +0.035
setup at slow before round 2, extracted (ns)          -0.122       -0.114
setup at slow after round 2, estimated (ns)           +0.025       +0.009
patch stage's run time (minutes)                      56           64
cells added, removed, resized (sign-off)              1,946, 490,  1,946, 490,
                                                      455          448
sign-off setup at slow, max RC (ns)                   +0.005       -0.017
sign-off hold at fast (ns)                            +0.088       +0.093
====================================================  ===========  ===========

Its sign-off run passes every check but slack (30 of 31, SIGNOFF FAIL):

::

    fail setup/func/slow_1p08V_125C: -0.016668 ns (at least 0), g_lane[1].u_lane.sum_enable[0]$_DFF_PN0_/Q to g_lane[1].u_lane.g_sum[0].value[39]$_DFF_PN0_/D; 1 of 4118 endpoints miss, by 0.01667 ns in all

The worst paths of each mode and corner are in `runs/excerpts/corr_eco_20.txt`
(`flow/report_excerpts.sh`). The path is the one that bounds `corr-eco-18` (+0.005 ns, from `product_first` to the
same bit of lane 0's sums): the saturation bound's select into bit 39 of an accumulator.
Flat timing across both levels with `corr-eco-20` reads +0.030 ns there, since it times
the partition on the flow's own extraction, and sign-off on its own at max RC.

Across `corr-eco-18`, `corr-eco-19` and `corr-eco-20` the ECO's setup at sign-off lies
between -0.017 and +0.005 ns: the stage leaves no margin, and which side of zero a run
lands on follows the path it takes. A trial of the frozen flow's repair stage
(`flow/9_eco.tcl`) on `corr-eco-20`'s database read -0.038 ns on its own extraction and
stopped in its electrical repair with RSZ-0074 (a global route that found one of two pins
of `u_tmem.north_address[7]`), as the frozen partition's second round once did. The ECO's
last setup repair therefore sizes alone (section 4).

3 The top's plan check
======================

The plan check's pin rule for the top still wanted the clock pin in the west third, where
the first floorplan had it. Since commit `240c35b` the pin stands on the south edge under
P1 (specification, section 9), and the check's last log in the build folder predates that commit. It
failed on `top-route-19`'s database here; the rule now follows the specification, and the
check passes on that database and fails on a case that moves the pin
(`own_checks.rst`).

4 The last setup repair on the run's ECO (corr-eco-21)
======================================================

Commit `a6636aa` puts a last setup repair by sizing into the ECO chain
(`flow/eco_sizing.tcl`), between the patch stage and the antenna stage. It reads the
patch stage's routed database with its own extraction at sign-off's RC, sizes the cells
on the paths under 0.05 ns (`ECO_FINAL_MARGIN`; no buffers, clones or pin swaps),
legalizes with only the clock tree held, and routes again the nets of the cells that
changed or moved. Its steps were first tried by hand on `corr-eco-20`'s final routed
database (sign-off's slack check: -0.017 ns to +0.036 ns, and one net over the antenna
rule, which the stage leaves to the antenna stage).

`corr-eco-21` is `corr-eco-20`'s patch stage with the stages of commit `a6636aa` after
it: `make LEVEL=pfom_corr eco-route eco-views` in the clone of `clean-signoff-1`,
brought to that commit, which found the patch stage up to date and ran the sizing,
antenna, final and view stages.

======================================================  ===============================
Figure                                                  corr-eco-21
======================================================  ===============================
sizing stage: setup at slow on its own extraction        -0.037 ns before, +0.034 ns
                                                        after sizing
cells resized, legalization reach, nets routed again    5, 40 x 10 um, 31
antenna stage                                           2 nets, then 2 after the first
                                                        repair (3 diodes), 0 after the
                                                        second (5 diodes)
run time, sizing and antenna stages                     4 and 8 minutes
sign-off                                                SIGNOFF PASS, 31 checks
sign-off setup at slow, max RC                          +0.037 ns (`corr-eco-20`: -0.017)
sign-off hold at fast                                   +0.093 ns
cells added, removed, resized (sign-off)                1,946, 490, 453
mutants, power, IR drop                                 93.3%, 13.87 mW, 0.064%
flat timing after the ECO (`make flat-timing-eco`)      setup +0.083 ns at slow, hold
                                                        +0.041 ns at fast, both modes
scan shift through it (`make scan-shift-eco`)           passes, 8 chains, 11,507 flops
======================================================  ===============================

The top's GDS with `corr-eco-21` (`top-eco-6`, `make LEVEL=pfom eco-top`) passes its
whole sign-off run (`signoff run signoff/pfom_eco.toml`, 14 jobs, 38 minutes):

::

    figures: ... power_mw=77.128 period_ns=9.708 setup_slack_ns=0.091643 hold_slack_ns=0.040542 timed_endpoints=23294 ...
    SIGNOFF PASS pfom_eco: 32 passed; not applicable: rebuilt, faults

The worst paths of each mode and corner are in `runs/excerpts/corr_eco_21.txt` and
`runs/excerpts/top_eco_6.txt`. The sign-off runs and the own checks ran at commit
`a6636aa`, in the same clone, without `--record`; `make signoff` as a whole has not been
run with the sizing stage.
