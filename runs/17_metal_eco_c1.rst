Metal ECO for change request C1
===============================

Change request C1 of the design review holds the reject count of STATUS at
31. Revision 1.3 makes it in metal and via layers only, with spare gates,
on release 1.2's final database (``eco/metal_eco.tcl``; the implementation
manual, section Metal-only ECO, gives the logic).

Gates and nets
--------------

The script takes the nearest spare cluster with all five gates free.
Cluster 33 stands 36.1 um from the count registers
``u_job_intake/reject_total[4:0]``. It uses ``spare_33_nand2``, ``spare_33_o21ai``, ``spare_33_nor2``,
``spare_33_inv`` and ``spare_33_a21oi``, and moves the four loads of the
old step net (``u_job_intake/_1414_/A``, ``_1415_/A``, ``_0854_/B`` and
``_1276_/C``) from ``u_job_intake/net4685`` to the new step net.

The 12 nets routed again are ``eco1_count_0123``, ``eco1_count_01_n``,
``eco1_count_23_n``, ``eco1_reject_n``, ``eco1_reject_step``,
``reject_count[0]`` to ``reject_count[4]``, ``spare_33_tie_lo`` and
``u_job_intake/net4685``. Every other net (47,098) was held as special
wiring while they were routed.

Run on release 1.2's database
-----------------------------

The script ran in a clone at 4bd6dda, on the final database of release
1.2's release run, on 4 threads:

::

   [INFO FLW-0314] spare_33 36.1 um from the count, free
   [INFO FLW-0313] ECO: 0 cells added, 0 removed, 0 resized, 0 moved, 12 nets routed again,
                   0 other nets changed, 0 violations, 0 antenna violations, 71 s

The same script on run J's database built by hand before the release run
gave the same figures. ``make eco-views`` then built the revision's views
from the ECO's database: the LEF abstract and the four SDCs equal release
1.2's committed ones, and the Liberty views are committed in
``views/eco1``.

Sign-off of the ECO's database, by hand
---------------------------------------

In the same clone, ``make eco-rtl eco-synth eco-gds`` and then ``signoff
run signoff/burgee_smg_eco1.toml`` with ``start`` set to the release run's
final database (6 cores). The clone's ``views/eco1`` held copies of the
views that it had built, so its rebuilt check compared those views with
themselves. The run ended in SIGNOFF FAIL with 31 checks passed and one
failed, record, because ``runs/signoff.csv`` has no row for
``burgee_smg-eco1`` until a run with ``--record``:

::

   PASS  frozen       4 of 4 items passed, 204 s
           base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   PASS  goals        12 of 12 items passed, 0 s
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12 (at most 12)
   PASS  bench        14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  slack        96 of 96 items passed, 344 s
   PASS  antenna      1 of 1 items passed, 224 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  lvs          11 of 11 items passed, 702 s
   PASS  drc          3 of 3 items passed, 1214 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for burgee_smg-eco1: run once with --record, and commit it
   figures: ... setup_slack_ns=0.002508 hold_slack_ns=0.045296 ...

Setup and hold slack equal release 1.2's (0.002508 and 0.045296 ns).

Release run of revision 1.3
---------------------------

``make eco-signoff SIGNOFF_ARGS=--record`` ran once, in a fresh clone of
44b0414 with an empty build folder and the lock beside it: the flow on 8
threads from synthesis to release 1.2's final database (89 minutes), then
the ECO, the patched RTL's synthesis, the ECO's GDS and views on 4 threads
(5 minutes), the sign-off command (20 minutes) and the project's checks (2
minutes), 1 hour 56 minutes in all. The flow's final DEF and netlist equal
release 1.2's release run's byte for byte. The ECO gave the same figures as
on release 1.2's own database (12 nets, 0 cells changed, 0 violations, 72
s). The sign-off command ended in **SIGNOFF PASS**:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  bench        14 of 14 items passed, 9 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  frozen       4 of 4 items passed, 218 s
   PASS  slack        96 of 96 items passed, 219 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  lvs          11 of 11 items passed, 702 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS burgee_smg-eco1: 31 passed; not applicable: levels, faults, record

