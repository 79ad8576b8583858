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
`doc/images/pfom_placed.png`. The partition after the ECO (run `corr-eco-18`), drawn by its
final stage, is in `doc/images/pfom_corr_eco_routed.png`.

## Status

Three of the four configurations are signed off on their best databases: the frozen
partition (`corr-route-12`), the ECO partition (`corr-eco-18`, and `corr-eco-21` with the
last repair by sizing) and the top around it (`top-eco-4`, and `top-eco-6` around
`corr-eco-21`). The hand-off carries `corr-eco-18` and `top-eco-4`. The frozen top
(`top-route-19`) is not signed off, so release 1.0 is not declared, and `make signoff`
from a clean checkout does not pass (`clean-signoff-1`, below).

The partition passes its whole sign-off run (`corr-route-12`, SIGNOFF PASS, 29 checks).
The top's whole sign-off run (`top-route-19`) ends SIGNOFF OPEN with 29 checks passed,
setup +0.092 ns at slow and hold +0.041 ns at fast among them; its one open check is
mutants, 24 of 30 against 26. Flat timing across both levels passes in both modes at slow
and fast, and the scan shift passes. The ECO is specified, reviewed and written as
patches, and its function checks pass. Its scripted stages on the frozen partition's
database wrote an ECO partition (`corr-eco-18`) that passes its whole sign-off run:
SIGNOFF PASS, 30 checks, setup +0.005 ns at slow and hold +0.088 ns
(`runs/corr_eco_4.rst`). Flat timing across both levels with it passes in both modes at
slow and fast (setup +0.006 ns, hold +0.041 ns), and the scan shift through it passes.
The top around it (`top-eco-4`) passes its whole sign-off run: SIGNOFF PASS, 31 checks,
setup +0.092 ns at slow, hold +0.041 ns at fast, LVS, DRC, electrical and frozen among
them.

`make signoff` ran once from a clean clone of commit `0b5c681` with an empty build folder
(`clean-signoff-1`, `runs/clean_signoff_1.rst`). It rebuilt both frozen levels byte for
byte (their SPEF and GDS apart from dates), and the frozen partition passed its sign-off
again. The frozen top ended SIGNOFF OPEN on its mutants, as before. The ECO's stages do
not repeat exactly: their partition of that run (`corr-eco-20`) missed setup by 0.017 ns
at one endpoint (SIGNOFF FAIL, every other check passing), where `corr-eco-18` gave
+0.005 ns and a rebuild of it (`corr-eco-19`) +0.000 ns. The top around `corr-eco-20`
(`top-eco-5`) passed 31 checks, setup +0.092 ns and hold +0.041 ns, LVS and DRC among
them, and failed levels, since its partition is not signed off. The top's plan
check failed on a pin rule that predated the clock structure; the rule follows the
specification since commit `0ecaa06`.

Since commit `a6636aa` the ECO chain ends its timing with a last setup repair by sizing on
the routed database (`flow/eco_sizing.tcl`). Run on `corr-eco-20`'s patch stage, it gave
`corr-eco-21`: 5 cells resized and 31 nets routed again, SIGNOFF PASS with 31 checks,
setup +0.037 ns at slow and hold +0.093 ns; flat timing after the ECO and the scan shift
through it pass with it. The top around it (`top-eco-6`) passes its whole sign-off run:
SIGNOFF PASS, 32 checks, setup +0.092 ns at slow and hold +0.041 ns at fast, LVS, DRC
and levels among them. `make signoff` as a whole has not been run with the sizing stage.

The figures of both frozen levels come from the flow and RTL of commit `240c35b` (the
partition's layout from `7152476`; `clean-signoff-1` rebuilt both at `0b5c681`). Those of
`corr-eco-18` come from the patch stage of commit `c77609a` and the antenna, final and
view stages of commit `46170df`, as do the database of `top-eco-4` (its whole sign-off
run ran at commit `51abc98`), the flat timing after the ECO and the scan shift through it;
the hand-off ran at commit `521a8d9`. `corr-eco-19` ran at `51abc98`,
`clean-signoff-1` (with `corr-eco-20` and `top-eco-5`) at `0b5c681`, and the stages after
the patch stage of `corr-eco-21`, its sign-off and own checks, and `top-eco-6`, at
`a6636aa`. The other commits change documents, records, the hand-off's names of the
ECO's checkpoints, the order of `make signoff` and the top's plan check. Older runs name
their flows in `runs/`. Each figure names the run that gave it.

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
- Both frozen levels rebuild from the committed files: `make signoff` from an empty build
  folder (`clean-signoff-1`) gave the final databases, DEFs, netlists and the
  partition's views of `corr-route-12` and `top-route-19` byte for byte.
- Hand-off target (`make handoff`), which copies GDS, LEF, Liberty, netlist, SPEF and SDC
  of each level into `build/handoff/` with a manifest. It has run on all four levels (45
  files: `corr-route-12`, `top-route-19`, `corr-eco-18` and `top-eco-4`, at commit
  `521a8d9`).
- The partition's own pins are driven by the testbench under `+partition` (reset episodes,
  refused requests during reset, the first slot after a release), and the design's own
  bench catches 27 of 30 of the partition's mutants (90%).
