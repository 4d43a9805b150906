# Burgee-SMG

Burgee-SMG is the joint-detection system-matrix generator of a TD-SCDMA
handset modem. For every timeslot it builds the combined responses of up to 16
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the joint detector's Cholesky unit factors. It is one flat block,
`burgee_smg`, in the sky130 high-density library with ten SRAM macros, closed
at 76.8 MHz at ss, 1.60 V, 100 C, with five systolic multiply-accumulate
elements.

![Final layout of release 2.0 (run P): response SRAMs in the west, the element chain in the centre, the Gram banks in two columns 160 um apart in the east with the banks' logic in the channel between them](doc/images/routed_run_p.png)

Release 2.0 is commit 8bf9ba7, an all-layer respin of release 1.2:
`ring_clk` on met4, change request C1 and a job check from registers in the
RTL, the Gram columns 160 um apart with the banks' logic between them, layer
parasitics fitted to sign-off's extraction, hold repair with setup margin,
trunk nets that take antenna diodes routed again from met3, and a stage for
SRAM read nets routed round a reserved band. Its design files are those of
4556bef; 8bf9ba7 adds that commit's sign-off record (`runs/signoff.csv`) and
documents only. The record comes from `make signoff SIGNOFF_ARGS=--record` in
a clean checkout of 4556bef with a fresh build folder: SIGNOFF PASS with 30
checks passed, and every one of the project's checks passed, the rule check
with 0 clock-trunk shapes below met3 (run record "Revision 2.0", release
run). The release bars need the record in the commit, so they are judged at
8bf9ba7: `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
8bf9ba7, with a fresh build folder, ended in SIGNOFF PASS with 31 checks
passed, and every project check passed on its database (run record
"Revision 2.0", release bars). `runs/signoff.csv` holds
the record run's rows.

Release 1.3 is commit 44b0414, an open metal revision of release 1.2 for
change request C1: the reject count of STATUS holds at 31. Its `make
eco-signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit
ended in SIGNOFF PASS with 31 checks passed, the frozen check finding
release 1.2's base layers, pins, pin order and outline unchanged, and the
project's checks failing only on release 1.2's listed miss (run record
"Metal ECO for change request C1"). Its wires and vias changed on li1,
mcon, met1, via, met2, via2 and met3.

Release 1.2 is commit f6ab344, an open release. `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit (run J's
release run, run record "Closure run J") ended in SIGNOFF PASS with 30
checks passed: setup and hold met in every mode at ss and ff, routing,
antennas, the rule deck, LVS and IR drop clean, and the committed views
equal to the rebuilt ones. Of the project's own checks every one passed
but the rule check, which finds one clock-trunk shape below met3, the via
onto `ring_clk`'s met2 pin, so `make signoff` ended with `failed:
check-rules`. That miss is listed in `signoff/pending` with its attempts.
The RTL is frozen (run record "RTL freeze and outline"), and so is the
outline.

## Targets and results

Figures name their run. Run J's come from its release run, `make
signoff SIGNOFF_ARGS=--record` in a clean checkout of f6ab344
(`runs/signoff.csv` holds that run's `burgee_smg` rows, and release 1.3's
release run added the `burgee_smg-eco1` rows); run G's from the release run
of release 1.1 at 4021666. Release 1.3's figures, where they differ from
release 1.2's, are in the last row.

| target | limit | measured | run |
| --- | --- | --- | --- |
| release 2.0: setup at ss, hold at ff, every mode | WNS >= 0 | +0.069 ns setup, +0.076 ns hold | Revision 2.0, release run |
| release 2.0: clock insertion, skew, extracted | 4.0 ns, 0.7 ns | 3.827 ns, 0.669 ns | Revision 2.0, release run |
| release 2.0: manufacturability rules (project check) | as below | pass, 0 clock-trunk shapes below met3 | Revision 2.0, release run |
| release 2.0: global route overflow | none | 0 at the first route after the tree and at the routing stage's route | Revision 2.0, run P (same stages as the release run) |
| release 2.0: utilization, cells, IR drop | 44%, at most 72,000, 3% | 44.21% at the floorplan, 36,966 from synthesis and scan (48,983 placed), 0.04% | Revision 2.0, release run |
| core clock at ss_100C_1v60, func and ring | 13.02 ns, WNS >= 0 | +0.003 ns in every mode (run G: -0.026 ns on 2 endpoints) | Closure run J |
| hold, every mode, ss, tt and ff | WNS >= 0 | met in every mode at every corner (+0.045 ns worst) | Closure run J |
| slot cycles scaled to six elements | at most 3,465 | 3,399 (4,079 cycles at five elements) | sign-off bench |
| elements | 5 to 7 | 5 | Trial synthesis and element count |
| placed cells (no fill or taps) | about 36,000, at most 72,000 | 36,873 from synthesis and scan; 50,242 placed, with 405 spare cells and 3,252 diodes | Closure run J |
| utilization at the floorplan | 44% | 44.19% (cells at scan area, taps, macros); 47.48% at the end | Closure run J |
| outline | 3:2, die area 5.870 to 5.876 mm2 | core 2,941.24 x 1,961.12 um, die 2,963.32 x 1,982.88 um | RTL freeze and outline |
| bench coverage | 90% lines and branches | 99.6% lines, 99.1% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors listed in the verification manual) | sign-off mutants, in CI |
| clock insertion, skew at ss | 4.0 ns, 0.7 ns | 3.964 ns, 0.630 ns on the extracted layout (maximum rules at ss) | Closure run J |
| clock slew at tt, port skew | 150 ps, 0.5 ns | both pass | Closure run J |
| global route overflow | none | 404 at the first route after the tree (met4 at the Gram row channels), 61 routing cells after the routing stage's own route, which the router took | Closure run J |
| detailed routing | no violation | 0 after the routing stage, the trunk stage and the antenna rounds; sign-off's routing check passes | Closure run J |
| antennas | none | none | Closure run J |
| LVS | clean | clean (SRAMs as black boxes) | Closure run J |
| rule deck | clean | 0 markers over the KLayout rule deck | Closure run J |
| equivalence, gate simulation, crossings, structure | pass | pass | Closure run J |
| static IR drop | 3% a rail | 0.04% (0.737 mV) worst; power 137.8 mW in the sign-off workload, an estimate | Closure run J |
| slew and capacitance | Liberty and SDC limits | pass | Closure run J |
| manufacturability rules (project check) | reserved tracks, trunk layers, padding, met5 | reserved tracks, padding, met5 and macro lanes pass; 1 clock-trunk shape below met3 fails, the via onto `ring_clk`'s met2 pin (run G: 4,421) | Closure run J |
| scan shift on the final database (project check) | every chain | 8 chains passed | Closure run J |
| release 1.3: metal-only ECO for change request C1 | base layers, pins, outline kept; no cell added, removed, resized or moved; the nets that the ECO's record states | 0 changes to each; 0 cells; 12 nets routed again (at most 12); slack, clock, scan and rule figures as release 1.2's | Metal ECO for change request C1, release run |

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
| `make route`, `make eco`, `make final`, `make gds` | routing (clock trunks first, from met3), two ECO rounds on the routed database, the trunk stage and the antenna rounds, the read-net stage (SRAM output nets routed round a reserved band), final database and GDS |
| `make views` | the LEF abstract, Liberty at three corners and SDC by mode into `views/`, and the GDS, netlist and SPEF at three corners into `build/views` |
| `make check-abstract` | the KLayout check of the LEF abstract (`check-abstract-spoiled` shows it failing) |
| `make signoff` | every stage, the views into `build/views`, then the sign-off command and the project's own checks |
| `make check-hold-cells` | setup slack at ss through every hold buffer of the final database, extracted; fails under 0.1 ns (`check-hold-cells-spoiled` shows it failing) |
| `make gram-paths`, `make route-overflow`, `make detours` | records: the Gram write-data paths and register distances at global route, the overflow of both global routes by layer and region, and guided against routed length of the nets on the 100 worst paths before the first ECO round |
| `make layer-rc RC_BUILD=...` | `flow/layer_rc.tcl`, the layer parasitics for ss and ff fitted to the first ECO round's extraction of a routed build |
| `make ci` | the CI checks |

`build/` holds every generated file and can be removed at any time. Stages
are redone when the content of their inputs changes. In run J's release run,
on 8 threads with a second flow run beside it, the flow took 1
hour 31 minutes to the GDS (global route 13 minutes, detailed routing 5 and
12, the ECO rounds 24 and 12, the trunk stage 2 and 9, the antenna rounds 3
and 3), the views and the sign-off command 25 minutes, and the project's
checks 9. `DR_END_ITER` lowers the router's bound of 30
iterations. `make signoff` runs every check whatever the ones before gave,
and fails at the end if any failed; `SIGNOFF_ARGS=--record` writes the run's
figures to `runs/signoff.csv`. At a fixed thread count the flow repeats
exactly: run J's release run reproduced the figures of the stages
run by hand before it, and its rebuilt check found the views built by hand
equal to its own.

## Releases

Every release is rebuilt from its own commit, in a clean checkout with the
lock beside it, by one make command that runs the whole flow and then
sign-off:

| release | commit | command |
| --- | --- | --- |
| 2.0 | 8bf9ba7 | `make signoff SIGNOFF_ARGS=--release` (the record run was `make signoff SIGNOFF_ARGS=--record` at 4556bef, the same design files) |
| 1.3 | 44b0414 | `make eco-signoff SIGNOFF_ARGS=--record` |
| 1.2 | f6ab344 | `make signoff SIGNOFF_ARGS=--record` |
| 1.1 | 4021666 | `make signoff SIGNOFF_ARGS=--record` |
| 1.0 | cad75d3 | `make signoff SIGNOFF_ARGS=--record` |

The metal-ECO targets of revision 1.3 (`eco/eco.mk`: `make eco-rtl`,
`eco-bench`, `eco-layout`, `eco-views`, `eco-signoff`, and the records
`eco-paths` and `eco-image`) build that revision at 44b0414. At later
commits, whose RTL holds change request C1, they stop with a message; the
ECO scripts and the frozen configuration stay for a next metal revision,
which brings its own patch and spare-gate choice.

Release 1.3 is commit 44b0414, an open metal revision of release 1.2, for
change request C1 of the design review: STATUS bits 7:3 count the jobs
rejected since the core reset and hold at 31, where release 1.2 wrapped at
32 and read 0. The frozen design's RTL and scripts are unchanged, so `make`
still builds release 1.2's final database; the RTL, model, bench and manual
changes are the patch `eco/reject_saturate.patch`, which `make eco-rtl`
applies to a copy. The ECO (`eco/metal_eco.tcl`) joins five spare gates of
cluster 33 on release 1.2's final database and routes 12 nets again, with no
cell added, removed, resized or moved. `make eco-signoff
SIGNOFF_ARGS=--record` ran once, in a fresh clone of 44b0414 with an empty
build folder and the lock beside it (1 hour 56 minutes; the flow on 8
threads, whose final DEF and netlist equal release 1.2's release run's):

- the sign-off command, with the revision's own configuration
  `signoff/burgee_smg_eco1.toml`, ended in SIGNOFF PASS (31 checks passed;
  levels, faults and record not applicable). Frozen: base layers, pins, pin
  order and outline 0 changes; goals: 0 cells added, removed, resized or
  moved, 12 nets routed again. Setup and hold in every mode at ss and ff,
  routing, antennas, the rule deck, LVS, IR drop and equivalence with the
  patched RTL passed; the rebuilt LEF abstract and SDCs equal release 1.2's,
  and the Liberty views equal `views/eco1`.
- the project's checks on the ECO's database passed (clock, scan shift,
  abstract, four-state on the patched RTL, the bench's `reject_hold` run on
  the ECO's netlist, and the same run failing on the frozen RTL) except the
  rule check, which finds release 1.2's one trunk shape at `ring_clk`'s pin
  (`signoff/pending`, row `trunk_rule`). Revision 1.3 adds no miss.
- masks: the wiring of 12 nets changed, on li1 (via pads only), mcon, met1,
  via, met2, via2 and met3; every cell and fill cell stands as in 1.2.

What the block's users get in 1.3: release 1.2's LEF abstract and SDCs in
`views/`, the revision's Liberty views in `views/eco1`, the interface
manual's table of STATUS by revision in the patched manual (`make eco-rtl`
writes it to `build/eco1/tree/doc/interface.rst`), and the spare cells still
free in the integration notes, section Spare cells. The commits after
44b0414 add `runs/signoff.csv` from that run, the records and the
documents, and the scripts that made the records.

Release 1.2 is commit f6ab344, an open release. Its flow answers run G's
findings (design review rows R44 to R52): the clock trunks are routed first
from met3 and held, leaf balance takes delay cells and goes ahead of clock
gates, repair holds data nets to 0.8 ns, the ECO keeps a margin taken from
its measured gap, and antenna rounds follow the trunk stage. `make signoff
SIGNOFF_ARGS=--record` ran once, in a fresh clone of f6ab344 with an empty
build folder and the lock beside it, on 8 threads. The sign-off command
ended in SIGNOFF PASS (30 checks passed; frozen, levels, faults and record
not applicable), and the project's checks passed apart from the rule
check. The one miss, listed in `signoff/pending` at that commit with its
attempts:

- the clock-trunk layer rule in the project's rule check, 1 shape below
  met3, the via onto `ring_clk`'s met2 pin (run G: 4,421). A met4 pin for
  `ring_clk` (run K of run record "Closure run J") left no shape at the
  port, but its layout missed setup by 0.169 ns, kept one net over the
  antenna rule and had 17 trunk shapes on two other nets, so it is not in
  the flow. The pins are part of the base layers that the metal revisions
  of 1.2 keep.

The commits after f6ab344 add `runs/signoff.csv` from that run, the
records and documents, the view headers without the database's path (the
views' contents are unchanged), the ECO's sign-off target, and the met4
attempt in the pending row. What the block's users get:

- `views/`: the LEF abstract, Liberty at ss, tt and ff, and the SDC of each
  mode, from the release run's final database (the GDS, netlist and SPEFs
  are not committed, and `make views` builds them into `build/views`);
- `doc/integration.rst` and `doc/scan.rst`: the integration and test notes;
- `doc/implementation.rst`, section Known risks: the plan's five risks.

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
