.. ============================================================================
.. spec.rst  Pondweed-OM design specification
.. ============================================================================

==============================
Pondweed-OM specification
==============================

Pondweed-OM matches 64x64 diffraction patterns against 128 template spectra in polar
Fourier space and reports the four best templates with their in-plane angles. It is built
in IHP SG13G2 as one top level, `pfom`, and four copies of one hardened correlation
partition, `pfom_corr`. Everything runs on one clock, `clk`, at 103 MHz (9.708 ns), and one
pattern is matched every 2,048 cycles with four lanes, except for the slow geometries of
section 3. What is seen at the ports is given in the
Pondweed-OM interface specification. This document gives the arithmetic, the pipeline,
the bus between the levels, clocking, reset, the floorplan and the budgets.

The RTL is frozen at commit `6fb9471`. A later change to it needs a reason from a report,
a review finding or a failing test. Section 11 lists the changes since then, each with
the report or test that called for it.

1 Pipeline
==========

A frame passes through three stages, each sized to 2,048 cycles with four lanes, though
the polar stage can take up to 2,962 cycles for some geometries (section 3). Ranking runs in the correlate stage's slot,
one pass behind it. The following table lists the stages.

===========  ===============================================  ============================
Stage        Work                                             Buffer handed on
===========  ===============================================  ============================
ingest       packet front end writes 512 words of 64 bits     frame store, one of two
                                                              512x64
polar        bilinear resampler reads 16 radii x 32 angles,   spectrum store, one of two
             angular transform gives 16 harmonics a radius    64x64, and 16 exponents
correlate    32 passes, each broadcasting the spectrum once   accumulator shadow in each
             to all four partitions                           partition
rank         inverse transform, peak search and top-4, one    finished top-4 list, then a
             pass behind correlate                            one-record result buffer
===========  ===============================================  ============================

A frame enters correlation only when the spectrum is complete, the previous frame's
correlation is finished, and a place is free for its record. A place is taken when
correlation starts and freed when the record's last word has been taken. The result
buffer holds one record, and a finished top-4 list waits in ranking until the buffer is
free, so two places let one record wait for the sink while the next frame correlates.

A template load is admitted only when no accepted frame is waiting for or in correlation
(interface specification, section 2.4). Its words then use the broadcast bus, and the
first read of the next pass follows the last write by at least two cycles (section 5.2).

2 Number formats and tables
===========================

Two cosine tables are used. `C7[m]` and `S7[m]` are `round(128 cos(2 pi m / 32))` and
`round(128 sin(2 pi m / 32))`, and `C10[m]` and `S10[m]` the same with 1,024, for `m` = 0
to 31, rounded half away from zero. All four follow from the quarter-wave values below by
the usual symmetries (`C[m + 16] = -C[m]`, `C[32 - m] = C[m]`, `S[m] = C[8 - m]`).

=====  =====================================================
m      0     1     2     3     4     5     6     7     8
=====  =====================================================
C7     128   126   118   106   91    71    49    25    0
C10    1024  1004  946   851   724   569   392   200   0
=====  =====================================================

In the formulas below `>>>` is an arithmetic right shift (a floor), all other operations
are exact integer arithmetic, and `trunc` rounds toward zero.

3 Polar resampling
==================

Each frame is resampled at 16 radii `i` = 0 to 15 and 32 angles `j` = 0 to 31, with the
registers `CENTER_X`, `CENTER_Y` and `RADIUS_STEP` that the frame latched. Positions are
first formed in units of 2^-14 pixel and then cut to sixteenths:

::

    r   = (i + 1) * RADIUS_STEP                       (sixteenths of a pixel)
    xs  = (CENTER_X * 1024 + r * C10[j]) >>> 10       (sixteenths)
    ys  = (CENTER_Y * 1024 + r * S10[j]) >>> 10
    x0  = xs >>> 4,   fx = xs - 16 x0                 (fx, fy in 0 to 15)
    y0  = ys >>> 4,   fy = ys - 16 y0
    v   = (16 - fx)(16 - fy) p(x0, y0)     + fx (16 - fy) p(x0 + 1, y0)
        + (16 - fx) fy       p(x0, y0 + 1) + fx fy        p(x0 + 1, y0 + 1)
    s   = (v + 128) >> 8                               (0 to 255)

