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

What is open
------------

The revision's clean-checkout ``make eco-signoff SIGNOFF_ARGS=--record``
has not been run, so release 1.3 is not declared, and ``eco-signoff`` has
not yet run end to end (the project's checks on the ECO's database were
not run here). The worst paths of the ECO's database were not extracted.
