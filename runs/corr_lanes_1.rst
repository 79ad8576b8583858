.. ============================================================================
.. corr_lanes_1.rst  Trial synthesis of the partition at four and two lanes
.. ============================================================================

=========================================
corr-lanes-1: lane count of the partition
=========================================

The partition was synthesized with `LANES` set to 4 and to 2 in a build copy of the
package, with Yosys keeping the hierarchy and ABC mapping to the slow library. The
partition's estimate is 16,000 cells. The following table gives the counts by module.

=====================  ==========  ==========
Module                 4 lanes     2 lanes
=====================  ==========  ==========
`pfom_corr_bus`        166         221
`pfom_corr_tmem`       167         167
`pfom_corr_lane`       2,279 each  2,597 each
`pfom_corr_drain`      1,068       1,068
total cells            10,549      6,680
flops                  1,797       1,737
area (um2)             190,916     147,602
=====================  ==========  ==========

Both counts lie below the estimate, and four lanes comes nearest, so `LANES` stays 4 and
the pattern period stays 2,048 cycles. Three lanes is not a legal value (review R5). The
flow's own synthesis of the same RTL (run `corr-place-1`) gives 13,233 cells, since it
maps for delay and counts buffers.

Only the four-lane build is simulated by the top-level testbench. The two-lane build was
run only in a unit testbench of the partition, which passed.