`p(x, y)` is the pixel of column `x` and row `y`, and 0 where either lies outside 0 to 63
(the off-frame rule). A neighbour of weight 0 need not be read.

The resampler reads the frame store in 64-bit words of eight pixels (word `8y + x / 8`).
Each sample reads its own words, one a cycle: one or two for each row that has weight,
and none for a neighbour of weight 0 or off the frame. With a step of 0 only the first
sample reads. A sample takes at least two cycles, because one multiplier forms both
coordinates, and at most four. The resampler runs at most four samples ahead of the
angular transform. The angular transform takes the 32 samples of a radius one a cycle and
then holds the stream for 33 cycles while it forms and writes the radius's four words. Its
first pass uses the smallest exponent at which `G_re[0]` fits (section 4). When another
component does not fit at that exponent, the pass is repeated with the next one and the
hold lasts 66 cycles. With the workload configuration (`RADIUS_STEP` of 2.0 and the centre
near the middle) the stage takes about 1,600 cycles. Repeated passes and a geometry whose
samples need many reads make it longer, up to 2,962 cycles with four cycles a sample and a
repeated pass at every radius. Where the stage takes longer than 2,048 cycles, the pattern
period grows by at most the excess.

4 Angular transform and block scaling
=====================================

For each radius the 32 samples `s[j]` give 16 harmonics `k` = 0 to 15:

::

    F_re[k] =  sum over j of s[j] * C7[(k j) mod 32]
    F_im[k] = -sum over j of s[j] * S7[(k j) mod 32]
    G[k]    = F[k] >>> 10                                (each component)

The exponent `e` of the radius is the smallest of 0 to 3 for which every component of
`G[k] >>> e`, over all 16 harmonics, lies in -127 to 127, and 3 where none does. The
stored mantissa of each component is `G >>> e`. So the exponent grows with the ring's
brightness. `F_re[0]` is at most 32 x 255 x 128, so `G_re[0]` is at most 1,020 and fits at
`e` = 3. Every other component lies between -324 and 324 (255 times the sum of the
negative table values), so no mantissa reaches -128 and no clamp is needed. `F_im[0]` is
always 0.

The spectrum store holds the mantissas in the word layout of a template (interface
specification, section 2.2). The exponents are kept in registers beside the store.

5 Correlation partition
=======================

5.1 Function
------------

Partition `p` holds templates `32p` to `32p + 31` as slots `t` = 0 to 31. A pass correlates
slot `t` in every partition at once. For each harmonic `k`, with spectrum mantissas `S`,
exponents `e` and template components `T`:

::

    P_re[i,k] = S_re T_re + S_im T_im                  (17-bit)
    P_im[i,k] = S_im T_re - S_re T_im
    H[k]      = sum over i of (P[i,k] << e[i])         (20-bit, each component)

The accumulators are 20-bit two's complement and wrap. Every partial sum is taken modulo
2^20, so the order of addition does not change the result.

With every exponent 0 the sum cannot wrap, because it is at most 16 x 2 x 127 x 127 =
516,128, under 2^19 = 524,288. An exponent of 1 on every ring doubles the bound, so a
pattern wraps when its rings need `e` of 1 or more and its spectrum is close to a template
of the same brightness. Since `G[0] = 128 x 32 x m / 1024 = 4 m` for a ring of mean
brightness `m`, a ring of constant brightness needs `e` = 1 from `m` = 32, `e` = 2 from 64
and `e` = 3 from 128. A pattern whose rings all have a mean brightness of 32 or more,
correlated with itself as template, can therefore wrap harmonic 0, while nominal patterns
(mean ring brightness under 32) cannot wrap.

