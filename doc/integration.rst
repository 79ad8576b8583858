.. ============================================================================
.. integration.rst  Integration notes for Pondweed-OM
.. ============================================================================

==============================
Pondweed-OM integration notes
==============================

Pondweed-OM is delivered as the hard block `pfom`, a strip of 4,980 x 1,107 um in IHP
SG13G2 that holds four copies of the hardened correlation partition `pfom_corr`
(935 x 1,077.30 um, placed R0 from y = 20.16 um at x = 1,160, 2,115, 3,070 and 4,025 um).
It runs on one clock, `clk`, at 103 MHz (9.708 ns), from one supply pair, `VDD` and `VSS`.
What is seen at the ports is given in the Pondweed-OM interface specification. These notes
add what chip integration needs for placement, timing, test and supply, and list the
files of the hand-off.

1 Placement and pins
====================

The strip's long edges face the detector-link receiver to the north and the result DMA to
the south, and these neighbours fix its height. The short edges carry no pins. Signals
are routed on Metal2 to TopMetal1 inside the block, and TopMetal2 carries only the supply
straps. The abstract view obstructs Metal1 to TopMetal2 over the block, so the chip routes
no wire across it.

1.1 Top-level pins
------------------

The following table gives the pins of `pfom`, each group in index order from west to
east. Positions are the pin centres along the edge in the floorplan of `top-route-19`.
The north pins are squares of 1.64 um on TopMetal1, one on every other TopMetal1 track
(4.56 um apart) clear of the grid's strap pairs. The south pins are 0.20 x 0.80 um on
Metal2.

=================================  =====  =========  ======================
Pins                               Edge   Layer      x (um)
=================================  =====  =========  ======================
`rx_valid`, `rx_data[31:0]`        north  TopMetal1  31.28 to 200.00
`rx_ready`                         north  TopMetal1  204.56
`scan_en`, `scan_mode`             north  TopMetal1  209.12, 213.68
`scan_in[7:0]`                     north  TopMetal1  218.24 to 259.28
`res_valid`, `res_data[31:0]`      south  Metal2     976.32 to 1,022.40
`res_ready`                        south  Metal2     1,023.84
`rst_n`                            south  Metal2     1,035.36
`clk`                              south  Metal2     2,632.32
`scan_out[7:0]`                    south  Metal2     4,962.24 to 4,968.96
=================================  =====  =========  ======================

The clock pin has moved from the west third to the south edge under P1, at the midpoint
of the four partitions' clock pins, where the clock trunk to the partitions splits
(section 3). Up to `top-route-17` it stood in the west third beside `rst_n`, and the
trunk's first branch ran about 1,500 um before its split. `rst_n` stays in the west third,
10 um east of the result pins. The specification's western third (x below 1,660 um) holds
the stream and result pins, and the clock pin is not one of them.

1.2 Partition pins
------------------

Only the top connects to the partition. Its pins are placed as the following table gives
(the abstract of `corr-route-12`). The west and east pins are on Metal3 in slots 1.26 um
apart, each west pin at the height of its east partner, so that the channel wires run
straight.

===========================================  =====  ======  ===================================
Pins                                         Edge   Layer   Position (um)
===========================================  =====  ======  ===================================
`bc_*_i`, 87 pins                            west   Metal3  y = 373.38 to 481.74
`rt_*_o` and `scan_in`, 176 pins             west   Metal3  y = 483.00 to 703.50
`bc_*_o`, 87 pins                            east   Metal3  y = 373.38 to 481.74
`rt_*_i` and `scan_out`, 134 pins            east   Metal3  y = 483.00 to 650.58
`clk`, `rst_n`, `scan_en`, `scan_mode`       south  Metal2  x = 39.84, 44.64, 49.44 and 54.24
===========================================  =====  ======  ===================================

2 Port timing
=============

2.1 Top-level budgets
---------------------

The port budgets are the specification's and hold at every corner and in both modes. They
count from the mean clock arrival at the top level's own registers, with the partitions
and SRAMs left out, and not from the clock pin. An input with a budget of 3.4 ns may
therefore reach its pin 3.4 ns after the clock edge reaches those registers, which is the
mean insertion delay of section 3 after the edge at `clk`. An output with a budget of
4.4 ns is valid at its pin 4.4 ns before the next edge at those registers. Every minimum
budget is 0, so an input must hold until the edge reaches the registers, and an output
changes no earlier than that edge. The following table gives the budgets with the drivers
and loads that the block was closed with.

