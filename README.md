# Burgee-SMG

Burgee-SMG is the joint-detection system-matrix generator of a TD-SCDMA
handset modem. For every timeslot it builds the combined responses of up to 16
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the joint detector's Cholesky unit factors. It is one flat block,
`burgee_smg`, in the sky130 high-density library with ten SRAM macros, closed
at 76.8 MHz at ss, 1.60 V, 100 C, with five systolic multiply-accumulate
elements.

![Final layout (run E): response SRAMs in the west, the element chain in the centre, Gram banks in the east with their buses' buffers in the rows along the channels, the Gram read port in the east strip](doc/images/routed_run_e.png)

The block is not signed off, and release 1.0 is not declared yet: it waits
for a `make signoff` from a clean checkout of this state, which has not been
run (the figures below come from `make signoff` on run E's own build). A second run of the sign-off command on the same database,
after the pending list had been brought up to date, ended in SIGNOFF OPEN:
29 checks passed, the record among them, and slack and electrical are open.
The RTL is frozen (run record
"RTL freeze and outline"), and so is the outline. Run E of run record
"Closure runs D and E" is the final layout: rows in the Gram channels under a
soft blockage, clock leaves of at most 120 um, and two ECO rounds on
sign-off's extraction rules. Its router, rule deck, LVS, antenna, clock and
hold checks pass for the first time. Still open: setup at ss, 0.272 ns short
on 12 Gram write-data endpoints; 19 slew and 2 capacitance misses; and the
clock tree's insertion delay and skew (4.372 and 0.708 ns against 4.0 and
0.7 ns) and the clock-trunk layer rule in the project's own checks.

## Targets and results

Figures name their run. Run E's come from commit cd1f118 (the flow of
this commit; the views and `runs/signoff.csv` are from the same run) and
`make signoff SIGNOFF_ARGS=--record` on its final database; run C's from
commit fd5b328.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, func and ring | 13.02 ns, WNS >= 0 | -0.272 ns on 12 endpoints (1.047 ns in all), crossbar to the Gram write data | Closure run E |
| hold, every mode, ss, tt and ff | WNS >= 0 | met in every mode at every corner | Closure run E |
| slot cycles scaled to six elements | at most 3,465 | 3,399 (4,079 cycles at five elements) | sign-off bench |
| elements | 5 to 7 | 5 | Trial synthesis and element count |
| placed cells (no fill or taps) | about 36,000, at most 72,000 | 37,079 from synthesis and scan; 47,340 placed, with 405 spare cells and 3,454 diodes | Closure run E |
| utilization at the floorplan | 44% | 44.19% (cells at scan area, taps, macros); 46.51% at the end | Closure run E |
| outline | 3:2, die area 5.870 to 5.876 mm2 | core 2,941.24 x 1,961.12 um, die 2,963.32 x 1,982.88 um | RTL freeze and outline |
| bench coverage | 90% lines and branches | 99.6% lines, 99.1% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors listed in the verification manual) | sign-off mutants, in CI |
| clock insertion, skew at ss | 4.0 ns, 0.7 ns | 4.372 ns, 0.708 ns on the extracted layout (4.298 ns, 0.256 ns on placement parasitics) | Closure run E |
| clock slew at tt, port skew | 150 ps, 0.5 ns | both pass | Closure run E |
| global route overflow | none | 0 on every layer after the clock tree and every repair | Closure run E |
| detailed routing | no violation | 0 after ten iterations and after each ECO round; sign-off's routing check passes | Closure run E |
| antennas | none | none | Closure run E |
| LVS | clean | clean (SRAMs as black boxes) | Closure run E |
| rule deck | clean | 0 markers over 236 KLayout rules; the GDS holds every shape and cell of the database | Closure run E |
| equivalence, gate simulation, crossings, structure | pass | pass | Closure run E |
| static IR drop | 3% a rail | 0.04% (0.737 mV on VSS) worst, every supply pin on the grid; power 136.0 mW in the sign-off workload, an estimate | Closure run E |
| slew and capacitance | Liberty and SDC limits | 19 slew misses at ss (1.889 ns on scan-enable pins); 2 Gram read pins at 29.19 and 28.73 fF against 27.56 fF | Closure run E |
| manufacturability rules (project check) | reserved tracks, trunk layers, padding, met5 | reserved tracks, padding, met5 and macro lanes pass; 4,620 clock-trunk shapes below met3 fail | Closure run E |
| scan shift on the final database (project check) | every chain | 8 chains passed | Closure run E |

Run records are in `runs/`, with a table of every run in `runs/README.rst`.

## Documents

- `doc/specification.rst`: the design, its schedule, memories, clocks and resets
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/implementation.rst`: floorplan, power grid, manufacturability rules and flow
- `doc/scan.rst`, `doc/clock_route.rst`: scan chains, clock tree and routing
- `doc/integration.rst`: views, pins, supplies, reserved tracks, clock and reset hookup
- `doc/verification.rst`: the testbench runs and what each covers
- `doc/checks.rst`: the project's own checks beside the sign-off command
- `doc/design_review.rst`: the review findings and the test or run that covers each

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the model's
test, the sign-off command's lock, design, bench, coverage and mutant checks,
the four-state reset simulation, the flow through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, and the floorplan, utilization and padding checks, each with a
spoiled input where the check is the project's own.

| target | builds |
| --- | --- |
| `make synth` | synthesized netlist, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, power grid and scan flops |
| `make place` | global and detailed placement with repair, `build/flow/7_placed.odb` |
| `make stitch` | eight scan chains, `build/flow/8_stitched.odb` |
| `make cts` | clock tree with setup and hold repair, `build/flow/9_cts.odb` |
| `make route`, `make eco`, `make final`, `make gds` | routing, two ECO rounds on the routed database, final database and GDS |
| `make views` | the block's views in `views/`: GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC by mode |
| `make check-abstract` | the KLayout check of the LEF abstract (`check-abstract-spoiled` shows it failing) |
| `make signoff` | every stage, the views into `build/views`, then the sign-off command and the project's own checks |
| `make ci` | the CI checks |

`build/` holds every generated file and can be removed at any time. Stages
are redone when the content of their inputs changes. In runs D and E, on 8
threads and with the other run beside it, synthesis to the stitched scan
chains took about 4 minutes, the clock tree about 2, global routing 7, the
detailed router 23 (ten iterations), the two ECO rounds 17 and 7, and the
final stage and GDS 2. `DR_END_ITER` lowers the router's bound of 30
iterations. The sign-off command took about 26 minutes, most of
it in the rule deck. `make signoff` runs every check whatever the ones before
gave, and fails at the end if any failed; `SIGNOFF_ARGS=--record` writes the
run's figures to `runs/signoff.csv`.

## Release 1.0

Release 1.0 is not declared. It is planned as an open release: a `make
signoff` from a clean checkout whose sign-off command ends in SIGNOFF OPEN,
with every miss listed in `signoff/pending` with its best figure and its
cause (`signoff run signoff/burgee_smg.toml --release` cannot pass while any
is open), and figures that match this README. What the block's users get is
in place:

- `views/`: the GDS, netlist and SPEFs (compressed), the LEF abstract, Liberty
  at ss, tt and ff, and the SDC of each mode, all from run E's final database
  and compared by sign-off with views built afresh;
- `doc/integration.rst` and `doc/scan.rst`: the integration and test notes;
- `doc/implementation.rst`, section Known risks: the plan's five risks, each
  with run E's figure.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.