Lane `l` (0 to `LANES` - 1) does the multiply and shift for one harmonic at a time and owns
`16 / LANES` of the accumulators. With four lanes, word `w` of a pass (radius `w / 4`)
gives harmonic `4 (w mod 4) + l` to lane `l`. With two lanes each word is sent in two
consecutive read slots. In the first, lane `l` takes harmonic `4 (w mod 4) + l`, and in
the second `4 (w mod 4) + 2 + l`. A slot is the second of such a pair when the previous
read slot had the same address.

At the end of a pass the 16 accumulators are copied to a shadow register. The words of
radius 0 of the next pass (words 0 to 3) load the accumulators in place of adding to them.

5.2 Broadcast bus
-----------------

The top drives the broadcast on P0's west edge. A control slot is the set of control
signals in one cycle. Its data (`bc_data`, `bc_exp`) follows one cycle later. The
following table lists the signals.

=============  =====  =================================================================
Signal         Width  Function
=============  =====  =================================================================
`bc_valid`     1      the slot is a read or a write
`bc_write`     1      write (1) or read (0)
`bc_sel`       4      write select, bit 0 for the receiving partition
`bc_drain`     4      drain request, bit 0 for the receiving partition
`bc_addr`      11     template slot `t` in bits 10 to 6, word `w` in bits 5 to 0
`bc_data`      64     spectrum word for a read, template word for a write
`bc_exp`       2      exponent of the radius of a read word
=============  =====  =================================================================

Every partition passes the bus on from its west pins to its east pins without a register.
`bc_sel` and `bc_drain` go on as `{x[0], x[3:1]}`, so bit `p` at the top belongs to
partition `p`. Slot `t` lives in the north template memory for `t` < 16 and in the south
one for `t` >= 16, at address `{t[3:0], w}`.

Let edge `E` be the edge at which a partition's input register captures a control slot.

- A read slot clocks the template memory at `E + 1`. The template word and the spectrum
  word meet at the lane operand registers at `E + 2`, the product, already shifted by the
  radius's exponent, is registered at `E + 3`, the accumulator is updated at `E + 4`, and
  for the last word of a pass (`w` = 63, or its second slot with two lanes) the shadow
  copy lands at `E + 5`.
- A write slot with bit 0 of `bc_sel` set writes `bc_data` at address `{t[3:0], w}` of the
  memory chosen by `t[4]`, at edge `E + 2`. A read slot must therefore not follow a write
  slot directly. The sequencer leaves at least one idle slot between them.
- A slot with bit 0 of `bc_drain` set, captured at edge `D`, drains the shadow. Harmonic
  `h` (0 to 15) stands on the partition's own return bus in the cycle after edge
  `D + 1 + h`. `D` must be the edge of the shadow copy or later, and the next copy must
  land at edge `D + 16` or later.

The latency from the spectrum store is fixed. The store is read at edge 0 and its word is
captured at its pins at edge 1. A second register, after the 2:1 choice between the two
buffers, drives `bc_data` at edge 2, so the bus leaves the top straight from a register.
Every partition's input register captures the word at edge 3, and it meets the template
word at the lane operand registers at edge 4, within the limit of five cycles. No pipeline
station stands between the top and P3.

