.. ============================================================================
.. interface.rst  Pondweed-OM ports, packets, registers and results
.. ============================================================================

=====================================
Pondweed-OM interface specification
=====================================

Pondweed-OM (`pfom`) takes diffraction patterns of 64x64 8-bit pixels on a 32-bit
valid/ready input stream and returns, for each pattern, the four best of 128 stored
templates with their in-plane angles on a 32-bit valid/ready result stream. The same input
stream carries configuration writes and template loads. This document gives everything
that is seen at the ports. The arithmetic that produces the results is given in the
Pondweed-OM specification, sections 3 to 6.

1 Ports
=======

The top level has one clock, one asynchronous reset, two streams and the scan ports. The
following table lists them.

============  =====  =====  ===================================================
Port          Dir    Width  Function
============  =====  =====  ===================================================
`clk`         in     1      clock, 103 MHz in mode `func`, 25 MHz in `shift`
`rst_n`       in     1      asynchronous reset, active low
`rx_valid`    in     1      input beat valid
`rx_data`     in     32     input beat
`rx_ready`    out    1      input beat accepted when high with `rx_valid`
`res_valid`   out    1      result word valid
`res_data`    out    32     result word
`res_ready`   in     1      result word taken when high with `res_valid`
`scan_en`     in     1      scan shift enable
`scan_mode`   in     1      test mode: clock gates open, reset from `rst_n`
`scan_in`     in     8      scan chain inputs
`scan_out`    out    8      scan chain outputs
============  =====  =====  ===================================================

Both streams follow the usual valid/ready rules. A beat or word moves on a rising edge of
`clk` at which valid and ready are both high. Once `res_valid` is high, `res_valid` and
`res_data` hold until the word is taken. While `res_valid` is low, `res_data` has no
meaning. `rx_ready` may change in any cycle, and the
source may raise or drop `rx_valid` in any cycle. In mode `func`, `scan_en` and
`scan_mode` are held low.

2 Input packets
===============

Every packet starts with a header beat. Bits 31 to 28 of the header give the packet type,
as the following table shows. Packets act in stream order, except as section 2.4 says.

=======  ==================  ===========  ==========================================
Type     Packet              Beats        Header fields
=======  ==================  ===========  ==========================================
`1`      configuration       1            register in bits 19 to 16, value in 15 to 0
`2`      template load       1 + 128      template index in bits 6 to 0
`3`      frame               1 + 1,024    frame tag in bits 15 to 0
other    ignored             1            none
=======  ==================  ===========  ==========================================

Header bits not named above are ignored.

2.1 Configuration write
-----------------------

A configuration write sets one register. The register takes the new value for every frame
whose header follows the write in the stream. A frame already accepted keeps the values
that stood when its header was accepted. Writes to an unlisted register index are ignored.
The registers are listed in section 3.

2.2 Template load
-----------------

A template load writes one template of 64 words of 64 bits. Beat `2w + 1` of the packet
(counting the header as beat 0) carries bits 31 to 0 of word `w`, and beat `2w + 2` carries
bits 63 to 32. Word `w` holds radius `w / 4` and harmonics `4 (w mod 4) + l` for
`l` = 0 to 3. Harmonic `4 (w mod 4) + l` has its real part in bits `16l + 7` to `16l` and
its imaginary part in bits `16l + 15` to `16l + 8`, both in two's complement. A component
of -128 is stored as -127.

2.3 Frame
---------

A frame carries 4,096 pixels of 8 bits, unsigned. Beat `b + 1` (`b` = 0 to 1,023) carries
the pixels of row `y = b / 16` and columns `x = 4 (b mod 16) + i`, pixel `i` in bits
`8i + 7` to `8i`. The frame tag is returned in the frame's result record.

2.4 Ordering and stalls
-----------------------

`rx_ready` is low while the beat offered cannot be taken yet. The stalls are as follows.

- A frame header waits for a free frame buffer.
- A template load header waits until every frame accepted before it has finished its
  correlation. Frames behind it wait behind it. So a frame is always matched against
  exactly the templates that were loaded before its header in the stream.
- A frame or template header offered in the cycle after the last beat of a template load
  waits that one cycle.
- Once a header is taken, the packet's other beats are never stalled. `rx_ready` is high in
  every cycle in which one of them is offered.
- A configuration write or an ignored header is taken at once, including while frames
  are in flight.

A frame is accepted when its header is taken. Every accepted frame returns exactly one
result record, in stream order, whatever the stalls on `res_ready`.

A template slot that has never been loaded since power-up holds undefined data, and so
does every score computed from it. All 128 templates must be loaded before the first frame
whose result is used. Templates are kept through a reset, except that a load cut by a
reset leaves its template partly written. A load counts as cut if the reset comes less
than 16 cycles after its last beat was taken. In the frozen revision a reset asserted
within a few tenths of a nanosecond before the edge of a template write can also
overwrite one word of another template.

