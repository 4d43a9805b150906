# Burgee-SMG

Burgee-SMG is the joint-detection system-matrix generator of a TD-SCDMA
handset modem. For every timeslot it builds the combined responses of up to 16
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the joint detector's Cholesky unit factors. It is one flat block,
`burgee_smg`, in the sky130 high-density library with ten SRAM macros, closed
at 76.8 MHz at ss, 1.60 V, 100 C, with five systolic multiply-accumulate
elements.

![Routed layout (run B): response SRAMs in the west, the element chain in the centre, Gram banks in the east; fill cells left out](doc/images/routed.png)

The block is not signed off. The RTL is frozen (run record "RTL freeze and
outline"), and `make signoff` has run end to end on the full design: the
flow from synthesis to GDS, the sign-off command and the project's own
checks. The clock tree meets its insertion and skew limits on the placement
estimate, and the function, logic, constraint, power, scan and four-state
checks pass. Routing does not
converge yet: global routing leaves 864 overflows after the clock tree, and
the detailed router is stopped after one pass with its violations still in
the layout, so the routing, rule-deck and timing checks of the sign-off run
fail. Open items are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, func | 13.02 ns, WNS >= 0 | -0.218 ns after the clock tree (placement parasitics); -23.927 ns signed off on the routed layout | Routed design, run B |
| hold, every mode, ss and ff | WNS >= 0 | func -0.537 ns at ss (scan inputs); shift and capture -1.573 ns at ss, from ring_rst_n and ring_din into the ring registers | Routed design, run B |
| slot cycles scaled to six elements | at most 3,465 | 3,399 (4,079 cycles at five elements) | sign-off bench |
| elements | 5 to 7 | 5 | Trial synthesis and element count |
| placed cells (sign-off count, no fill or taps) | about 36,000, at most 72,000 | 36,873 synthesized, 48,339 placed | Routed design, run B |
| utilization at the floorplan | 44% | 44.04% (cells at scan area, taps, macros) | RTL freeze and outline |
| outline | 3:2 | core 2,941.24 x 1,961.12 um, die 2,963.32 x 1,982.88 um | RTL freeze and outline |
| bench coverage | 90% lines and branches | 99.6% lines, 99.1% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors listed in the verification manual) | sign-off mutants, in CI |
| clock insertion, skew at ss | 4.0 ns, 0.7 ns | 3.947 ns, 0.271 ns on the placement estimate; 4.475 ns and 1.141 ns (over both) on the routed layout | Clock tree within its insertion limit; Routed design, run B |
| global route overflow | none | 0 after placement with the blockage; 864 after the clock tree | Placement blockage over the Gram columns; Routed design |
| detailed routing | no violation | 52,179 after the one pass run | Routed design, run B |
| rule deck, LVS | clean | 8,895 deck markers; LVS 82 opens and 1,601 shorts | Routed design, run B |
| equivalence, netlist to RTL, gate simulation | pass | pass (rtl: 362 of 19,950 points on random cycles) | Routed design, run B |
| scan shift through every chain | pass | 8 chains passed | Routed design, run B |
| static IR drop | 3% a rail | not judged: 120 supply pins of probe cells cut off the grid; power 131.8 mW | Routed design, run B |
| manufacturability rules on the routed block | clean | reserved tracks, padding, met5 and macro lanes clean; 2,652 trunk shapes on met2 | Routed design, run B |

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
| `make route`, `make final`, `make gds` | routing, final database and GDS |
| `make signoff` | every stage, then the sign-off command and the project's own checks |
| `make ci` | the CI checks |

`build/` holds every generated file and can be removed at any time. Stages
are redone when the content of their inputs changes. From an empty `build/`,
`make signoff` takes about two hours on 8 threads: about 70 minutes of flow
and 46 minutes of sign-off, most of it the rule deck. It runs every check
whatever the ones before gave, and fails at the end if any failed.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.