The sequencer runs the 32 passes of a frame back to back with four lanes (2,048 cycles).
It sends P0's drain in the slot that puts `D` at the shadow copy's edge (five slots after
the pass's last read slot) and P1, P2 and P3's drains 16, 32 and 48 slots later. P3's last
harmonic leaves the shadow on the edge at which the next copy lands.

5.3 Return bus
--------------

Each return bus carries `rt_valid`, 40 bits of `rt_data` (imaginary part in bits 39 to 20,
real part in 19 to 0) and `rt_flag`. A partition drives its own harmonics on bus 0 of its
`rt_*_o` pins and passes bus `k - 1` of its east `rt_*_i` pins on as bus `k`, without a
register. At the top, P0's west edge therefore delivers P0's returns on bus 0 and P3's on
bus 3, and P3's `rt_*_i` are tied low. In the frozen revision `rt_flag` is always low,
and after the ECO it carries the range flag of section 5.4.

5.4 Accumulator saturation
--------------------------

From the ECO revision on, the accumulators saturate in place of wrapping. Each component
of each update is held to the 20-bit range, and radius 0 still loads:

::

    A[0,k] = P[0,k] << e[0]
    A[i,k] = sat(A[i-1,k] + (P[i,k] << e[i]))          (i = 1 to 15, each component)
    sat(x) = -524288 if x < -524288, 524287 if x > 524287, else x
    H[k]   = A[15,k]

The bounds are the same for the real and the imaginary accumulator: -524,288 (-2^19) and
524,287 (2^19 - 1). Because every partial sum is held, the order of addition matters. It
is radius 0 to 15, the order of the words in a pass. A load cannot saturate, because a
spectrum mantissa lies within -127 to 127 (section 4) and a template byte within -128 to
127, so no shifted product exceeds 2 x 128 x 127 x 8 = 260,096 in magnitude, and the
first update that can is that of radius 2. A saturated harmonic gives `h` = 32,767 or -32,768 to the inverse
transform (section 6.1).

The range flag `R[k]` of a harmonic is 1 when the exact sum `A[i-1,k] + (P[i,k] << e[i])`
of its real or its imaginary part lay outside the range at some radius `i` of the pass,
and 0 otherwise. Radius 0 clears it. The flag records the pass, not the result: a sum
that saturates and then comes back inside the range keeps it set, and a sum that ends
exactly on a bound without passing it leaves it clear.

The following table gives the partition's cycle rules, with `E` the input register's edge
of the read slot as in section 5.2.

==========  ================================================================================
Edge        Saturation step
==========  ================================================================================
`E + 3`     the bound of the sum read at `E + 4` is registered, if that sum saturated
`E + 4`     the accumulator takes the sum of its bound, or of its value, and the product
`E + 5`     the update is checked: it overflowed when both operands had one sign and the
            20-bit sum has the other. The accumulator's two saturation bits and its flag
            are set from the check
`E + 5`     for the last word, the shadow copy takes each harmonic's sum, saturation bits
            and flag, the last update's check included
==========  ================================================================================

The value of a saturated accumulator stands for its bound until it is next read, so two
read slots that update the same accumulator must be at least three slots apart. Within a
pass they are four apart (eight with two lanes) and the sequencer sends the words of every
pass in order, so the rule only binds traffic that is not sent by the top. A reset clears
the saturation bits and flags with the accumulators.

The drain returns harmonic `h` as in section 5.2, each saturated part replaced by its
bound, and drives `R[h]` on `rt_flag` of bus 0 in the same cycle as `rt_data`. Flag and
word leave the return register on the same edge, and every partition passes bus `k - 1` of
its east `rt_flag_i` on as bus `k` of `rt_flag_o` without a register, beside the data. So
P0's west edge delivers each partition's flag with its word on that partition's bus, and
the top's drain stagger of 16 cycles keeps the four partitions' words in separate cycles.
Like `rt_data`, `rt_flag` has no meaning while `rt_valid` is low.

The inverse transform takes the flag of the valid bus with each harmonic and ORs the 16
flags of a template. The OR travels with the template's peak into ranking, so bit 30 of an
entry's first result word (the range flag, interface specification, section 4) is 1
exactly when some harmonic of that template saturated in the frame's pass. A pattern
whose rings all have a mean brightness of 32 or more, correlated with itself as template,
can saturate harmonic 0 (section 5.1).

In the following example, entry 1 of a record belongs to a template that drives the real
part of harmonic 5 to an exact sum of -524,292, four below the negative bound. Its first
word is `C0250200`. Entry 0 of the same record has a sum of exactly -524,288, the same
score and the same angle, and its first word is `80050200`. The fields of the first word
are as follows.

======  =========  =======  ===============================================
Bits    Field      Value    Meaning
======  =========  =======  ===============================================
31      valid      1        score at least `THRESHOLD` x 4,096
30      range      1        a harmonic of the template saturated
29:23   zero       0
22:16   template   37       partition 1, slot 5
15:10   zero       0
9:0     angle      512      half a turn
======  =========  =======  ===============================================

Its second word is `00800000`, a score of 8,388,608 (`2 x 32,768 x 128`).

6 Inverse transform, peak search and ranking
============================================

6.1 Inverse transform
---------------------

Each template's 16 harmonics `H[k]` give a correlation over 32 angles `n` = 0 to 31:

::

    h_re[k] = H_re[k] >>> 4,   h_im[k] = H_im[k] >>> 4           (16-bit)
    c[n]    = sum over k of w[k] (h_re[k] C7[(k n) mod 32] - h_im[k] S7[(k n) mod 32])

with `w[0]` = 1 and `w[k]` = 2 for `k` = 1 to 15. `c[n]` fits 29 bits in two's complement.
Any order of evaluation gives the same exact result. The hardware evaluates the sum as a
32-point real inverse transform that pairs harmonic `k` with `16 - k`.

A template's 16 harmonics reach the inverse transform on consecutive cycles, one partition's
drain. The transform relies on this: the sum and difference of harmonic `k` (9 to 15) and
its stored partner `16 - k` are formed from the return bus on the edge that takes harmonic
`k`, so that a fold of two pairs is one adder after a register. An assertion in the RTL
stops a simulation at a gap between harmonics 8 and 15.

6.2 Peak search
---------------

The peak `m` is the lowest `n` with the largest `c[n]`. With neighbours taken around the
circle (index 31 next to index 0):

::

    y0 = c[(m - 1) mod 32],  y1 = c[m],  y2 = c[(m + 1) mod 32]
    num = y0 - y2
    den = y0 - 2 y1 + y2
    q   = 0 if den = 0, else trunc(16 num / den)            (-16 to 16)
    angle = (32 m + q) mod 1024
    score = y1

6.3 Ranking
-----------

The four templates with the highest scores are reported, the lower template index first
among equal scores. An entry is valid when its score is at least `THRESHOLD` x 4,096.

7 Clocks, reset and modes
=========================

The design has one clock domain. `clk` runs at 9.708 ns in mode `func` and at 40 ns in
mode `shift`. The following table gives the modes.

=======  ===========  =========  =============
Mode     `scan_mode`  `scan_en`  Clock period
=======  ===========  =========  =============
func     0            0          9.708 ns
shift    1            1          40 ns
=======  ===========  =========  =============

`rst_n` is asynchronous and active low. The top synchronizes its release in two stages
(`pfom_rstsync`) and uses the synchronized reset as the asynchronous reset of its own
registers and of each partition's `rst_n`. The release at a partition is timed as a
synchronous input. Each partition passes it through the same two registers before its
own logic, so that the tree to its roughly 1,800 flops has a whole cycle, and its logic leaves
reset two cycles after the top's. The top addresses no partition that early, because
the broadcast starts only after a packet has been received. With `scan_mode` high both
register pairs are bypassed. The minimum reset
length is two clock periods, because the assertion is asynchronous and the release needs
no pipeline to drain.

The assertion is timed against nothing, so the reset tree clears the template memories'
write enable, their address and the bus registers in no defined order near an edge. From
the ECO revision on, the write address register has no reset, and each memory takes the
slot's address only for a read and the write address otherwise. A reset that cuts a
write then leaves the memory's pins on the cut word while the enable falls, so at most
that word changes. In the frozen revision the reset also clears the write address, and
the write enable chooses the address, so a late enable can write another template's word.

In mode `shift` the tester drives `rst_n` as it drives the scan inputs, 4.9 ns into its
40 ns cycle, holds it high through every shift, and changes it only in a cycle without a
clock pulse. With the register pairs bypassed, its assertion must then reach every
register within the rest of that cycle, 35.1 ns, and its release needs no removal check
against the clock. The functional bound of one period (9.708 ns) applies in mode `func`
alone, where `rst_n` reaches only the synchronizer.

Clock gates (`pfom_clkgate`, on `sg13g2_slgcp_1`) stop the accumulator shadow, the frame
and spectrum capture registers, the lanes when no pass runs, the inverse transform's
harmonic slots between their writes, and the ranking slots, result buffer and result
output register between their loads. `scan_mode` holds them open.

Full scan uses eight chains. Each starts at a top `scan_in` pin, passes through the top's
registers, then P0 to P3 in order, and ends at a `scan_out` pin. Each chain's last register
in a partition is followed by a lockup latch (`sg13g2_dllrq_1`, open while `clk` is low),
so the hold check from one partition's chain to the next is a half-cycle path.

7.1 Clock distribution
----------------------

The clock pin sits on the south edge under P1, at x = 2,632.32 um, midway between P0's
and P3's clock pins. From the pin a trunk of `sg13g2_buf_16` buffers in the clock
channel branches as a symmetric tree to the four partitions' clock pins. A line of three
buffers leads to the midpoint of each pair of partitions, and a line of two buffers from
there to each pin, at most 320 um apart. Every pin is reached through the same six
buffers over the same wire lengths, so the four pins are matched. A second line of five
buffers, the feed, runs west in the channel to 20 um inside the top region, where the
top's own tree starts. The tree builder builds that tree and the trees behind the 41
clock gates, and nothing else. The SRAMs' clock pins join the top's register tree once it
is built.

The pin was first in the west third of the south edge, beside the reset pin. From there
the trunk ran 1,500 um east before its first branch, and the tree builder balanced the
top's flops against the partitions' pins and their internal tree with delay chains of up
to 30 buffers, which clocked the top's flops about 5.25 ns after the pin at slow (run
`top-route-17`).

