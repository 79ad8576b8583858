.. ============================================================================
.. clean_signoff_2.rst  make signoff from a clean checkout, second time
.. ============================================================================

=====================================================
clean-signoff-2: make signoff from a clean checkout
=====================================================

`clean-signoff-2` is `make signoff` (`flow/signoff.sh`) in a fresh clone with an empty
build folder, on a machine whose build folders were all empty. It ran in three parts, all
in the same clone and build folder:

1. At commit `428678f`, from 18:20 to 19:08: the partition's GDS and views (20 minutes)
   and the top's GDS (28 minutes) passed, and the ECO's patch stage stopped on signal 11
   in its antenna repair (`corr-eco-22`, `corr_eco_5.rst`, section 3). The run was
   stopped once the top's GDS had passed.
2. At commit `20181a9`, from 19:08 to 21:16: `make signoff` again. Both frozen levels were
   found up to date, the ECO was built (`corr-eco-24`, 81 minutes), and the sign-off
   runs and own checks followed in their three lanes. It ended with `signoff: 12 passed,
   3 failed` (the frozen top OPEN, `corr-eco-24` FAIL, and the top around it, stopped).
3. By hand in the same clone, since `corr-eco-24` had failed its electrical check: the
   ECO's stages after the patch stage (which was found up to date), the top's GDS with
   it, the ECO levels' sign-off runs and the own checks after the ECO. At commit
   `eb4d64a` this gave `corr-eco-25`, which failed (`corr_eco_5.rst`, section 5), and its
   top's sign-off run was stopped. At commit `da3f16f`, from 21:14, it gave `corr-eco-26`
   and `top-eco-7`. The sign-off run of the top around `corr-eco-24` had been stopped
   after 6 minutes for this.

Both frozen levels came out byte for byte as a separate build of the same files in the
shared build folder (final databases, DEFs, netlists, and the partition's LEF and
Liberty views; the SPEF and GDS differ in their dates).

1 Steps
=======

===============================  ========  ======  ==========================================
Step                             Verdict   Time    Figures
===============================  ========  ======  ==========================================
pfom_corr GDS and views          pass      20 min  part 1
pfom GDS                         pass      28 min  part 1
pfom_corr ECO and views          pass      81 min  part 2, `corr-eco-24`
pfom ECO GDS                     pass      8 s     part 2
pfom_corr plan check             pass      1 s
template writes cut by a reset   pass      3 s     ECO's RTL 0 of 108 cut writes damaged,
                                                   frozen RTL 80 of 108
pfom plan check                  pass      4 s
scan shift                       pass      4 min   8 chains, 10,911 flops
flat timing                      pass      4 min   setup +0.067 ns at slow, hold +0.041 ns at
                                                   fast; skew 0.427 ns, pin spread 0.072 ns
pfom_corr sign-off               PASS      11 min  30 checks, setup +0.032 ns, hold +0.044 ns
pfom sign-off                    OPEN      31 min  30 checks pass; mutants 24 of 30, as in
                                                   `top-route-19`'s run; setup +0.092 ns,
                                                   hold +0.041 ns
pfom_corr_eco sign-off           FAIL      12 min  `corr-eco-24`: electrical alone (30 of 31
                                                   checks pass, setup +0.101 ns)
pfom_eco sign-off                stopped   6 min   part 3 ran it again
scan shift after the ECO         pass      4 min   8 chains, 11,507 flops, `corr-eco-24`
flat timing after the ECO        pass      4 min   `corr-eco-24`
===============================  ========  ======  ==========================================

2 Part 3, the ECO with the electrical repair
============================================

The steps of the third part, at commit `da3f16f`, with the same commands that
`flow/signoff.sh` runs:

===============================  ========  ======  ==========================================
Step                             Verdict   Time    Figures
===============================  ========  ======  ==========================================
pfom_corr ECO and views          pass      9 min   `corr-eco-26`: sizing, antenna, final and
                                                   view stages; the patch stage up to date
pfom ECO GDS                     pass      12 s    `top-eco-7`
pfom_corr_eco sign-off           PASS      12 min  31 checks, setup +0.101 ns, hold +0.093 ns
pfom_eco sign-off                PASS      29 min  `top-eco-7`: 32 checks, setup +0.092 ns at
                                                   slow, hold +0.041 ns at fast, mutants 27
                                                   of 30
scan shift after the ECO         pass      5 min   8 chains, 11,507 flops
flat timing after the ECO        pass      4 min   setup +0.092 ns at slow, hold +0.041 ns at
                                                   fast; skew 0.488 ns, pin spread 0.072 ns
===============================  ========  ======  ==========================================

With the frozen levels' steps of the second part, every own check passes and the ECO
levels pass their whole sign-off runs (SIGNOFF PASS at `pfom_corr_eco` and `pfom_eco`). The frozen top stays SIGNOFF OPEN on its mutants (row
`pfom:mutants`), so the run does not sign off the design.

3 Not done
==========

`make signoff` has not run in one go at commit `da3f16f`: the frozen levels' steps of
this record come from commits `428678f` and `20181a9`, whose frozen inputs are the same,
and the ECO's from `da3f16f`. `signoff run --release` was not run.
