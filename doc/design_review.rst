.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

======================
Design review findings
======================

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second time later by reading alone. Each finding below is a case that
failed on the plan as it stood, with its severity, the fix now in the specification, and
the test or run that covers it. A run named `+test=NAME` is a run of the top-level
testbench on the case files `tests/cases/NAME.*`. The status column says whether that
test or run has been carried out on the design and passed.

1 First review
==============

The first review gave eleven findings, listed in the following table.

=====  ========  ========================================  ===============================================  ========================================  ==========
ID     Severity  Failing case                              Fix                                              Test or run                               Status
=====  ========  ========================================  ===============================================  ========================================  ==========
R1     serious   Frames F1, T, F2: the template load T     Packets act in stream order. A template load      `+test=order` (F1,T,F2 and F0,F1,F2,T,F3   see README
                 overtakes F1 in polar, so F1 is scored    header waits until every earlier frame has        with sender gaps and result stalls);
                 against new templates, and a load of      finished correlation, and later frames wait       assertion in each template SRAM wrapper
                 128 templates splits F1 between two sets  behind it (interface, section 2.4)                that no read meets a write
R2     serious   1.5 + 3 x (1.2 + 0.1) + 3.9 = 9.3 ns      Feedthrough 1.0 ns, input budget 4.9 ns, pin to   flat timing at slow and fast from the      not run
                 leaves 0.108 ns of 9.408 ns for about     register 3.5 ns, 1.0 ns kept for skew and clock   spectrum capture registers to P0 and P3
                 0.2 ns of unshared clock derate           derate between the levels                         input registers
R3     serious   Metal1 rails and TopMetal2 straps are     TopMetal1 straps over the top region and clock    top power-grid stage with                  see README
                 both horizontal, so most rails and the    channel, Metal5 straps on each top SRAM's pin     `check_power_grid`; top IR figure
                 top SRAMs' Metal4 pins are not reached    windows, TopMetal2 across the die
R4     serious   Radius step 0, an all-255 frame or every  A zero denominator gives offset 0; lowest angle    `+test=flat` (step 0, centre (63.9375, 0)  see README
                 sample off the frame: refinement divides  index among equal maxima, 31 next to 0; lowest    at step 3.9375, all-255, all-zero);
                 0 by 0, and equal scores arrive in        template index among equal scores                 four-state simulation
                 partition order
R5     serious   LANES = 3 leaves harmonic 3 without a     `LANES` is 4 or 2                                 trial synthesis at 4 and 2, and            see README
                 lane and gains no throughput over 2                                                         `FIGURE cycles_per_pattern`
R6     minor     A write slot followed by a read slot      One idle control slot between the last write      assertion in the SRAM wrappers; the        see README
                 meets on one edge of the single-port      and the first read (specification, section 5.2)   partition runs of every testbench case
                 template memory
R7     minor     Eight-spot rings give a mantissa of       Mantissas and template components are clamped     `+test=bright` (-128 template components,  see README
                 -128; (-128)(-128) x 2 x 16 = 524,288     to -127 to 127; the overflow bound is derived     eight-spot rings, a wrapping bright
                 overflows 20 bits at exponent 0           (specification, section 5.1)                      frame)
R8     minor     The inverse transform needs pairing and   Both buffers are named and counted in             first synthesis, cells by module           see README
                 reorder buffers not in its estimate       `pfom_ift`
R9     minor     Ranking in its own slot: the shadow       Ranking runs in the correlate slot one pass       testbench latency check after each wait    see README
                 holds one template a partition and is     behind, three frames in flight                    marker (at most 5,120 cycles)
                 overwritten every 64 cycles
R10    minor     A broadcast station in an identical       No station; the broadcast closes in one cycle     latency count from the spectrum store's    not run
                 partition is repeated in P0 to P2 and     to P3's input register                            clock to every lane operand register
                 reaches P3 at edge 6
R11    minor     Minimum input budgets from P3 (about      Minimum input delay 0 from P0 at fast; hold       flat hold at fast on `bc_*` into P0        not run
                 2 ns at fast) hide hold at P0             repair across the boundary on the top's side
=====  ========  ========================================  ===============================================  ========================================  ==========

2 Second review
===============

The second review gave three cases, listed in the following table.

=====  ========  ========================================  ===============================================  ========================================  ==========
ID     Severity  Failing case                              Fix                                              Test or run                               Status
=====  ========  ========================================  ===============================================  ========================================  ==========
S1     serious   The sink holds `res_ready` low, frame N   A frame starts correlation only with a result     `+test=stall` (four frames while           see README
                 finishes and N+1 cannot pause, so its     place reserved, and the result buffer holds two   `res_ready` is held low for 12,000
                 record meets a full buffer and is lost    records (specification, section 1)                cycles)
S2     serious   A reset of the design alone in the        The source must see the reset, drop the cut       `+test=reset` and `+test=resetmin`, with   see README
                 middle of a frame: the source resumes     packet and send a header first (interface,        a source that is not otherwise reset
                 with pixel beat 501, taken as a header    section 6)
S3     serious   Scan from P0's last register to P1's      A lockup latch open while `clk` is low ends       flat hold at fast in mode `shift` across   not built
                 first across a 20 um channel: 0.2 ns of   each partition chain, so the link is a            the partition boundaries; scan shift
                 clock-to-out against up to 0.4 ns of      half-cycle path                                   simulation
                 skew, with no cells in the channels
=====  ========  ========================================  ===============================================  ========================================  ==========