The partitions' flops are clocked after their pins by the insertion delay of their own
tree, which their timing views give as 1.40 to 1.71 ns at slow and 0.62 to 0.78 ns at
fast. The top's tree starts at the region's edge and spans the whole region, so its flops
arrive near the partitions' flops without delay cells. The following table gives the
insertion delays from the clock pin after the clock tree stage, with placement
parasitics (run `top-route-18`).

====================================  ======================  ======================
Point                                 Slow                    Fast
====================================  ======================  ======================
partitions' clock pins                1.094 to 1.108 ns       0.537 to 0.549 ns
top flops, mean (range)               2.804 (2.497 to 3.092)  1.511 (1.374 to 1.674)
top SRAM clock pins                   2.773 to 2.822 ns       1.481 to 1.509 ns
====================================  ======================  ======================

With the routed layout's extraction (run `top-route-19`) the partitions' pins lie at 1.004
to 1.076 ns at slow and 0.421 to 0.450 ns at fast, and the top's port registers at a mean
of 2.241 ns at slow and 0.978 ns at fast. Flat timing across both levels measures 0.427 ns
at slow and 0.158 ns at fast between the mean arrivals at the top's bus registers and at
a partition's port registers.

Section 10 keeps 1.0 ns for clock skew and derate between the levels. The spread of the
partitions' pins is held within 0.3 ns, and the top's port registers within the sign-off
bar of their mean.

