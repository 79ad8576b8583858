.. ============================================================================
.. own_checks.rst  The project's own checks failing on bad inputs
.. ============================================================================

=======================================
own-checks-1: own checks on bad inputs
=======================================

Each check that the project writes was run once on an input made to break it. The bad
inputs stand in `tests/cases/`, each marked as meant to fail. `make show-check-failures`
repeats the flow's three, and `tb/fourstate.sh +test=flat +skip_reset` the last.

The flow stops on a constraint that matches nothing (`pfom_corr_unmatched.sdc` names a
port that does not exist):

::

    Error: 2_floorplan.tcl, 74 constraint matches nothing: [WARNING STA-0366] port 'bc_missing_i' not found.

It stops on unconstrained endpoints (`pfom_corr_unconstrained.sdc` leaves out the output
delays):

::

    Warning: There are 167 unconstrained endpoints.
    Error: 2_floorplan.tcl, 94 check_setup found 167 problems

The plan check fails on a north SRAM mirrored like the south one
(`plan_flipped_sram.tcl`):

::

    macro orientation            FAIL  south to north: MX MX
    plan check of pfom_corr      FAIL (5)

At the top, the plan check wants the clock pin on the south edge under P1, where the
clock structure of commit `240c35b` put it (specification, section 9). At commit
`0b5c681` it still wanted the pin in the west third, as the first floorplan had it, and
failed `top-route-19`'s database in `make signoff` from a clean checkout
(`clean-signoff-1`). It passes on that database now, and fails on a copy whose clock pin
stands 200 um from the west corner (`plan_clock_pin_west.tcl`):

::

    pin sides                    FAIL  streams in the west third, clock under P1, scan out at the east end clk
    plan check of pfom           FAIL (1)

The four-state simulation fails when the reset is never applied:

::

    FOURSTATE unknown control output at 24000: rx_ready=x res_valid=x
    FOURSTATE FAIL: no end after 400000 cycles, 399998 unknown outputs

The testbench fails on a copy of the `flat` case with one expected word changed:

::

    BENCH FAIL record 0 word 3: got 806f0000, expected 806f000f (expected entry 3) (cycle 20418)

The check of an unconnected supply (`check_power_grid` in the power-grid stage) has not yet
been run on a bad input.

The plan check fails on a chain cut at one scan input (`plan_broken_chain.tcl`), which
leaves the rest of the chain unreached:

::

    scan chains                  FAIL  {chain 1 breaks after u_bus.read_last$_DFF_PN0_} {92 scan flops on no chain}

The scan shift simulation fails on the same cut chain (`SCAN_CASE=tests/cases/plan_broken_chain.tcl
tb/scan_shift.sh build/pfom_corr/6_detail_place.odb`):

::

    reads x after 290 zeros
    chains hold 1582 flops, the netlist 1808
    SCAN FAIL

The GDS script (`flow/stream_gds.py`) fails when a component of the DEF is missing from
the GDS (the final DEF of `corr-route-3` edited to declare one more component) and when a
placed cell has no layout (the standard-cell GDS left out of the merge):

::

    components 41932, placed 41931
    error: 1 components of the DEF are not in the GDS

    error: cell sg13g2_antennanp has no layout

Both bad inputs were made by hand in the build folder and are not committed.

The flow's scaled SPEF for a corner is written only from an extraction in units of 1 pF,
and fails on one already scaled (sign-off's slow SPEF of `corr-route-3`):

::

    Error: spefcheck.tcl, 2 no capacitance unit of 1 PF in build/spefcheck/scaled.spef

The flat timing script fails when a partition SPEF is missing and when the partition's
netlist holds no `pfom_corr` (`tests/cases/flat_unlinked_partition.v`):

::

    file_block_spef                             0        >=1 FAIL
    FLAT FAIL

    linked_cells_u_corr0                        0        >=1 FAIL
    FLAT FAIL


The overflow count of the global route (`flow/checked_route.tcl`) stops on three stand-ins
for the router (`tests/cases/route_overflow_cases.tcl`, part of `make
show-check-failures`): a final table with overflow and no report, no table at all, and a
report with more overflowed tiles than the limit:

::

    case hidden_overflow: stopped (global route left an overflow of 5 but wrote no congestion report)
    case no_table: stopped (global route printed no final congestion table)
    case over_limit: stopped (global route left 3 overflowed tiles, more than 2)

The template memory bench (`make tmem-reset`, which runs the bench that the ECO's tests
add) must fail on the frozen RTL, whose reset clears the write address, and pass on the
ECO's RTL. The target runs both every time and fails unless the frozen RTL fails with its
count line. On the frozen RTL the bench reports, for example:

::

    TMEM FAIL template 17, skew 2, reset 0.10 ns ahead, lag 0.20 ns, next slot  idle: 1 words of other templates changed
    TMEM FAIL 80 of 108 cut writes changed words of other templates
