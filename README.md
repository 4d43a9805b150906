# Burgee-SMG

Burgee-SMG is the joint-detection system-matrix generator of a TD-SCDMA
handset modem. For every timeslot it builds the combined responses of up to 16
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the joint detector's Cholesky unit factors. It is one flat block,
`burgee_smg`, in the sky130 high-density library with ten SRAM macros, closed
at 76.8 MHz at ss, 1.60 V, 100 C, with five systolic multiply-accumulate
elements.

![Final layout (run G): response SRAMs in the west, the element chain in the centre, Gram banks in the east with their buses' buffers in the rows along the channels, the Gram read port in the east strip](doc/images/routed_run_g.png)

Release 1.1 is commit 4021666, an open release: `make signoff` at that
commit, in a clone that had built the flow from a clean checkout (see
Releases below), ended in SIGNOFF OPEN (28 checks passed, slack open), and
every miss was listed in `signoff/pending` at that commit with its
best figure, its cause and its attempts. The block is not signed off: setup
at ss is 0.026 ns short on 2 of 13,559 endpoints, and the project's rule
check still finds 4,421 clock-trunk shapes below met3. Everything else
passes: routing, the rule deck, LVS, antennas, hold in every mode and
corner, slew and capacitance, clocks, IR drop, and the project's clock
insertion and skew (3.919 and 0.621 ns against 4.0 and 0.7 ns),
utilization, scan, four-state, floorplan and abstract checks. The RTL is
frozen (run record "RTL freeze and outline"), and so is the outline. Run G
of run record "Closure run G" is the final layout.

## Targets and results

Figures name their run. Run G's come from its release run, `make signoff
SIGNOFF_ARGS=--record` at commit 4021666 (the views and
`runs/signoff.csv` are from the same run); run F's from commit cad75d3.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, func and ring | 13.02 ns, WNS >= 0 | -0.026 ns on 2 endpoints (0.036 ns in all): a crossbar clock gate's enable and one Gram write-data pin (run F: -0.286 ns on 6) | Closure run G |
| hold, every mode, ss, tt and ff | WNS >= 0 | met in every mode at every corner (+0.052 ns worst) | Closure run G |
| slot cycles scaled to six elements | at most 3,465 | 3,399 (4,079 cycles at five elements) | sign-off bench |
| elements | 5 to 7 | 5 | Trial synthesis and element count |
| placed cells (no fill or taps) | about 36,000, at most 72,000 | 37,077 from synthesis and scan; 47,778 placed, with 405 spare cells and 3,518 diodes | Closure run G |
| utilization at the floorplan | 44% | 44.19% (cells at scan area, taps, macros); 46.56% at the end | Closure run G |
| outline | 3:2, die area 5.870 to 5.876 mm2 | core 2,941.24 x 1,961.12 um, die 2,963.32 x 1,982.88 um | RTL freeze and outline |
| bench coverage | 90% lines and branches | 99.6% lines, 99.1% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors listed in the verification manual) | sign-off mutants, in CI |
| clock insertion, skew at ss | 4.0 ns, 0.7 ns | 3.919 ns, 0.621 ns on the extracted layout (maximum rules at ss) | Closure run G |
| clock slew at tt, port skew | 150 ps, 0.5 ns | both pass | Closure run G |
| global route overflow | none | 0 on every layer after the clock tree and every repair | Closure run G |
| detailed routing | no violation | 0 after eight iterations and after each ECO round; sign-off's routing check passes | Closure run G |
| antennas | none | none | Closure run G |
| LVS | clean | clean (SRAMs as black boxes) | Closure run G |
| rule deck | clean | 0 markers over the KLayout rule deck; the GDS holds every shape and cell of the database | Closure run G |
| equivalence, gate simulation, crossings, structure | pass | pass | Closure run G |
| static IR drop | 3% a rail | 0.04% (0.737 mV) worst, every supply pin on the grid; power 135.7 mW in the sign-off workload, an estimate | Closure run G |
| slew and capacitance | Liberty and SDC limits | pass | Closure run G |
| manufacturability rules (project check) | reserved tracks, trunk layers, padding, met5 | reserved tracks, padding, met5 and macro lanes pass; 4,421 clock-trunk shapes below met3 fail (run F: 4,845) | Closure run G |
| scan shift on the final database (project check) | every chain | 8 chains passed | Closure run G |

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
| `make route`, `make eco`, `make final`, `make gds` | routing (clock trunks first, from met3), two ECO rounds on the routed database and the trunk stage, final database and GDS |
| `make views` | the LEF abstract, Liberty at three corners and SDC by mode into `views/`, and the GDS, netlist and SPEF at three corners into `build/views` |
| `make check-abstract` | the KLayout check of the LEF abstract (`check-abstract-spoiled` shows it failing) |
| `make signoff` | every stage, the views into `build/views`, then the sign-off command and the project's own checks |
| `make eco-rtl`, `make eco-bench`, `make eco-layout` | the reject-count change request: patched sources in `build/eco1`, its bench run, and the metal-only ECO on the final database (`eco/eco.mk`) |
| `make ci` | the CI checks |

`build/` holds every generated file and can be removed at any time. Stages
are redone when the content of their inputs changes. In the release run of
run G, on 8 threads and with a second run of the flow beside it for most of
the time, synthesis to the stitched scan chains took about 4 minutes, the
clock tree 2, global routing 8, the detailed router 23 (eight iterations),
the two ECO rounds 25 and 7, and the final stage and GDS 2; the views took
4 minutes, the sign-off command about 29 minutes, most of it in the rule deck, and
the project's checks about 5. `DR_END_ITER` lowers the router's bound of 30
iterations. `make signoff` runs every check whatever the ones before gave,
and fails at the end if any failed; `SIGNOFF_ARGS=--record` writes the run's
figures to `runs/signoff.csv`. At a fixed thread count the flow repeats
exactly: a second clean clone of the flow reproduced every stage report of
run G's release run through the final stage, and its sign-off figures.

## Releases

Release 1.2 is being prepared and is not declared. The flow at commit
60699e4 answers run G's findings (design review rows R44 to R51, run record
"Closure run I"): the clock trunks are routed first from met3 and held,
leaf balance takes delay cells and goes ahead of clock gates, repair holds
data nets to 0.8 ns, and the ECO keeps a margin taken from its measured gap.
Run I built that flow's final database in parts (the stages through global
route with `make`, the later ones by hand in a copy of the checkout, and the
trunk stage's last version on a copy of its second ECO round). On it setup
and hold are met in every mode at ss and ff, the project's rule check finds
one clock-trunk shape below met3 (the via onto `ring_clk`'s met2 pin), and
the clock check gives 3.964 and 0.630 ns; sign-off's antenna check fails on
24 nets that the trunk stage routes again without antenna repair, and its
rule deck was not run. The pending list carries both. The clean-checkout
release run has not been made: the flow now takes about three hours on 8
threads (global route 26 minutes, detailed routing 8 and 19, the ECO rounds
33 and 20) and the sign-off about 40 minutes. The views in `views/` are
still run G's.

Release 1.1 is commit 4021666, an open release. `make signoff
SIGNOFF_ARGS=--record` at that commit ended in SIGNOFF OPEN: 28 checks
passed, slack open, and lock, frozen, levels, faults and record not applicable. The clone
that ran it was made at d2be909, brought to eac8b65 (which changes only the
ECO script) before its ECO stage, and to 4021666 (views and pending list)
before the sign-off; make redid every stage whose inputs those commits
changed and kept the rest, whose inputs are the same in content. The lock
check was not applicable in that run, because the clone's folder had no
lock beside it; `signoff lock` in the same clone, with a copy of the lock
beside it, passed. A second clean clone, made at eac8b65 (the same flow) and
built from synthesis to the GDS, was brought to f0c9065 (views, pending list
and documents) and its `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF
OPEN with 29 checks passed, the lock and the 12 committed views included,
the same `runs/signoff.csv`, and the same result of the project's checks. The misses were listed in `signoff/pending` at that commit with their
best figure, what limits them and each attempt's record, and `signoff run
signoff/burgee_smg.toml --release` cannot pass while any is open:

- setup at ss, -0.026 ns on 2 endpoints (five attempts: runs C, D, E, F and
  G);
- the clock-trunk layer rule in the project's rule check, 4,421 shapes
  below met3 (three attempts: the lanes of run record "Closure run F", taken
  out again, the climbs of run G, kept, and the delay cells of trial H in
  run record "Closure run G", 3,655 shapes on the routed database against
  run G's 4,217, not yet in the flow).

The commits after 4021666 change only the documents, the records and the
wording of the pending list's two rows (sign-off's figures in place of the
flow's, and trial H as the trunk rule's third attempt). What the block's users get:

- `views/`: the LEF abstract, Liberty at ss, tt and ff, and the SDC of each
  mode, all from run G's final database and compared by the release run's
  sign-off with views built afresh (the GDS, netlist and SPEFs are not
  committed, and `make views` builds them into `build/views`);
- `doc/integration.rst` and `doc/scan.rst`: the integration and test notes;
- `doc/implementation.rst`, section Known risks: the plan's five risks, each
  with run G's figure.

Release 1.0 is commit cad75d3, an open release of run F: SIGNOFF OPEN with
29 checks passed and setup at ss 0.286 ns short on 6 endpoints, the
project's clock check missing its limits (4.364 and 0.705 ns) and the trunk
rule at 4,845 shapes (run record "Closure run F").

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.