8 Memories
==========

The design holds exactly 12 single-port SRAMs of the kit, each behind a wrapper that ties
`A_DLY` high and the BIST inputs low. The following table lists them.

=================  ====================================  ===============  ==========  =====
Instance           Macro                                 Size (um)        Read (ns)   Count
=================  ====================================  ===============  ==========  =====
frame store        `RM_IHPSG13_1P_512x64_c2_bm_bist`     784.48 x 191.34  6.48        2
spectrum store     `RM_IHPSG13_1P_64x64_c2_bm_bist`      784.48 x 64.36   5.22        2
template memory    `RM_IHPSG13_1P_1024x64_c2_bm_bist`    784.48 x 336.46  7.35        8
=================  ====================================  ===============  ==========  =====

The read time is the clock-to-output delay at the slow corner. The template memories are
two in each partition.

Every SRAM output is captured by a register at its pins, with no logic in between. The
template memory's read leaves about 1.3 ns of the period for wire, skew and setup.

9 Floorplan
===========

The block is a strip of 4,980 x 1,107 um. Its height is set by the partition, whose
template SRAMs stack north and south of its logic band. The following table gives the
regions from west to east.

==============  ==================  ==========================================
Region          x (um)              Contents
==============  ==================  ==========================================
top region      0 to 1,140          four top SRAMs and the top logic
channel 0       1,140 to 1,160      routing only
P0              1,160 to 2,095      `u_corr0`
P1              2,115 to 3,050      `u_corr1`
P2              3,070 to 4,005      `u_corr2`
P3              4,025 to 4,960      `u_corr3`
east margin     4,960 to 4,980      scan-out routing
clock channel   y 0 to 20           clock, reset and scan buffers under P0 to P3
==============  ==================  ==========================================