- The ECO partition (`corr-eco-18`): SIGNOFF PASS, 30 checks. The patch stage
  (`flow/eco_patch.tcl`) copies the changed registers' cones from a synthesis of the
  patched RTL whose lanes are mapped without ABC's rewriting, so the frozen adders stay
  (2,050 cells added, 490 removed, 455 resized). New cells start at their frozen bit
  slices, and a cell that drives a wide net at its loads; resized cells are sized in
  place, their neighbours moved aside; the scan inputs' hold is read in a session of its
  own; two repair rounds on extracted parasitics each route on their own global route.
  An antenna stage (`flow/eco_antennas.tcl`) repairs what the last route leaves, and
  since `corr-eco-21` a sizing stage ahead of it (`flow/eco_sizing.tcl`) makes the last
  setup repair on the routed database. The ECO
  netlist is equivalent to the patched RTL, and frozen, DRC, LVS, antennas, IR drop,
  gate simulation and mutants (93.3%) pass with it.
- Flat timing after the ECO (`make flat-timing-eco`, `top-route-19` with `corr-eco-18`):
  setup +0.006 ns at slow, hold +0.041 ns at fast, in both modes; clock level skew 0.534
  ns and partitions' pin spread 0.072 ns at slow. The scan shift through the ECO
  partition passes (8 chains, 11,507 flops).
- The top around the ECO partition (`top-eco-4`, `signoff/pfom_eco.toml`): the frozen
  top's netlist, placement and routing with the ECO partition's views and GDS, and
  `rt_flag_o` timed. SIGNOFF PASS, 31 checks: setup +0.092 ns at slow, hold +0.041 ns at
  fast, frozen 13 of 13, LVS, DRC, electrical, IR drop 0.087% and mutants 26 of 30 (the
  draw of the ECO's sources) among them; the whole run took 40 minutes.

Open:
- Mutants at the top: 24 of 30 against a bar of 26 (row `pfom:mutants` in
  `signoff/pending`). The row reads each survivor against the RTL as unable to change a
  result word; a probe at the top's ports found no traffic within the specification that
  reaches one, and the command's proofs do not decide them on the full top. No better
  test was found.
- The ECO's patch stage does not repeat exactly: on the same input its placement part
  takes one of two paths (`runs/corr_eco_4.rst`, section 10), and the rounds then leave
  -0.017 to +0.005 ns at sign-off. The partition of `clean-signoff-1` (`corr-eco-20`)
  missed setup by 0.017 ns; the sizing stage added since gives +0.037 ns on it
  (`corr-eco-21`). The cause of the two paths was not found. No row stands in
  `signoff/pending` for it, since no configuration's check fails on the databases now
  signed off.
- `make signoff` from a clean checkout: it fails at commit `0b5c681` on the frozen top's
  mutants, the ECO partition's slack and the top's plan check; the last two are
  answered since (the sizing stage, and the rule), but a whole run has not been made at
  a later commit.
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
| Mutants caught, all and control | 85% and 70% | top 80% and 95% (86.7% and 95% on the ECO's sources); partition 90% and 95% by the design's own bench, the reset bench adding none | sign-off mutants check (partition: commit `9221019`; top on the ECO's sources: `top-eco-1` and `top-eco-4`) |
| Broadcast latency | at most 5 cycles | 4 register edges from the spectrum store to every copy's lanes | flat timing script on `top-route-19` with `corr-route-12` |
| Flat timing, both modes, slow and fast | met | setup +0.067 ns, hold +0.041 ns (worst of the four runs) | flat timing, `top-route-19` with `corr-route-12` |
| Static IR drop | 1.5% a level | partition 0.064% (VDD); top 0.087% | `corr-route-12` and `top-route-19` sign-off |
| Power | none given | partition 12.07 mW; top 69.87 mW with its SRAMs, the partitions as views | `corr-route-12` and `top-route-19` sign-off |
| DRC and LVS | clean | clean at both levels (routing, DRC and LVS checks) | `corr-route-12` and `top-route-19` sign-off |
| Scan chains | 8, through the top and P0 to P3 | 8 chains, 10,911 flops, shift simulation passes | final netlists of `top-route-19` and `corr-route-12` |
| ECO partition setup, extracted | met | +0.005 ns at slow (sign-off, max RC); the same stages gave +0.000 ns in `corr-eco-19` and -0.017 ns (missed) in `corr-eco-20`; +0.037 ns with the sizing stage (`corr-eco-21`); -2.266 ns in `corr-eco-13` | `corr-eco-18` sign-off; `corr-eco-19` slack check; `clean-signoff-1`; `corr-eco-21` sign-off |
| ECO partition hold, every mode and corner | met | +0.088 ns | `corr-eco-18` sign-off |
| ECO netlist against the patched RTL | equivalent | equivalent (with `scan_en` at 0) | `corr-eco-18` sign-off |
| Size of the ECO | recorded | 2,050 cells added, 490 removed, 455 resized, 1,415 moved; 6,721 nets with new pins, every net routed again; 3 diodes by the antenna stage | `corr-eco-18` stage reports |
| ECO DRC, LVS and antennas | clean | clean, and no router violation | `corr-eco-18` sign-off |
| ECO partition mutants, all | 85% | 93.3% by the design's own bench | `corr-eco-18` sign-off |
| ECO partition static IR drop and power | 1.5%; none given | passes; 13.87 mW | `corr-eco-18` sign-off |
| Top around the ECO partition | met | setup +0.092 ns at slow, hold +0.041 ns at fast; no pin over the electrical limits | `top-eco-4` sign-off (SIGNOFF PASS) |
| Flat timing after the ECO, both modes, slow and fast | met | setup +0.006 ns at slow, hold +0.041 ns at fast; clock level skew 0.534 ns, pin spread 0.072 ns | flat timing, `top-route-19` with `corr-eco-18` |
| Scan chains after the ECO | 8 | 8 chains, 11,507 flops, shift simulation passes | final netlists of `top-route-19` and `corr-eco-18` |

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
