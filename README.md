# Pondweed-OM

Pondweed-OM is the Polar-Fourier orientation matcher of a 4D-STEM orientation mapping
processor. It takes 64x64 diffraction patterns on a 32-bit valid/ready stream, resamples
each onto 16 radii by 32 angles, transforms every ring into 16 angular harmonics,
correlates the spectrum against 128 stored templates and returns the four best templates
with their in-plane angles. It is built in IHP SG13G2 at 103 MHz as one top level, `pfom`,
with four copies of the hardened correlation partition `pfom_corr`, and matches one
pattern every 2,048 cycles.

![Correlation partition, routed](doc/images/pfom_corr_routed.png)

The correlation partition after routing and fill (run `corr-route-11`; `corr-route-12`
adds a third repair round), 935 x 1,077 um:
the two template SRAMs north and south, the logic band between them, and the broadcast
and return pins on the west and east edges. The top after its clock tree (run
`top-route-8`) is in `doc/images/pfom_placed.png`, and after its detailed route and fill (run
`top-route-17`) in `doc/images/pfom_routed.png`.

## Status

The design is not signed off. The partition passes its whole sign-off run (`corr-route-12`,
SIGNOFF PASS). The top is routed to GDS and its whole sign-off run (`top-route-17`,
SIGNOFF OPEN) passes routing, DRC, LVS, IR drop, antennas, equivalence, the RTL comparison, crossings,
constraints and the levels check, and misses setup by 0.057 ns at slow, hold by 0.006 ns
at fast, five slew limits, the buffers at the scan_out ports and the clock slew limit at
typical on four pins; mutants are 24 of 30. Every figure of both levels comes from the
flow and RTL of commit `7152476` (RTL of `314cfa6`). Older runs name their flows
in `runs/`. Each figure names the run that gave it.

Closed:
- Specification (`doc/spec.rst`, with the floorplan and budgets), interface
  (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model (`model/pfom_model.py`) and the generated cases in
  `tests/cases/` (`model/make_cases.py`).
- RTL of both levels, one module per file in `rtl/`. Every testbench run passes, and the
  sign-off command's bench, coverage and gate simulation checks pass. RTL freeze is
  declared at commit `6fb9471`. Later changes need a reason from a report, a review or a
  failing test. The two since then, each with its reason in the specification's table of
  changes, let the four-state simulation elaborate the polar resampler and form the
  inverse transform's pair sums ahead of their register. The sign-off command's RTL
  comparison passes on the top's final netlist.
- Partition flow to GDS: scan stitching with lockup latches, clock tree, global and
  detailed routing with antenna cells at the inputs, repair on the extracted layout at
  sign-off's RC corners (`9_eco`, three rounds), fill, extraction, GDS and the partition's
  LEF and Liberty views, one corner a session. Its whole sign-off run (`corr-route-12`)
  ends SIGNOFF PASS, 28 checks passed: setup +0.032 ns at slow, hold +0.044 ns at fast,
  mutants 90% and 95%.
- Top level placed in its region of 1,140 um, with its scan chains stitched, its clock
  tree built with the SRAMs on the register tree, and a global route that converges (7
  overflowed tiles after the slew and capacitance repair, `top-route-9`). The scan shift
  simulation of the top's clock-tree netlist with four routed partitions passes (8 chains,
  10,870 flops, `top-route-8`).
- Top flow to GDS with capture bands fixed to their registers, Metal2 and Metal4 blocked
  over the SRAMs, timing-driven placement, the inverse transform mapped without ABC's
  rewriting, one repair round on the extracted layout that also mends slew and the hold
  endpoints that the hold repair leaves, and a detailed route without violations
  (`top-route-17`, `runs/top_route_17.rst`). Its whole sign-off run passes routing, DRC,
  LVS, IR drop (1.032%), antennas, equivalence, the RTL comparison, crossings,
  constraints and the levels check.
- Flat timing script across both levels (`make flat-timing`) and `make signoff`, which
  builds both levels and runs the sign-off command and the own checks.

Open (each stands in `signoff/pending` with its figure):
- Top slack (`top-route-17`): setup -0.057 ns at slow (4 endpoints in the polar
  resampler), hold -0.006 ns at fast (1 endpoint, P0's return valid), after one repair
  round on the extracted layout. A second round was not run.
- Top electrical and clocks: 5 slew misses at the frame buffers' data inputs (0.647 ns
  against 0.595 ns); the eight scan_out ports meet P3's pins with no buffer between; clock
  pin slew 162.4 ps at typical against 150 ps at four frame capture registers.
- Mutants at the top: 24 of 30 against a bar of 26. Every survivor is argued in
  `signoff/pending` as unable to change a port value, and a probe at the ports found no
  traffic within the specification that reaches any of them.