The channels between the partitions are 20 um wide and hold no cells. The partitions are
all placed R0, from y = 20.16 um.

The partition is 935 x 1,077.30 um. Its north template SRAM is placed R0 and its south one
MX, so both pin rows face the logic band between them (y = 350.24 to 727.06 um). The band
holds the capture registers along both pin rows, the lanes in the middle and the
feedthroughs across it, and the strips beside the SRAMs hold cells too. The broadcast and return pins sit on the west and east edges in 263 slots at a
pitch of 1.26 um across the band, each west pin at the height of its east partner, so
the channel wires run straight. The clock, reset and scan enables enter at the west end
of the south edge.

The top region stacks, from south to north, frame buffer 1 (MX), a 40 um band for its
capture registers, spectrum buffer 0 (MX), the main band (y = 299.48 to 804.28 um),
spectrum buffer 1 (R0), a 40 um band and frame buffer 0 (R0). Every SRAM's pins face a
band. The main band lines up with the partitions' bands. The stream pins sit on the
north edge over the strip west of the SRAM stack, on TopMetal1, and the result pins on
the south edge under the strip east of it, on Metal2, with the reset pin 10 um further
east. Both groups are in the western third. The clock pin sits on the south edge under
P1 (section 7.1), and the eight scan_out pins on the south edge in the east margin, each
driven by a buffer of its own in the clock channel below P3. The SRAMs' tied inputs share a tie
cell for every eight pins, fixed in the first row in front of their pin edge, so that no
tie net crosses an SRAM.

Starting utilization is counted as synthesized standard-cell area, every flop at its scan
twin's area, over the core less the SRAMs and their 10 um halos. The partition's die size
is derived from 52%: 223,306 um2 of cells over 429,434 um2. The top synthesized to about
416,300 um2, which fills 53% of the top region's 784,700 um2 (420,000 um2 and 53.5% once
the peak search and the polar sums were mapped to a tighter delay target). The region was first 880 um
wide with 1,000 um wide partitions, where the top filled 82% and its clock tree could not
be legalized. The partition was then made narrower at the same 52%, which made it
1,077 um high, near the 1,065 um first planned.

The planned sizes were 16,000 cells at each level. The flow's synthesis, which maps for
delay and counts its buffers, gives 25,144 cells at the top (run `top-route-19`) and
11,827 cells in the partition with `LANES` at 4 (run `corr-route-12`). The peak search
and the inverse transform, both mapped to tighter delay targets or without ABC's
restructuring to meet the period, take most of the excess at the top. The following
table gives the planned and synthesized sizes by unit, SRAMs, clock gates and the reset
synchronizer counted in the total only.

