.. ============================================================================
.. corr_place_2.rst  Partition placement after the lane and drain changes
.. ============================================================================

=======================================================
corr-place-2: partition with the two long paths removed
=======================================================

Run `corr-place-1` left two RTL paths at -0.45 and -0.39 ns. Both were changed in the RTL
with no change to the partition's cycle rules.

- The north/south choice of the template word was one register driving all four lanes
  through a multiplexer. Each lane now registers its own one-hot choice and gates the two
  words with an AND-OR in front of its multipliers.
- The drain read the shadow through a 16:1 multiplexer over 640 bits. The shadow now
  turns one harmonic a cycle while it drains, and the return register loads its head.

Every testbench run passes with the new RTL. Three deliberately wrong copies (the shadow
turned the wrong way, a turn given priority over a new copy, the north word always used)
failed 11, 10 and 9 of the 11 runs. The tool's lines at the end of detailed placement:

::

    setup wns slow (ns)       -0.085
    setup tns slow (ns)       -0.110
    hold wns fast (ns)        -0.208

    g_lane[2].u_lane.product_imag[15]$_DFF_PN0_/D   8.84    8.92   -0.08 (VIOLATED)
    g_lane[2].u_lane.product_imag[16]$_DFF_PN0_/D   8.87    8.89   -0.03 (VIOLATED)
    bc_data_o[41] (output)                          5.90    5.90    0.00 (MET)

The following table compares the two runs.

============================  ==============  ==============
Figure                        corr-place-1    corr-place-2
============================  ==============  ==============
setup WNS at slow (ns)        -0.450          -0.085
setup TNS at slow (ns)        -1.033          -0.110
synthesized cells             13,233          13,007
placed instances              15,700          15,039
die (um)                      1,000 x 1,013   1,000 x 1,017
============================  ==============  ==============

The remaining worst path is lane 2's product. Its logic was placed in the strip beside
the north SRAM, about 350 um from its product register, and its last gate drives
0.09 pF. About a third of the cells sit outside the logic band. The broadcast
feedthroughs meet their 1.0 ns budget with no margin. Both are placement questions for
the clock-tree and routing runs. Hold at fast is not yet repaired.