- Flat timing on the final netlists (`top-route-17` with `corr-route-12`): setup -0.057 ns
  at slow in mode func and -1.248 ns in mode shift (the reset bypass against the bound on
  `rst_n`), hold -0.278 ns at slow, mostly at input ports that the script times against the
  ideal clock; the top's flops are clocked 1.354 ns after the partitions' port registers at
  slow (limit 1.0 ns), and the partitions' clock pins spread by 0.631 ns (limit 0.3 ns).
  R2, R10, R11 and the shift hold into P0 (S3) pass.

## Targets and results

The following table gives each target of the specification with its measured figure and
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a pattern | 2,048 | sign-off bench check, `+test=workload` |
| Result latency behind an empty pipeline | at most 5,120 cycles | met in every run | testbench check |
| `LANES` | 4 or 2, nearest 16,000 cells | 4 | `corr-lanes-1` |
| Partition cells at synthesis | about 16,000 | 11,825 | `corr-route-12` sign-off |
| Top cells at synthesis | about 16,000 | 35,074 first, 25,549 now | `top-place-1`, `top-route-17` sign-off |
| Partition starting utilization | 52% | 52%, die 935 x 1,077.30 um | `corr-route-11` |
| Partition setup at slow, placed | WNS no worse than -0.49 ns | WNS -0.046 ns, TNS -0.220 ns | `corr-route-11`, detailed placement |
| Partition setup at slow, extracted | met | WNS +0.032 ns (sign-off, max RC) | `corr-route-12` sign-off |
| Partition hold, every mode and corner | met | +0.044 ns | `corr-route-12` sign-off |
| Partition port-register skew | 2% of the period or 300 ps | 196 ps at slow | `corr-route-12` sign-off |
| Top setup at slow, placed | WNS no worse than -0.49 ns | WNS +0.629 ns | `top-route-17`, detailed placement |
| Top setup at slow, after the clock tree | met | WNS +0.545 ns | `top-route-17`, clock tree |
| Top setup at slow, global route | met | WNS -0.335 ns, TNS -2.618 ns; no overflow | `top-route-17`, global route stage, global-route parasitics |
| Top setup at slow, extracted | met | WNS -0.057 ns (sign-off, max RC), 4 of 7,953 endpoints; hold -0.006 ns at fast | `top-route-17` sign-off |
| Top port-register skew | at most 0.5 ns (the sign-off bar) | 0.089 ns | `top-route-17` sign-off |
| Top region utilization | fits | 53.5% of the free core at synthesis | `top-route-8` floorplan |
| Outline | 4.5:1, 4,980 x 1,107 um | 4,980 x 1,107 um (5.51 mm2), partitions 935 x 1,077.30 um, placed | `top-route-1` |
| Channels between partitions | at most 25 um | 20 um | `top-route-1` plan check |
| Line and branch coverage | 90% | top 100% and 99.4%, partition 100% and 97.8% | sign-off coverage check |
| Mutants caught, all and control | 85% and 70% | top 80% and 95%; partition 90% and 95% with its reset bench, 83.3% by the design's own bench alone | sign-off mutants check |
| Broadcast latency | at most 5 cycles | 4 register edges from the spectrum store to every copy's lanes | flat timing script on `top-route-17` with `corr-route-12` |
| Static IR drop | 1.5% a level | partition 0.064% (VDD); top 1.032% | `corr-route-12` and `top-route-17` sign-off |
| Power | none given | partition 12.07 mW; top 72.77 mW with its SRAMs, the partitions as views | `corr-route-12` and `top-route-17` sign-off |
| DRC and LVS | clean | clean at both levels (routing, DRC and LVS checks) | `corr-route-12` and `top-route-17` sign-off |
| Scan chains | 8, through the top and P0 to P3 | 8 chains, 10,911 flops, shift simulation passes | final netlists of `top-route-17` and `corr-route-12` |

## Using the repository

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which
judges every level against its configuration in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants)
at both levels, the partition's flow through detailed placement with its plan check, the
sign-off command's early checks of the placed partition and of the synthesized top, and
the four-state simulation. It takes about 18 minutes on a clean clone.

Other targets:

    make place LEVEL=pfom_corr       # synth, floorplan, scan, pdn, global_place, place
    make gds LEVEL=pfom_corr         # cts, global_route, detail_route, eco, final, then the GDS
    make views LEVEL=pfom_corr       # abstract LEF and Liberty of the routed partition
    make place LEVEL=pfom            # the top, with the partition's views
    make scan-shift LEVEL=pfom       # scan shift through every chain of the final netlists
    signoff run signoff/pfom_corr.toml   # the partition's whole sign-off run
    make flat-timing                 # flat timing of both levels, one mode and corner a session
    make signoff                     # both levels to GDS, the sign-off command and the own checks
    make check-plan LEVEL=pfom_corr  # floorplan and scan targets on the placed database
    make show-check-failures         # each flow check failing on its bad input
    tb/fourstate.sh +test=flat       # Icarus four-state run
    python3 model/make_cases.py      # regenerate tests/cases

`build/` holds every result and can be deleted. `runs/` records the runs that decided
something.
