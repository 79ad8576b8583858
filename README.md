# Pondweed-OM

Pondweed-OM is the Polar-Fourier orientation matcher of a 4D-STEM orientation mapping
processor. It takes 64x64 diffraction patterns on a 32-bit valid/ready stream, resamples
each onto 16 radii by 32 angles, transforms every ring into 16 angular harmonics,
correlates the spectrum against 128 stored templates and returns the four best templates
with their in-plane angles. It is built in IHP SG13G2 at 103 MHz as one top level, `pfom`,
with four copies of the hardened correlation partition `pfom_corr`, and matches one
pattern every 2,048 cycles.

![Correlation partition, routed](doc/images/pfom_corr_routed.png)

The correlation partition after routing and fill (run `corr-route-3`), 1,000 x 1,005 um:
the two template SRAMs north and south, the logic band between them, and the broadcast
and return pins on the west and east edges. The placed top is in
`doc/images/pfom_placed.png`.

## Status

The design is not signed off. The partition is routed to GDS and has a whole sign-off
run, and the top is placed in its outline with its scan chains stitched. The figures
below come from commit `5cce955`, each from the run named beside it.

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/pfom_model.py`) and the generated cases in
  `tests/cases/` (`model/make_cases.py`).
- RTL of both levels, one module per file in `rtl/`. Every testbench run passes, and the
  sign-off command's bench, coverage and gate simulation checks pass.
- Partition flow to GDS: scan stitching with lockup latches, clock tree, global and
  detailed routing with antenna cells at the inputs, fill, extraction, GDS and the
  partition's LEF and Liberty views, one corner a session. Its sign-off run passes
  placement, structure, equivalence, crossings, grid, IR drop, antennas, parasitics,
  LVS, clocks and gate simulation.
- Top level placed in the specified outline (81.8% of its region), with its scan chains
  stitched. The scan shift simulation of the placed top with four routed partitions
  passes.

Open (each stands in `signoff/pending` with its figure):
- Partition setup at slow misses by 1.41 ns at sign-off (lane accumulator enables on
  long routed nets) and the broadcast feedthroughs by 0.25 ns; three pins are over the
  capacitance limit.
- Partition minimum-area spots on Metal2 to Metal4, left by the detailed router at
  stacked vias, fail the routing and DRC checks.
- Mutants: 25 of 30 at each level against a bar of 26; every survivor is argued in
  `signoff/pending` as unable to change a port value.
- Top placed setup at slow is -2.49 ns against the -0.49 ns target (inverse transform,
  peak search, polar row address, the same-cycle `rx_ready`). The top has no clock
  tree, routing, GDS or whole sign-off run, and the flat timing across both levels
  (review rows R2, R10, R11) has not been run.
- RTL freeze is not declared.

## Targets and results

The following table gives each target of the specification with its measured figure and
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a pattern | 2,048 | sign-off bench check, `+test=workload` |
| Result latency behind an empty pipeline | at most 5,120 cycles | met in every run | testbench check |
| `LANES` | 4 or 2, nearest 16,000 cells | 4 | `corr-lanes-1` |
| Partition cells at synthesis | about 16,000 | 11,827 | `corr-route-3` |
| Top cells at synthesis | about 16,000 | 35,074 first, 22,860 now | `top-place-1`, `top-place-5` |
| Partition starting utilization | 52% | 52%, die 1,000 x 1,005 um | `corr-route-3` |
| Partition setup at slow, placed | WNS no worse than -0.49 ns | WNS -0.072 ns | `corr-route-3`, detailed placement |
| Partition setup at slow, extracted | met | WNS -1.41 ns (sign-off, max RC) | `corr-route-3` |
| Partition hold, every mode and corner | met | +0.027 ns | `corr-route-3` sign-off |
| Partition port-register skew | 2% of the period or 300 ps | 108 ps at slow | `corr-route-3` sign-off |
| Top setup at slow, placed | WNS no worse than -0.49 ns | WNS -2.49 ns, TNS -196 ns | `top-place-5` |
| Top region utilization | fits | 81.8% at global placement | `top-place-5` |
| Outline | 4.5:1, 4,980 x 1,107 um | 4,980 x 1,107 um, placed | `top-place-5` |
| Channels between partitions | at most 25 um | 20 um | `top-place-5` |
| Line and branch coverage | 90% | top 100% and 99.4%, partition 100% and 97.8% | sign-off coverage check |
| Mutants caught, all and control | 85% and 70% | top 83.3% and 95%, partition 83.3% and passing (open) | sign-off mutants check |
| Broadcast latency | at most 5 cycles | 4 by design (specification, section 5.2) | not measured on a layout |
| Static IR drop | 1.5% a level | partition 0.098% (VDD), top not run | `corr-route-3` sign-off |
| DRC and LVS | clean | partition LVS clean, DRC open (minimum area) | `corr-route-3` sign-off |
| Scan chains | 8, through the top and P0 to P3 | 8 chains, 10,873 flops, shift simulation passes | `top-place-5` with `corr-route-3` |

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
    make gds LEVEL=pfom_corr         # cts, global_route, detail_route, final, then the GDS
    make views LEVEL=pfom_corr       # abstract LEF and Liberty of the routed partition
    make place LEVEL=pfom            # the top, with the partition's views
    make scan-shift LEVEL=pfom       # scan shift through every chain of the final netlists
    signoff run signoff/pfom_corr.toml   # the partition's whole sign-off run
    make check-plan LEVEL=pfom_corr  # floorplan and scan targets on the placed database
    make show-check-failures         # each flow check failing on its bad input
    tb/fourstate.sh +test=flat       # Icarus four-state run
    python3 model/make_cases.py      # regenerate tests/cases

`build/` holds every result and can be deleted. `runs/` records the runs that decided
something.
