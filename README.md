# Pondweed-OM

Pondweed-OM is the Polar-Fourier orientation matcher of a 4D-STEM orientation mapping
processor. It takes 64x64 diffraction patterns on a 32-bit valid/ready stream, resamples
each onto 16 radii by 32 angles, transforms every ring into 16 angular harmonics,
correlates the spectrum against 128 stored templates and returns the four best templates
with their in-plane angles. It is built in IHP SG13G2 at 103 MHz as one top level, `pfom`,
with four copies of the hardened correlation partition `pfom_corr`, and matches one
pattern every 2,048 cycles.

![Correlation partition after detailed placement](doc/images/pfom_corr_placed.png)

The correlation partition after detailed placement (run `corr-place-2`), 1,000 x 1,017 um:
the two template SRAMs north and south, the logic band between them, and the broadcast
and return pins on the west and east edges.

## Status

This is the trial netlist: specification, reference model, full RTL, testbench,
constraints, and the flow through placement. The design is not signed off. The figures
below come from commit `0ca893b`, each from the run named beside it.

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/pfom_model.py`) and the generated cases in
  `tests/cases/` (`model/make_cases.py`).
- RTL of both levels, one module per file in `rtl/`. Every testbench run passes, and the
  sign-off command's bench and coverage checks pass at both levels, and its mutants
  check in the partition.
- Partition flow through detailed placement, with the plan check passing.

Open:
- The top level's logic does not fit its region of the floorplan. It started at
  663,185 um2 (scan flops counted). After reworking the polar resampler, the angular
  transform, the inverse transform and the peak search it takes 478,212 um2 against
  499,714 um2 of free core in the 880 um wide top region (95.7%), still too full to place
  and close, so the top is not placed in the specified outline (runs `top-place-1` to
  `top-place-3`).
- Top-level mutants: 24 of 30 caught against a bar of 26. One survivor needs a directed
  case, and the other five are argued unobservable in `signoff/pending`.
- The eleven testbench runs take about 39 s together since the inverse transform's
  rework (about 6 s before), at the edge of the 40 s that the sign-off command aims at.
- Partition hold at the fast corner (-0.208 ns before the clock tree) is not repaired.
- Clock trees, routing, GDS, hand-off views, sign-off runs of the layout, flat timing
  across the levels, IR drop, scan stitching with the lockup latches and the scan shift
  simulation have not been run.

## Targets and results

The following table gives each target of the specification with its measured figure and
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a pattern | 2,048 | sign-off bench check, `+test=workload` |
| Result latency behind an empty pipeline | at most 5,120 cycles | met in every run | testbench check |
| `LANES` | 4 or 2, nearest 16,000 cells | 4 | `corr-lanes-1` |
| Partition cells at first synthesis | about 16,000 | 13,233 (13,007 after `corr-place-2`) | `corr-place-1` |
| Top cells at synthesis | about 16,000 | 35,074 first, 27,473 now | `top-place-1`, `top-place-3` |
| Partition starting utilization | 52% | 51.8%, die 1,000 x 1,017 um | `corr-place-2` |
| Partition setup at slow, placed | WNS no worse than -0.49 ns | WNS -0.085 ns, TNS -0.110 ns | `corr-place-2` |
| Top setup at slow, placed | WNS no worse than -0.49 ns | not placed in its outline | `top-place-3` |
| Outline | 4.5:1, 4,980 x 1,107 um | 4,980 x 1,107 um, floorplan only | `top-place-3` |
| Channels between partitions | at most 25 um | 20 um, floorplan only | `top-place-3` |
| Line and branch coverage | 90% | top 99.9% and 99.2%, partition 100% and 100% | sign-off coverage check in CI |
| Mutants caught, all and control | 85% and 70% | top 80% and 95% (open), partition 86.7% and 80% | sign-off mutants check in CI |
| Broadcast latency | at most 5 cycles | 4 by design (specification, section 5.2) | not measured on a layout |
| Setup and hold, both modes, slow and fast, extracted | met | not run | |
| Static IR drop | 1.5% a level | not run | |
| DRC and LVS | clean | not run | |

## Using the repository

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which
judges every level against its configuration in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants)
at both levels, the partition's flow through detailed placement with its plan check, the
sign-off command's early checks of the placed partition and of the synthesized top, and
the four-state simulation. It takes about 12 minutes on a clean clone.

Other targets:

    make synth LEVEL=pfom_corr       # also floorplan, scan, pdn, global_place, place
    make views LEVEL=pfom_corr       # abstract LEF and Liberty of the partition
    make check-plan LEVEL=pfom_corr  # floorplan and scan targets on the placed database
    make show-check-failures         # each flow check failing on its bad input
    tb/fourstate.sh +test=flat       # Icarus four-state run
    python3 model/make_cases.py      # regenerate tests/cases

`build/` holds every result and can be deleted. `runs/` records the runs that decided
something.