(12 of the 31 lines shown; the other 19, from design to sdc, passed too.)
The frozen check gave base layers, pins, pin order and outline 0 changes,
and the goals 0 cells added, removed, resized or moved and 12 nets routed
again (at most 12). Setup at ss is +0.002508 ns and hold at ff +0.045296
ns, release 1.2's figures. The run wrote 17 ``burgee_smg-eco1`` rows to
``runs/signoff.csv`` beside release 1.2's, which it kept. The rebuilt check
compared the ECO's LEF abstract and four SDCs with release 1.2's committed
views and its three Liberty views with ``views/eco1``: all 8 equal.

The project's checks on the ECO's database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rules
     - fails: 1 clock-trunk shape below met3, the via onto ``ring_clk``'s
       met2 pin, as in release 1.2 (``signoff/pending``, row
       ``trunk_rule``); reserved tracks, padding, met5 and macro lanes pass
   * - clock
     - passes: 3.964 ns insertion, 0.630 ns skew at ss, as release 1.2
   * - scan
     - passes: the 8 chains of the flow's chain file shift 256 bits each
       through the ECO's netlist
   * - abstract
     - passes: 223 pins, 100 reserved groups, 10 macros
   * - four-state, on the patched RTL
     - passes: 2,249 samples, 0 unknown
   * - bench ``reject_hold`` on the ECO's final netlist
     - passes (Icarus, the kit's functional models)
   * - bench ``reject_hold`` on the frozen RTL
     - fails as it must: at cycle 2092 ``ring_dout`` reads 00 where f8
       (31 in bits 7:3) is expected

So ``make eco-signoff`` ended with ``failed: check-rules``, the one miss
that release 1.2 carries; revision 1.3 adds none. By hand, in the same
clone, the bench's ``reject_hold`` run on release 1.2's final netlist (not
the ECO's) failed at the same cycle with the same reading, so the netlist
run tells the two layouts apart.

Masks
-----

``scripts/changed_layers.py`` compared the wiring of every net in release
1.2's final DEF and the ECO's final DEF of the release run
(``runs/17_changed_layers_eco1.txt``): 12 nets differ, 5 of them new, the
special nets (the power grid) are the same, and the changed wires and vias
lie on li1 (only the pads of the vias onto the cells' pins), mcon, met1,
via, met2, via2 and met3 (one net, ``reject_count[2]``). With the frozen
check's base layers unchanged (every cell and fill cell the same and in the
same place), the masks that revision 1.3 changes are those seven
interconnect layers. The script was also run on a DEF cut off before its
NETS section, and stopped with an error.

Worst paths
-----------

``runs/17_worst_paths_eco1.txt`` holds the three worst paths of each mode
at ss and ff from the release run's sign-off reports
(``scripts/worst_paths.py``). They are the same paths with the same figures
as release 1.2's (``runs/16_worst_paths_run_j.txt``): none passes through
the ECO's nets. The paths through the five gates, in ``func`` on the
revision's parasitics (``make eco-paths``, ``runs/17_eco_gate_slack.txt``),
have at least 7.798 ns of setup slack at ss and 0.243 ns of hold slack at
ff, all ending at the count registers.

.. figure:: ../doc/images/eco1_window.png

   The ECO's window on the release run's database (``make eco-image``):
   cluster 33's cells in orange, the count registers in red, other flip-flops
   in pink and other cells in grey; the 12 nets' wires on met1 (blue), met2
   (green) and met3 (purple), with their vias in black, cut at the window's
   edge.

What is open
------------

Release 1.3 carries release 1.2's listed miss, the trunk rule at the
``ring_clk`` port. The ECO's scan check writes its netlist and log into
``build/scan/check``, the frozen design's folder, rather than under
``build/eco1``; the figures above are the ECO's, since the release run
built no other scan check. The netlist bench runs in Icarus with unit
delays and no timing; the timing of the new logic is the sign-off's slack
check's.
