# Burgee-SMG

Burgee-SMG is the joint-detection system-matrix generator of a TD-SCDMA
handset modem. For every timeslot it builds the combined responses of up to 16
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the joint detector's Cholesky unit factors. It is one flat block,
`burgee_smg`, in the sky130 high-density library with ten SRAM macros, closed
at 76.8 MHz at ss, 1.60 V, 100 C, with five systolic multiply-accumulate
elements.

![Final layout (run F): response SRAMs in the west, the element chain in the centre, Gram banks in the east with their buses' buffers in the rows along the channels, the Gram read port in the east strip](doc/images/routed_run_f.png)

Release 1.0 is commit cad75d3, an open release: `make signoff` from a clean
checkout of that commit ended in SIGNOFF OPEN (29 checks passed, slack
open), and every miss is listed in
`signoff/pending` with its best figure, its cause and its attempts. The block
is not signed off: setup at ss is 0.286 ns short on 6 Gram write-data
endpoints, and the project's own checks miss the clock tree's insertion delay
and skew (4.364 and 0.705 ns against 4.0 and 0.7 ns) and the clock-trunk layer rule
(4,845 shapes below met3). Everything else passes: routing, the rule
deck, LVS, antennas, hold in every mode and corner, slew and capacitance,
clocks, IR drop, and the project's utilization, scan, four-state, floorplan
and abstract checks. The RTL is frozen (run record "RTL freeze and outline"),
and so is the outline. Run F of run record "Closure run F" is the final
layout; the release run repeats it from a clean checkout.

## Targets and results

Figures name their run. Run F's come from the release run of run record
"Closure run F", `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit cad75d3 (the views and `runs/signoff.csv` are from the same run);
run E's from commit cd1f118.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, func and ring | 13.02 ns, WNS >= 0 | -0.286 ns on 6 endpoints (1.052 ns in all), crossbar to the Gram write data | Closure run F |
| hold, every mode, ss, tt and ff | WNS >= 0 | met in every mode at every corner (+0.030 ns worst) | Closure run F |
| slot cycles scaled to six elements | at most 3,465 | 3,399 (4,079 cycles at five elements) | sign-off bench |
| elements | 5 to 7 | 5 | Trial synthesis and element count |
| placed cells (no fill or taps) | about 36,000, at most 72,000 | 37,077 from synthesis and scan; 47,596 placed, with 405 spare cells and 3,451 diodes | Closure run F |
| utilization at the floorplan | 44% | 44.19% (cells at scan area, taps, macros); 46.57% at the end | Closure run F |
| outline | 3:2, die area 5.870 to 5.876 mm2 | core 2,941.24 x 1,961.12 um, die 2,963.32 x 1,982.88 um | RTL freeze and outline |
| bench coverage | 90% lines and branches | 99.6% lines, 99.1% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors listed in the verification manual) | sign-off mutants, in CI |
| clock insertion, skew at ss | 4.0 ns, 0.7 ns | 4.364 ns, 0.705 ns on the extracted layout (maximum rules at ss) | Closure run F |
| clock slew at tt, port skew | 150 ps, 0.5 ns | both pass | Closure run F |
| global route overflow | none | 0 on every layer after the clock tree and every repair | Closure run F |
| detailed routing | no violation | 0 after ten iterations and after each ECO round; sign-off's routing check passes | Closure run F |
| antennas | none | none | Closure run F |
| LVS | clean | clean (SRAMs as black boxes) | Closure run F |
| rule deck | clean | 0 markers over the KLayout rule deck; the GDS holds every shape and cell of the database | Closure run F |
| equivalence, gate simulation, crossings, structure | pass | pass | Closure run F |
| static IR drop | 3% a rail | 0.04% (0.737 mV) worst, every supply pin on the grid; power 136.0 mW in the sign-off workload, an estimate | Closure run F |
| slew and capacitance | Liberty and SDC limits | pass (run E: 19 slew and 2 capacitance misses) | Closure run F |
| manufacturability rules (project check) | reserved tracks, trunk layers, padding, met5 | reserved tracks, padding, met5 and macro lanes pass; 4,845 clock-trunk shapes below met3 fail | Closure run F |
| scan shift on the final database (project check) | every chain | 8 chains passed | Closure run F |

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
are redone when the content of their inputs changes. In the release run of
run F, on 8 threads from a clean checkout, synthesis to the stitched scan
chains took about 3 minutes, the clock tree 2, global routing 6, the detailed
router 22 (ten iterations), the two ECO rounds 19 and 8, and the final
stage and GDS 2; the sign-off command took 29 minutes, most of it in
the rule deck, and the project's checks 3 minutes. `DR_END_ITER` lowers the
router's bound of 30 iterations. `make signoff` runs every check whatever the
ones before gave, and fails at the end if any failed;
`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. At a
fixed thread count the flow repeats exactly: a clean checkout of run E's
state reproduced every one of run E's figures.

## Release 1.0

Release 1.0 is commit cad75d3, an open release. `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of it ended in
SIGNOFF OPEN: 29 checks passed, slack open, and frozen, levels, faults
and record not applicable. The misses are listed in `signoff/pending` with their
best figure, what limits them and each attempt's record, and
`signoff run signoff/burgee_smg.toml --release` cannot pass while any is
open:

- setup at ss, -0.286 ns on 6 Gram write-data endpoints (four attempts:
  runs C, D, E and F);
- the clock tree's insertion delay and skew in the project's clock check,
  4.364 and 0.705 ns against 4.0 and 0.7 ns (three attempts: runs B, C and E);
- the clock-trunk layer rule in the project's rule check, 4,845
  shapes below met3 (one attempt, the lanes of run record "Closure run F",
  taken out again).

The commits after cad75d3 change only the documents, the records and the
figures in the two pending rows of the project's own checks (run F's
figures in place of run E's). What the
block's users get:

- `views/`: the GDS, netlist and SPEFs (compressed), the LEF abstract, Liberty
  at ss, tt and ff, and the SDC of each mode, all from run F's final database
  and compared by the release run's sign-off with views built afresh;
- `doc/integration.rst` and `doc/scan.rst`: the integration and test notes;
- `doc/implementation.rst`, section Known risks: the plan's five risks, each
  with run F's figure.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.