=====================================  ==================  ===================  ==============
Ports                                  Input delay (ns)    Output delay (ns)    Driver or load
=====================================  ==================  ===================  ==============
`rx_valid`, `rx_data`                  0 to 3.4                                 `sg13g2_buf_4`
`rx_ready`                                                 0 to 3.4             10 fF
`res_valid`, `res_data`                                    0 to 4.4             20 fF
`res_ready`                            0 to 4.4                                 `sg13g2_buf_4`
`scan_en`, `scan_mode`, `scan_in`      0 to 4.9                                 `sg13g2_buf_4`
`scan_out`                                                 0 to 4.9             10 fF
=====================================  ==================  ===================  ==============

The block was closed with a setup uncertainty of 0.3 ns, a hold uncertainty of 0.05 ns
and derates of 5%, early and late, on cells and wires. `clk` was driven by `sg13g2_buf_4`.
`rst_n` is asynchronous (section 4).

`rx_ready` depends on `rx_data[31:28]` within the cycle, because a header's type decides
whether it may be taken, and the top's timing views carry these four combinational arcs.
The receiver must therefore not make `rx_data` depend on `rx_ready` in the same cycle.

2.2 Partition budgets
---------------------

Inside the block each partition was closed against the port budgets in the following
table, which P3 sets (Pondweed-OM specification, section 10). They count from the mean
clock arrival at the partition's registers, hold in both modes, and use the same driver
(`sg13g2_buf_4`) and load (10 fF) at every pin.

=====================================  ==================  ===================
Pins                                   Input delay (ns)    Output delay (ns)
=====================================  ==================  ===================
`bc_*_i`                               0 to 4.9
`bc_*_o`                                                   0 to 3.508
`rt_*_i`                               0 to 0.1
`rt_*_o`                                                   0 to 8.408
`rst_n`                                0 to 4.9
`scan_en`, `scan_mode`, `scan_in`      0 to 4.9
`scan_out`                                                 0 to 4.9
=====================================  ==================  ===================

The partition's views give its clock tree path from `clk` to its registers as 1.399 to
1.835 ns at slow and 0.620 to 0.827 ns at fast (`corr-route-12`).

3 Clock
=======

`clk` runs at 9.708 ns in mode `func` and at 40 ns in mode `shift`. From the pin a
symmetric trunk of `sg13g2_buf_16` buffers, at most 320 um apart in the clock channel
along the south edge, runs to the midpoint of P0 and P1 and to that of P2 and P3, and
from each midpoint to the two partitions' clock pins. Every partition's pin therefore sees
the same buffers and wire lengths. A buffered feed runs west from the pin in the same
channel to x = 1,120 um, 20 um inside the top region, where the top's own clock tree
starts.

The chip needs the clock's insertion delay to place its own launch and capture edges,
since the budgets of section 2.1 count from the mean arrival at the top level's own
registers. The following table gives it for `top-route-19` from the sign-off run's
extracted timing, from the `clk` pin to the clock pins of the registers on port paths.

.. list-table:: Insertion delay at the port registers, `top-route-19`
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow, 1.08 V, 125 C (ns)
     - Typical, 1.20 V, 25 C (ns)
     - Fast, 1.32 V, -40 C (ns)
   * - Mean over the port registers, the reference of the budgets
     - 2.241
     - 1.431
     - 0.978
   * - Earliest port register (`u_angft.g_half[5].q_term[2]`)
     - 1.955
     - 1.259
     - 0.863
   * - Largest distance of a port register from the mean
     - 0.285
     - 0.172
     - 0.115

The top's timing views carry the clock tree path to all of the block's registers as well.

4 Reset and scan
================

4.1 Reset
---------

In mode `func`, `rst_n` is asynchronous and active low. The block synchronizes its release
in two stages, and its minimum length is two periods of `clk` with the clock running
(interface specification, section 6). Its assertion must reach the synchronizer within one
period (9.708 ns) of the pin. Its release has no hold check at the pin, because it is
synchronized inside.

4.2 Scan chains
---------------

The modes are set by two pins, as the following table gives.

=======  ===========  =========  =============
Mode     `scan_mode`  `scan_en`  Clock period
=======  ===========  =========  =============
func     0            0          9.708 ns
shift    1            1          40 ns
=======  ===========  =========  =============

Full scan uses eight chains. Chain `k` runs from `scan_in[k]` through the top's registers
and then through P0 to P3 in order to `scan_out[k]`. The top's part of each chain and each
partition's part end in a lockup latch (`sg13g2_dllrq_1`, open while `clk` is low), five
latches a chain. The next part therefore captures half a cycle later, and `scan_out`
changes after the falling edge of `clk`. A latch adds no shift cycle. Each partition's
`scan_out` is held low by `scan_mode`, so the top's `scan_out` is 0 in mode `func`.