3 Configuration registers
=========================

The following table lists the registers, their formats and their values after reset.
Positions are in pixels, with row 0 and column 0 at the first pixel of a frame.

=====  ===============  =====  ==========  ==========  =====================================
Index  Register         Bits   Format      Reset       Meaning
=====  ===============  =====  ==========  ==========  =====================================
0      `CENTER_X`       9:0    unsigned,   512 (32.0)  beam centre column, 0 to 63.9375
                               4 fraction
1      `CENTER_Y`       9:0    unsigned,   512 (32.0)  beam centre row, 0 to 63.9375
                               4 fraction
2      `RADIUS_STEP`    5:0    unsigned,   32 (2.0)    radius step, 0 to 3.9375
                               4 fraction
3      `THRESHOLD`      15:0   signed      0           score threshold in units of 4,096
=====  ===============  =====  ==========  ==========  =====================================

Value bits above a register's width are ignored.

4 Result records
================

Each accepted frame gives one record of nine words on the result stream. The first word
is a header, and the four entries follow, best first, two words each. The following table
gives the fields.

======  ========  ==================================================================
Word    Bits      Field
======  ========  ==================================================================
0       31:16     frame tag
0       15:3      zero
0       2:0       number of valid entries, 0 to 4
1+2e    31        entry `e` valid: its score is at least `THRESHOLD` x 4,096
1+2e    30        entry `e` accumulator range flag (reserved, see below)
1+2e    29:23     zero
1+2e    22:16     template index, 0 to 127
1+2e    15:10     zero
1+2e    9:0       angle, in units of 2 pi / 1,024
2+2e    31:0      score, two's complement, sign-extended from 29 bits
======  ========  ==================================================================

Entries are ordered by score, highest first. Among equal scores the lower template index
comes first. All four entries are always filled, valid or not, and the valid ones come
first because the order is by score. `THRESHOLD` is the value that stood when the frame
header was accepted.

The range flag is the OR of the 16 return flags of the template (the Pondweed-OM
specification, sections 5.3 and 5.4). In the frozen revision the correlation partitions
drive their return flags low, so the bit is always 0. After the ECO it is 1 exactly when
an accumulator of the template saturated during the frame's pass, and the harmonic's
value is then held at its bound instead of wrapping.

5 Throughput and latency
========================

With `res_ready` high, templates loaded and frames sent back to back, one record is sent
every 2,048 cycles on average with four lanes a partition (`LANES` of 4) and every 4,096
cycles with two. The four-lane figure holds while the polar stage of every frame fits in
2,048 cycles (Pondweed-OM specification, section 3). A longer polar stage lengthens the
period, to at most 2,962 cycles. The first word of a record can move by up to three cycles
with the scores, because the finished list waits for the last template to rise through
the ranks.

At most four accepted frames are without a complete record while `res_ready` is high (one
arriving, one in the polar stage, one in correlation and one in ranking), and at most six
while it is held low. From the cycle that the last pixel beat of a frame is taken, with
the pipeline otherwise empty and `res_ready` high, the first word of its record is sent
within 5,120 cycles with four lanes and within 7,168 cycles with two.

When `res_ready` is held low, at most two records wait inside the design. Correlation of a
new frame then stops, the frame and spectrum stores fill, and `rx_ready` goes low before
the next frame's first pixel beat. No record is lost or reordered.

6 Reset
=======

`rst_n` is asynchronous. Asserting it clears every register of the design at once, except
the template memories' write address from the ECO revision on.
Its release is synchronized to `clk` in two stages. The minimum length of a reset is two
periods of `clk` with the clock running. While the reset is asserted, and for the two
cycles after its release that the synchronizer takes, `rx_ready` and `res_valid` are low.
In the first cycle in which `rx_ready` can be high again, the beat offered is taken as a
packet header.

A reset discards every frame in flight, every result word not yet taken and any packet
cut by the reset. It restores the registers to their reset values. The template memories
keep their contents.

The source must see the same reset. It must drop the packet that the reset cut and offer
a header as its first beat after the release, since a packet has no end marker and the
design cannot find the next header by itself. Results of frames whose records were not
complete at the reset are lost, and the result sink must drop a record cut by the reset.

7 Scan
======

In mode `shift` (`scan_mode` and `scan_en` high, `clk` at 25 MHz) the eight scan chains
shift one bit a cycle from `scan_in[k]` to `scan_out[k]`. Each chain passes through the
top level's registers and then the four correlation partitions in order. The last register
of each chain in a partition is followed by a latch that is open while `clk` is low, so
`scan_out` of a partition changes on the falling edge. The chain lengths are listed in the
integration notes. With `scan_mode` high the clock gates are open and the reset comes from
`rst_n` without the synchronizer.
