# Pondweed-OM

Pondweed-OM is the Polar-Fourier orientation matcher of a 4D-STEM orientation mapping
processor. It takes 64x64 diffraction patterns on a 32-bit valid/ready stream, resamples
each onto 16 radii by 32 angles, transforms every ring into 16 angular harmonics,
correlates the spectrum against 128 stored templates and returns the four best templates
with their in-plane angles. It is built in IHP SG13G2 at 103 MHz as one top level, `pfom`,
with four copies of the hardened correlation partition `pfom_corr`, and matches one
pattern every 2,048 cycles with four lanes a partition (longer for the slow geometries
of the specification, section 3).

![Correlation partition, routed](doc/images/pfom_corr_routed.png)

The correlation partition after routing and fill (run `corr-route-11`; `corr-route-12`
adds a third repair round), 935 x 1,077 um: the two template SRAMs north and south, the
logic band between them, and the broadcast and return pins on the west and east edges.
The top after its detailed route and fill (run `top-route-19`) is in
`doc/images/pfom_routed.png`, and after an early clock tree (run `top-route-8`) in
`doc/images/pfom_placed.png`. The partition after the ECO (run `corr-eco-26`), drawn by its
final stage (`flow/10_final.tcl`), is in `doc/images/pfom_corr_eco_routed.png`.

## Status

The frozen partition (`corr-route-12`) is signed off, and the frozen top (`top-route-19`)
ends SIGNOFF OPEN on its mutants alone, so release 1.0 is not declared. The ECO now
carries two changes on the frozen partition: the saturating accumulators with their
range flag, and the template memories' reset rule (specification, section 7), by which a
reset asserted near a template write's edge can change no word but the cut one. The ECO
partition of the current flow is `corr-eco-26`, and the top around it `top-eco-7`.
The ECO partition passes its whole sign-off run (SIGNOFF PASS, 31 checks, setup +0.101 ns
at slow, hold +0.093 ns at fast), and the top around it passes its own (SIGNOFF PASS, 32 checks, setup +0.092 ns at slow, hold +0.041 ns
at fast, LVS, DRC, frozen and levels among them). Flat timing
across both levels with it passes in both modes at slow and fast (setup +0.092 ns, hold
+0.041 ns), and the scan shift through it passes.

`make signoff` ran from a clean clone with an empty build folder (`clean-signoff-2`,
`runs/clean_signoff_2.rst`). Its first attempt, at commit `428678f`, built both frozen
levels and stopped in the ECO's antenna repair (`corr-eco-22`). The second, at commit
`20181a9` in the same clone, found both frozen levels up to date and ran the rest. Both
frozen levels came out byte for byte as in a separate build of the same files (final
databases, DEFs, netlists and the partition's views). The frozen partition passed its
whole sign-off run again (SIGNOFF PASS, 30 checks, setup +0.032 ns, hold +0.044 ns), the
frozen top ended SIGNOFF OPEN on its mutants as before (30 checks pass, setup +0.092 ns
at slow and hold +0.041 ns at fast among them), and every own check passed: both plan checks, the template write bench, the scan shifts and flat
timing before and after the ECO. Its ECO partition (`corr-eco-24`) failed one check,
electrical: five template memory address pins at up to 0.81 ns of slew at slow, against
0.595 ns, behind the hold repair's delay cells, and one shadow register's output at 346
fF, against 300 fF. Setup (+0.101 ns) and every other check passed. The ECO's sizing
stage now buffers each memory pin near its slew limit and sizes up each cell near its
capacitance limit on its own extraction (commit `da3f16f`; a first form with
repair_design, `corr-eco-25`, failed setup by 0.830 ns). Its stages after the patch
stage, the top's GDS, the ECO levels' sign-off runs and the own checks after the ECO were
run again by hand in the same clone at that commit, and gave `corr-eco-26` and
`top-eco-7`.

The ECO's patch stage still does not repeat exactly. `corr-eco-23` (the same commit in
another build folder) and `corr-eco-24` part at one legalization of the first repair
round, where the detailed placer's rip-up and replace leaves another cell unplaced on the
same input (`runs/corr_eco_5.rst`, section 4).