The following table gives the chain lengths of `top-route-17` with `corr-route-12`, from
the scan shift simulation of their final netlists, which passed on all eight chains
(10,911 flops).

========  ===========  ===============  =========
Chains    Top flops    Partition flops  Total
========  ===========  ===============  =========
0, 1      455          4 x 228          1,367
2 to 6    455          4 x 227          1,363
7         454          4 x 227          1,362
========  ===========  ===============  =========

A whole load or unload takes 1,367 shift cycles, 54.68 us at the 40 ns period.

The ECO adds 149 flops to each partition's chains, which then hold 232 to 252 flops each
(`corr-eco-26`). The top's chains then hold 1,383 to 1,463 flops (11,507 in all), so a load
takes 1,463 shift cycles, 58.52 us. The scan shift simulation passes on all eight.

4.3 Reset from the tester
-------------------------

With `scan_mode` high the synchronizers at the top and in each partition are bypassed, and
`rst_n` reaches every register's reset directly, so that the tester controls it. The tester
drives `rst_n` 4.9 ns into its 40 ns cycle, as it drives the scan inputs, and changes it
only in a cycle without a clock pulse. It holds `rst_n` high through every shift. The
assertion must reach every register within the rest of that cycle (35.1 ns), and the
release has no removal check (the constraints of mode `shift`).

5 Power
=======

5.1 Supply pins
---------------

The block has one supply pair, `VDD` (1.08 V at slow, 1.20 V typical and 1.32 V at fast)
and `VSS`. The SRAMs' periphery and array supplies are joined to `VDD` inside the block.
The supply pins are the top's TopMetal2 straps, which run east to west over the whole
core, 5 um wide at a pitch of 60 um. The following table gives them (the grid of
`top-route-19`).

=====  ======  =======================  ======================
Net    Straps  Centres, y (um)          Extent, x (um)
=====  ======  =======================  ======================
`VDD`  19      12.28 to 1,092.28        4.80 to 4,975.20
`VSS`  19      5.28 to 1,085.28         4.80 to 4,975.20
=====  ======  =======================  ======================

TopMetal2 is the kit's top layer, so the chip's grid joins the straps on TopMetal2 itself,
along them or at their ends.

5.2 Grid inside the block
-------------------------

The following table gives the grid of each level and the points where its layers join.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Straps
     - Joined to
   * - top
     - TopMetal2, the supply pins of section 5.1
     - the top's TopMetal1 straps and the partitions' TopMetal1 supply pins, by vias where they cross
   * - top
     - TopMetal1, 2.2 um wide in pairs at a pitch of 75.6 um, over the top region and the clock channel, with one pair in each strip beside a partition that the pitch misses
     - the Metal1 rails of the standard-cell rows, and TopMetal2
   * - top
     - Metal5, 1.8 um wide at a pitch of 12 um, over each of the four top SRAMs
     - the SRAM's Metal4 supply pins, and TopMetal1
   * - partition
     - TopMetal1, the partition's supply pins, 13 of each net, 2.2 um wide at a pitch of 75.6 um across its height
     - the Metal1 rails, and the top's TopMetal2 straps
   * - partition
     - Metal5, 1.8 um wide at a pitch of 12 um, over each template SRAM
     - the SRAM's Metal4 supply pins, and TopMetal1

5.3 Static IR drop
------------------

The specification limits the static drop to 3% of the supply on each rail. The drops of
the two levels add, so the limit is shared out, 1.5% to the partition and 1.5% to the top.
Each level's figure is its drop from its own supply pins, at the typical corner with the
power of its own sign-off run, as the following table gives. The chip's drop up to the
block's TopMetal2 straps is not part of these figures.

==========  =======  ===========================  ===========================  ===============
Level       Limit    Drop                         Power                        Run
==========  =======  ===========================  ===========================  ===============
partition   1.5%     0.064%                       12.07 mW                     `corr-route-12`
top         1.5%     0.087%                       69.87 mW                     `top-route-19`
==========  =======  ===========================  ===========================  ===============

6 ECO
=====