=====================================  ===========  ============
Unit                                   Planned      Synthesized
=====================================  ===========  ============
`pfom_rx`                              1,500        841
`pfom_frame`                           800          761
`pfom_polar`                           3,000        2,470
`pfom_angft`                           3,500        3,879
`pfom_spec`                            1,200        1,177
`pfom_ift`                             5,500        8,034
`pfom_peak` and `pfom_rank`            1,500        7,190
`pfom_tx`                              500          736
top total                              16,000       25,144
`pfom_corr_bus`                        1,800        167
`pfom_corr_tmem`                       1,500        196
`pfom_corr_lane`, four                 9,200        10,084
`pfom_corr_drain`                      3,500        1,350
partition total                        16,000       11,827
=====================================  ===========  ============

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails joined to
TopMetal1 straps, which are the supply pins, with Metal5 straps over each template SRAM
across its Metal4 supply pins. The top routes signals up to TopMetal1 and joins the
partitions from TopMetal2 straps.

10 Budgets
==========

The period is 9.708 ns with 0.3 ns of setup and 0.05 ns of hold uncertainty and 5% derates
at every corner. Setup is closed at slow (1.08 V, 125 C) with maximum RC and hold at fast
and slow. The partition's port budgets hold for all four placements, so they are set by
P3, which is reached through three feedthroughs. The following table gives them at slow.

=========================================  ===================  ===========================
Path                                       Budget               Partition constraint
=========================================  ===================  ===========================
top capture register to P0's west pins     1.5 ns
feedthrough, west pin to east pin          1.0 ns               `bc_*_o` output 3.508 ns
channel between partitions                 0.1 ns
arrival at P3's `bc_*_i`                   1.5 + 3 x 1.1 ns     `bc_*_i` input 4.9 ns
P3 pin to its input register, with setup   3.5 ns
clock skew and derate between the levels   1.0 ns
own return register to `rt_*_o`            1.0 ns               `rt_*_o` output 8.408 ns
return feedthrough, east to west           0.9 ns               `rt_*_i` input 0.1 ns
reset release and scan inputs at the pins  4.9 ns               input 4.9 ns
=========================================  ===================  ===========================

Both levels count their port delays from the mean clock arrival at their own registers,
so a budget in the table excludes the clock tree of either level. The 1.0 ns between the
levels is not held by a constraint of either level. The flat timing run across both
levels measures it as the largest difference between the mean arrival at the top's bus
registers and at a partition's port registers, and checks it against 1.0 ns at slow and
fast.

Minimum input budgets are taken from P0 at the fast corner, where a word can reach its pins
about 0.2 ns after the edge, so the partition's minimum input delay is 0 and any hold
repair across the boundary is done at the top.

11 RTL freeze
=============

The RTL is frozen at commit `6fb9471`. A later change needs a reason from a report, a
review finding or a failing test. The following table lists the changes since the freeze.

=====================  ==========================================================  ==========================================
Unit                   Change                                                      Reason
=====================  ==========================================================  ==========================================
`pfom_polar`           row fraction copied to a plain signal                       the four-state simulation (Icarus) did not
                                                                                   elaborate the resampler
`pfom_ift`             pair sums of harmonics 9 to 15 formed from the return bus   the top's clock tree stage missed setup by
                       ahead of their register, in place of a partner register     2.026 ns on the fold registers, whose paths
                       (section 6.1)                                               held the pair adder and the fold adder in
                                                                                   one cycle (run `top-route-12`)
`pfom_polar`           column step 16 r0 + fy (r1 - r0) formed from r0 and one     sign-off missed setup by 0.057 ns (run
                       term for each bit of fy, as the row step is, with no        `top-route-17`) and global routing by
                       subtraction ahead of the sum                                0.513 ns (run `top-route-18`) on
                                                                                   `u_polar.rows[13]` to `u_polar.queue[16]`,
                                                                                   45 gates through the subtraction and the
                                                                                   product in one cycle
=====================  ==========================================================  ==========================================