The figures of both frozen levels come from the flow and RTL of commit `240c35b` (the
partition's layout from `7152476`), rebuilt at `428678f` in `clean-signoff-2`. Those of
`corr-eco-24` come from commit `20181a9`, and those of `corr-eco-26`, `top-eco-7`, the
flat timing after the ECO and the scan shift through it from commit `da3f16f` (the
hand-off from `08d124c`). Older
runs, among them the ECO partitions without the reset rule (`corr-eco-18` to
`corr-eco-21`) and the tops around them, are recorded in `runs/` with their commits.
Each figure names the run that gave it.

Closed:
- Specification (`doc/spec.rst`, with the floorplan, the clock distribution, the budgets,
  the ECO's saturation rule and the template memories' reset rule), interface
  (`doc/interface.rst`), review tables (`doc/design_review.rst`, with the reviews of the
  clock distribution and of the ECO plan) and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/pfom_model.py`) and the generated cases in
  `tests/cases/` (`model/make_cases.py`).
- RTL of both levels, one module per file in `rtl/`, frozen at commit `6fb9471`. The three
  changes since then stand in the specification's table of changes with their reasons;
  the last forms the polar column step without its subtraction (proved equal by Yosys's
  equivalence check) after sign-off and global routing missed setup on it.
- Partition flow to GDS and views (`corr-route-12`): SIGNOFF PASS, 30 checks in
  `clean-signoff-2`.
- Top flow to GDS (`top-route-19`): a clock trunk to the four partitions and a feed to the
  top's own tree built ahead of the tree builder (`flow/cts_pfom.tcl`), the clock pin
  under P1, buffers at the scan_out ports, the capture bands' spare rows open to the
  clock and repair buffers, and repair rounds on the extracted layout.
  Its whole sign-off run passes every check but mutants (`runs/top_route_19.rst`).
- Flat timing across both levels (`make flat-timing`) passes in both modes at slow and
  fast on `top-route-19` with `corr-route-12`: setup +0.067 ns, hold +0.041 ns, clock
  level skew 0.427 ns and partitions' pin spread 0.072 ns at slow (limits 1.0 and 0.3 ns).
  The scan shift simulation passes (8 chains, 10,911 flops). Both again in
  `clean-signoff-2`.
- The ECO's RTL and test changes as patches in `eco/`, applied to a copy by `make
  eco-src`. The patched benches pass at both levels, with a new case that saturates on
  every harmonic, and fail on the frozen RTL. The template memory bench (`make
  tmem-reset`, in CI) cuts 108 template writes by a reset with the write enable's clear
  or its path to the macro lagging the address by 0.1 to 0.5 ns: the ECO's RTL passes,
  and the frozen RTL changes a word of another template in 80 of them.
- Both frozen levels rebuild from the committed files: `clean-signoff-1` and
  `clean-signoff-2` each gave the same final databases, DEFs, netlists and partition
  views as the build they were compared with.
- The partition's own pins are driven by the testbench under `+partition` (reset episodes,
  refused requests during reset, the first slot after a release), and the design's own
  bench catches 27 of 30 of the partition's mutants (90%).
- The ECO stages on the frozen partition's database: the patch stage
  (`flow/eco_patch.tcl`) copies the changed registers' and memory pins' cones from a
  synthesis of the patched RTL whose lanes are mapped without ABC's rewriting, so the
  frozen adders stay, and keeps the frozen name of a register that resynthesis renames
  for a lost reset. New cells start at their frozen bit slices; resized cells are sized
  in place; two repair rounds on extracted parasitics each route on their own global
  route. The sizing stage (`flow/eco_sizing.tcl`) then buffers the memory pins near their
  slew limit, sizes up the cells near their capacitance limit and sizes for setup, all
  on its own extraction, and the antenna stage (`flow/eco_antennas.tcl`)
  repairs what the last route leaves.
- The ECO partition (`corr-eco-26`): SIGNOFF PASS, 31 checks, setup +0.101 ns at slow
  and hold +0.093 ns at fast; 2,067 cells added, 594 removed and 440 resized. The ECO
  netlist is equivalent to the patched RTL, and frozen, DRC, LVS, antennas, electrical,
  IR drop (0.063%), gate simulation and mutants (93.3%) pass with it.
- Flat timing after the ECO (`make flat-timing-eco`, `top-route-19` with `corr-eco-26`):
  setup +0.092 ns at slow, hold +0.041 ns at fast, in both modes; clock level skew 0.488
  ns and partitions' pin spread 0.072 ns at slow. The scan shift through the ECO
  partition passes (8 chains, 11,507 flops).
- The top around the ECO partition (`top-eco-7`, `signoff/pfom_eco.toml`): the frozen
  top's netlist, placement and routing with the ECO partition's views and GDS, and
  `rt_flag_o` timed. SIGNOFF PASS, 32 checks: setup +0.092 ns at slow, hold +0.041 ns at
  fast, frozen 13 of 13, LVS, DRC, electrical, levels, IR drop 0.087% and mutants 27 of
  30 (the draw of the ECO's sources) among them; the whole run took 29 minutes.
- Hand-off target (`make handoff`), which copies GDS, LEF, Liberty, netlist, SPEF and SDC
  of each level into `build/handoff/` with a manifest. It has run on all four levels (45
  files: `corr-route-12`, `top-route-19`, `corr-eco-26` and `top-eco-7`, at commit
  `08d124c`, in the clone of `clean-signoff-2`).

Open:
- Mutants at the top: 24 of 30 against a bar of 26 (row `pfom:mutants` in
  `signoff/pending`). The row reads each survivor against the RTL as unable to change a
  result word; a probe at the top's ports found no traffic within the specification that
  reaches one, and the command's proofs do not decide them on the full top. No better
  test was found.
- The ECO's patch stage does not repeat exactly. On the same input, the detailed placer's
  legalization in the first repair round leaves another cell unplaced from run to run,
  and the stage goes on from a different placement (`corr-eco-23` and `corr-eco-24`:
  +0.090 and +0.086 ns estimated after round 2, +0.073 and +0.101 ns at the sizing
  stage). Earlier runs parted at a legalization as well (`corr-eco-18` to `corr-eco-20`).
  No row stands in `signoff/pending` for it, since no check fails on it alone.
- `make signoff` in one run at the current commit: `clean-signoff-2` reached its ECO
  results in three parts, its last by hand (the ECO's stages after the patch stage and
  the ECO levels' checks, at commit `da3f16f`).
- Release 1.0, which needs SIGNOFF PASS at all four configurations from one `make
  signoff` and no pending row; `signoff run --release` was not run, since the frozen top
  does not pass.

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
| Mutants caught, all and control | 85% and 70% | top 80% and 95% (90% and 95% on the ECO's sources); partition 90% and 95% by the design's own bench, the reset bench adding none | sign-off mutants check (partition: commit `9221019`; top: `clean-signoff-2`; top on the ECO's sources: `top-eco-7`) |
| Broadcast latency | at most 5 cycles | 4 register edges from the spectrum store to every copy's lanes | flat timing script on `top-route-19` with `corr-route-12` |
| Flat timing, both modes, slow and fast | met | setup +0.067 ns, hold +0.041 ns (worst of the four runs) | flat timing, `top-route-19` with `corr-route-12` |
| Static IR drop | 1.5% a level | partition 0.064% (VDD); top 0.087% | `corr-route-12` and `top-route-19` sign-off |
| Power | none given | partition 12.07 mW; top 69.87 mW with its SRAMs, the partitions as views | `corr-route-12` and `top-route-19` sign-off |
| DRC and LVS | clean | clean at both levels (routing, DRC and LVS checks) | `corr-route-12` and `top-route-19` sign-off |
| Scan chains | 8, through the top and P0 to P3 | 8 chains, 10,911 flops, shift simulation passes | final netlists of `top-route-19` and `corr-route-12` |
| ECO partition setup, extracted | met | +0.101 ns at slow (sign-off, max RC); -0.017 ns (missed) in `corr-eco-20` without the sizing stage, -0.830 ns in `corr-eco-25` with repair_design in it | `corr-eco-26` sign-off; `clean-signoff-1`; `corr-eco-25` sign-off |
| ECO partition hold, every mode and corner | met | +0.093 ns | `corr-eco-26` sign-off |
| ECO netlist against the patched RTL | equivalent | equivalent (with `scan_en` at 0), the 11 write address registers under their frozen names | `corr-eco-26` sign-off |
| Size of the ECO | recorded | 2,067 cells added, 594 removed, 440 resized, 2,108 moved; 13,822 nets routed again; 10 buffers at memory pins and 4 cells sized up by the sizing stage | `corr-eco-26` sign-off and stage logs |
| ECO DRC, LVS, antennas and electrical | clean | clean, and no router violation; `corr-eco-24` failed electrical (5 memory pins over their slew limit, one output over its capacitance limit) | `corr-eco-26` and `corr-eco-24` sign-off |
| ECO partition mutants, all | 85% | 93.3% by the design's own bench | `corr-eco-26` sign-off |
| ECO partition static IR drop and power | 1.5%; none given | 0.063%; 13.87 mW | `corr-eco-26` sign-off |
| Top around the ECO partition | met | setup +0.092 ns at slow, hold +0.041 ns at fast; no pin over the electrical limits; SIGNOFF PASS, 32 checks | `top-eco-7` sign-off |
| Flat timing after the ECO, both modes, slow and fast | met | setup +0.092 ns at slow, hold +0.041 ns at fast; clock level skew 0.488 ns, pin spread 0.072 ns | flat timing, `top-route-19` with `corr-eco-26` |
| Scan chains after the ECO | 8 | 8 chains, 11,507 flops, shift simulation passes | final netlists of `top-route-19` and `corr-eco-26` |
| Template words through a reset | kept, but for a cut load's own words | the ECO's RTL: no word of another template changes in 108 cut writes; the frozen RTL: 80 of 108 change one | `make tmem-reset` |

## Using the repository

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which
judges every level against its configuration in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants)
at both levels and on the ECO's patched sources, the partition's flow through detailed
placement with its plan check, the sign-off command's early checks of the placed
partition and of the synthesized top, the four-state simulation, and the template memory
bench on the ECO's RTL (which must pass) and the frozen RTL (which must fail).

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
    make tmem-reset                  # template writes cut by a reset, ECO and frozen RTL
    make handoff                     # GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest
    make check-plan LEVEL=pfom_corr  # floorplan and scan targets on the placed database
    make show-check-failures         # each flow check failing on its bad input
    tb/fourstate.sh +test=flat       # Icarus four-state run
    python3 model/make_cases.py      # regenerate tests/cases

`build/` holds every result and can be deleted. `runs/` records the runs that decided
something.
