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
adds a third repair round), 935 x 1,077 um: the two template SRAMs north and south, the
logic band between them, and the broadcast and return pins on the west and east edges.
The top after its detailed route and fill (run `top-route-19`) is in
`doc/images/pfom_routed.png`, and after an early clock tree (run `top-route-8`) in
`doc/images/pfom_placed.png`. The partition after the ECO (run `corr-eco-13`), drawn by its
final stage, is in `doc/images/pfom_corr_eco_routed.png`.

## Status

The design is not signed off, and release 1.0 is not declared. The partition passes its
whole sign-off run (`corr-route-12`, SIGNOFF PASS, 29 checks). The top's whole sign-off run
(`top-route-19`) ends SIGNOFF OPEN with 29 checks passed, setup +0.092 ns at slow and hold
+0.041 ns at fast among them; its one open check is mutants, 24 of 30 against 26. Flat
timing across both levels passes in both modes at slow and fast, and the scan shift
passes. The ECO is specified, reviewed and written as patches, and its function checks
pass. Its scripted stage on the frozen partition's database writes a routed ECO partition
(`corr-eco-13`) with no router violation, which misses setup by 2.266 ns at slow (8.463 ns
in `corr-eco-10`) and hold by 0.245 ns on scan paths from the new flops. The top around it
(`top-eco-2`) meets setup and hold; one top net stands over the capacitance limit at P3's
`bc_sel_i[1]`, whose input capacitance the ECO's route raised, and its LVS and levels
checks wait for a signed-off ECO partition (`runs/corr_eco_3.rst`). The ECO partition's
sign-off run ends SIGNOFF OPEN with 28 checks passed and slack and electrical open. The
top's was stopped after two hours without a verdict, its DRC and mutants checks
unfinished; 25 of its checks pass, among them slack and frozen, and electrical and LVS
stand open. The
figures of both frozen levels come from the flow and RTL of commit `240c35b` (the
partition's layout from `7152476`). Those of `corr-eco-13` and `top-eco-2` come from commit
`cb78d12`; the commits after it change comments of the ECO stage, the legalizer's order at
its first placement (the same there, since no cell missed setup in it), documents and
records. Older runs name their
flows in `runs/`. Each figure names the run that gave it.

Closed:
- Specification (`doc/spec.rst`, with the floorplan, the clock distribution, the budgets
  and the ECO's saturation rule), interface (`doc/interface.rst`), review tables
  (`doc/design_review.rst`, with the reviews of the clock distribution and of the ECO
  plan) and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/pfom_model.py`) and the generated cases in
  `tests/cases/` (`model/make_cases.py`).
- RTL of both levels, one module per file in `rtl/`, frozen at commit `6fb9471`. The three
  changes since then stand in the specification's table of changes with their reasons;
  the last forms the polar column step without its subtraction (proved equal by Yosys's
  equivalence check) after sign-off and global routing missed setup on it.
- Partition flow to GDS and views (`corr-route-12`): SIGNOFF PASS, 29 checks.
- Top flow to GDS (`top-route-19`): a clock trunk to the four partitions and a feed to the
  top's own tree built ahead of the tree builder (`flow/cts_pfom.tcl`), the clock pin
  under P1, buffers at the scan_out ports, the capture bands' spare rows open to the
  clock and repair buffers, and repair rounds on the extracted layout.
  Its whole sign-off run passes 29 checks (`runs/top_route_19.rst`).
- Flat timing across both levels (`make flat-timing`) passes in both modes at slow and
  fast on `top-route-19` with `corr-route-12`: setup +0.067 ns, hold +0.041 ns, clock
  level skew 0.427 ns and partitions' pin spread 0.072 ns at slow (limits 1.0 and 0.3 ns).
  The scan shift simulation passes (8 chains, 10,911 flops).
- The ECO's RTL and test change as patches in `eco/`, applied to a copy by `make
  eco-src`. The patched benches pass at both levels, with a new case that saturates on
  every harmonic, and fail on the frozen RTL.
- Hand-off target (`make handoff`), which copies GDS, LEF, Liberty, netlist, SPEF and SDC
  of each level into `build/handoff/` with a manifest. It has run on all four levels (45
  files: `corr-route-12`, `top-route-19`, `corr-eco-13` and `top-eco-2`, at commit
  `9cd1ba1`); the ECO levels are not signed off.
- The partition's own pins are driven by the testbench under `+partition` (reset episodes,
  refused requests during reset, the first slot after a release), and the design's own
  bench catches 27 of 30 of the partition's mutants (90%).
- The ECO stage (`flow/eco_patch.tcl`) places and routes the patch to a clean detailed
  route (`corr-eco-13`). The lanes of the patched RTL are mapped without ABC's rewriting,
  so the patch copies the accumulators' base selects and keeps the frozen adders (1,893
  cells added and 489 removed, against 2,062 and 853). Copied cells start at the places of
  their frozen bit slices, the legalizer places the cells that miss setup first, and the
  repair round keeps each resized cell within 10 um of its place or takes its old size
  back. The patch's global route leaves 26 overflowed tiles, and the router ends with no
  violation. The ECO netlist is equivalent to the patched RTL, and the frozen table,
  DRC, LVS, antennas, routing, IR drop, gate simulation, mutants (93.3%) and the scan
  shift pass with it. Its sign-off run ends SIGNOFF OPEN with 28 checks passed, and only
  slack and electrical open.

Open (each stands in `signoff/pending` with its figure):
- Mutants at the top: 24 of 30 against a bar of 26. Every survivor is shown in
  `signoff/pending` to be unable to change a port value within the specification.
- Timing of the ECO partition (`corr-eco-13`): setup -2.266 ns at slow (184 endpoints)
  on the paths from the lanes' select registers through their buffer trees and the copied
  base selects into the frozen carry chains, port paths -0.342 ns (`bc_data_i[30]` to
  `bc_data_o[30]`), hold -0.245 ns at slow, -0.172 ns at typical and -0.136 ns at fast on
  scan paths from the new flops, and one pin over the capacitance limit (312.4 fF). The
  lanes' rows are full, and the repair round took 69 of its resizes back for want of room.
  Flat timing after the ECO fails in mode `func` at slow (setup -2.223 ns, hold -0.244 ns)
  and in both modes on hold inside the partition.
- The top around the ECO partition (`top-eco-2`): one net over the capacitance limit
  (305.8 fF at `u_spec.bc_sel[1]`), from P3's `bc_sel_i[1]`, whose input capacitance the
  ECO's route raised from 0.179 to 0.288 pF. Its LVS check stops at the ECO partition,
  whose GDS is not signed off, and so does its levels check in a run of the timing,
  levels and frozen checks alone. Its whole run was stopped without a verdict.
- Release 1.0, which needs SIGNOFF PASS at all four configurations and no pending row.

## Targets and results

The following table gives each target of the specification with its measured figure and
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 cycles a pattern | 2,048 | sign-off bench check, `+test=workload` |
| Result latency behind an empty pipeline | at most 5,120 cycles | met in every run | testbench check |
| `LANES` | 4 or 2, nearest 16,000 cells | 4 | `corr-lanes-1` |
| Partition cells at synthesis | about 16,000 | 11,825 | `corr-route-12` sign-off |
| Top cells at synthesis | about 16,000 | 35,074 first, 25,138 now | `top-place-1`, `top-route-19` sign-off |
| Partition starting utilization | 52% | 52%, die 935 x 1,077.30 um | `corr-route-11` |
| Partition setup at slow, placed | WNS no worse than -0.49 ns | WNS -0.046 ns, TNS -0.220 ns | `corr-route-11`, detailed placement |
| Partition setup at slow, extracted | met | WNS +0.032 ns (sign-off, max RC) | `corr-route-12` sign-off |
| Partition hold, every mode and corner | met | +0.044 ns | `corr-route-12` sign-off |
| Partition port-register skew | 2% of the period or 300 ps | 196 ps at slow | `corr-route-12` sign-off |
| Top setup at slow, placed | WNS no worse than -0.49 ns | WNS +0.749 ns | `top-route-19`, detailed placement |
| Top setup at slow, after the clock tree | met | WNS +0.573 ns | `top-route-19`, clock tree |
| Top setup at slow, global route | met | WNS -0.100 ns, TNS -0.177 ns; no overflow | `top-route-19`, global route stage, global-route parasitics |
| Top setup at slow, extracted | met | WNS +0.092 ns (sign-off, max RC); hold +0.041 ns at fast | `top-route-19` sign-off |
| Top port-register skew | at most 0.5 ns (the sign-off bar) | 0.285 ns at slow | `top-route-19` sign-off |
| Clock skew between the levels | at most 1.0 ns | 0.427 ns at slow, 0.158 ns at fast | flat timing, `top-route-19` with `corr-route-12` |
| Partitions' clock pins | within 0.3 ns | 0.072 ns at slow, 0.029 ns at fast | flat timing, `top-route-19` with `corr-route-12` |
| Clock pin slew at typical | at most 150 ps | 76.3 ps | `top-route-19` sign-off |
| Insertion delay at the top's port registers | none given | mean 2.241 ns at slow, 0.978 ns at fast (5.0 ns at slow before) | `top-route-19` sign-off, `top-route-17` |
| Top region utilization | fits | 53.5% of the free core at synthesis | `top-route-8` floorplan |
| Outline | 4.5:1, 4,980 x 1,107 um | 4,980 x 1,107 um (5,512,860 um2, goal 5,512,900), partitions 935 x 1,077.30 um (1,007,276 um2, goal 1,007,300) | `top-route-19` and `corr-route-12` sign-off |
| Channels between partitions | at most 25 um | 20 um | `top-route-1` plan check |
| Line and branch coverage | 90% | top 100% and 99.4%, partition 100% and 97.8% | sign-off coverage check |
| Mutants caught, all and control | 85% and 70% | top 80% and 95% (86.7% and 95% on the ECO's sources); partition 90% and 95% by the design's own bench, the reset bench adding none | sign-off mutants check (partition: commit `9221019`; top on the ECO's sources: `top-eco-1`) |
| Broadcast latency | at most 5 cycles | 4 register edges from the spectrum store to every copy's lanes | flat timing script on `top-route-19` with `corr-route-12` |
| Flat timing, both modes, slow and fast | met | setup +0.067 ns, hold +0.041 ns (worst of the four runs) | flat timing, `top-route-19` with `corr-route-12` |
| Static IR drop | 1.5% a level | partition 0.064% (VDD); top 0.087% | `corr-route-12` and `top-route-19` sign-off |
| Power | none given | partition 12.07 mW; top 69.87 mW with its SRAMs, the partitions as views | `corr-route-12` and `top-route-19` sign-off |
| DRC and LVS | clean | clean at both levels (routing, DRC and LVS checks) | `corr-route-12` and `top-route-19` sign-off |
| Scan chains | 8, through the top and P0 to P3 | 8 chains, 10,911 flops, shift simulation passes | final netlists of `top-route-19` and `corr-route-12` |
| ECO partition setup, extracted | met | -2.266 ns at slow (184 endpoints); port paths -0.342 ns | `corr-eco-13` sign-off |
| ECO partition hold, every mode and corner | met | -0.245 ns at slow, -0.136 ns at fast, scan paths of the new flops | `corr-eco-13` sign-off |
| ECO netlist against the patched RTL | equivalent | equivalent (with `scan_en` at 0) | `corr-eco-13` sign-off |
| Size of the ECO | recorded | 1,893 cells added, 489 removed, 147 resized, 1,414 moved; 5,763 nets with new pins, every net routed again | `corr-eco-13` stage report |
| ECO DRC, LVS and antennas | clean | clean, and no router violation | `corr-eco-13` sign-off |
| ECO partition mutants, all | 85% | 93.3% by the design's own bench | `corr-eco-13` sign-off |
| Top around the ECO partition | met | setup +0.092 ns at slow, hold +0.041 ns at fast; one net of 305.8 fF (at most 300) | `top-eco-2` sign-off |
| Flat timing after the ECO, both modes, slow and fast | met | setup -2.223 ns at slow, hold -0.244 ns at slow and -0.136 ns at fast, all inside the partitions | flat timing, `top-route-19` with `corr-eco-13` |
| Scan chains after the ECO | 8 | 8 chains, 11,507 flops, shift simulation passes | final netlists of `top-route-19` and `corr-eco-13` |

## Using the repository

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which
judges every level against its configuration in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants)
at both levels and on the ECO's patched sources, the partition's flow through detailed
placement with its plan check, the sign-off command's early checks of the placed
partition and of the synthesized top, and the four-state simulation.

Other targets:

    make place LEVEL=pfom_corr       # synth, floorplan, scan, pdn, global_place, place
    make gds LEVEL=pfom_corr         # cts, global_route, detail_route, eco, final, then the GDS
    make views LEVEL=pfom_corr       # abstract LEF and Liberty of the routed partition
    make place LEVEL=pfom            # the top, with the partition's views
    make scan-shift LEVEL=pfom       # scan shift through every chain of the final netlists
    signoff run signoff/pfom_corr.toml   # the partition's whole sign-off run
    make flat-timing                 # flat timing of both levels, one mode and corner a session
    make signoff                     # both levels to GDS and the ECO, the sign-off command and the own checks
    make eco-src                     # the frozen sources patched by eco/*.patch, in build/eco/src
    make eco-route eco-views LEVEL=pfom_corr  # the ECO on the frozen partition's database
    make eco-top LEVEL=pfom          # the top's GDS with the ECO partition
    make flat-timing-eco             # flat timing with the ECO partition
    make handoff                     # GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest
    make check-plan LEVEL=pfom_corr  # floorplan and scan targets on the placed database
    make show-check-failures         # each flow check failing on its bad input
    tb/fourstate.sh +test=flat       # Icarus four-state run
    python3 model/make_cases.py      # regenerate tests/cases

`build/` holds every result and can be deleted. `runs/` records the runs that decided
something.