Bright patterns wrap the partition's 20-bit accumulators (Pondweed-OM specification,
section 5.1). The ECO on the frozen partition makes them saturate and set the return bus's
reserved flag, which the top already maps to bit 30 of each result entry (interface
specification, section 4), so that bit can be 1 after the ECO. It also gives the template
memories' write address no reset (specification, section 7), so that a reset asserted
near a template write's edge changes no word but the cut one. The partition's outline
and pins and the whole top stay unchanged, and the ECO is held to the same limits, flat
timing included. The ECO partition of `corr-eco-26` and the top around it of `top-eco-7`
are the ones handed off, with the sign-off results of the project's run records. The
following table gives what changes in the views.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Before the ECO (`corr-route-12`, `top-route-19`)
     - After the ECO (`corr-eco-26`, `top-eco-7`)
   * - partition LEF
     - 935 x 1,077.30 um, the pins of section 1.2
     - unchanged
   * - partition Liberty
     - `rt_flag_o[0]` is constant low and has no arc. `rt_flag_o[3:1]` pass `rt_flag_i[2:0]` on.
     - `rt_flag_o[0]` gets an arc from `clk`, as `rt_data_o` has. The feedthrough arcs stay. The partition is routed again whole, so pin capacitances change (`bc_sel_i[1]` 0.179 pF before, 0.209 pF after, and `bc_data_i[60]` 0.154 and 0.208 pF, at slow; `scan_en` 0.179 and 0.246 pF).
   * - partition netlist, SPEF and GDS
     - `corr-route-12`
     - `corr-eco-26`
   * - top netlist, SPEF and LEF
     - `top-route-19`
     - the same files
   * - top GDS
     - with the layout of `corr-route-12`
     - with the layout of `corr-eco-26`
   * - top functional constraints
     - hold every partition's `rt_flag_o` at 0
     - no longer hold `rt_flag_o` at 0
   * - top Liberty
     - timed with the partition views of `corr-route-12`
     - timed with those of `corr-eco-26` and the new constraints

For the chip the pins, budgets and supplies stay as they are. Only bit 30 of a result
entry gains a meaning.

7 Hand-off files
================

`make handoff` collects the hand-off in `build/handoff/`, one folder a level, as the
following table gives. `HANDOFF_LEVELS` names the levels to collect, all four by default.

================  ==========================  ===============
Folder            Level                       Run
================  ==========================  ===============
`pfom_corr/`      partition before the ECO    `corr-route-12`
`pfom/`           top before the ECO          `top-route-19`
`pfom_corr_eco/`  partition after the ECO     `corr-eco-26`
`pfom_eco/`       top after the ECO           `top-eco-7`
================  ==========================  ===============

Each folder holds the files in the following table, named after the cell (`pfom` or
`pfom_corr`, written `CELL` below), so that a level after the ECO replaces the one
before it file by file.

=====================================  =============================================================
File                                   Content
=====================================  =============================================================
`CELL.gds`                             layout, with the SRAMs' and, at the top, the partitions'
                                       layouts merged
`CELL.lef`                             abstract: outline, signal and supply pins, obstructions
`CELL_slow.lib`, `_typ`, `_fast`       timing views at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V
                                       and -40 C
`CELL.v`                               final netlist, without supply pins
`CELL_slow.spef`, `_typ`, `_fast`      parasitics of the level's own nets
`CELL.func.sdc`, `CELL.shift.sdc`      constraints of modes `func` and `shift`
=====================================  =============================================================

The typical SPEF is the extraction at nominal RC. The slow and fast SPEFs are the same
extraction with its capacitance scaled by 1.12 and 0.88, the maximum and minimum RC of
sign-off. The top's SPEF holds the top's own nets, so timing across both levels reads it
with the partition's SPEF of the same side of the ECO.

The partition's views are written by its own flow. The top has none of its own, so the
target writes its LEF and Liberty from the top's final database, one corner a session,
timed with the partition views of its level. The top's Liberty times `pfom` as one cell of
the chip. Its arcs are the block's own part of each port path, which was closed against
the budgets of section 2.1, and the chip times its own part against the same budgets. The
views are written in mode `func`, without a driver on `clk`. They carry the arc from the
falling edge of `clk` to each `scan_out`. `scan_en` has a hold arc only, since its setup
paths belong to mode `shift`, and `scan_mode` has none, since it is static.

The constraints source the clock arrival procedures of the installed sign-off command
(`/opt/signoff/sdc.tcl`), which set each budget against the register nearest the mean
clock arrival.

`build/handoff/MANIFEST.tsv` lists every file with its size in bytes, its SHA-256, its
source path and the run that it comes from. Its header lines, marked `#`, give the commit,
whether the tree was clean (with each changed path), the time of writing and the levels.
The target stops without writing and names each problem when a level's file is missing,
when a file is older than the database that it comes from, when a corner's SPEF is not a
scaled copy of the level's extraction, or when make is still writing the level's build
folder.
