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

What is open
------------

The revision's own sign-off, ``make eco-signoff`` from a clean checkout,
has not been run, so release 1.3 is not declared, and the frozen check's
figures, the worst paths and the sign-off summary of the ECO's database are
not in this record yet. The bench's reject-hold run on the ECO's netlist
and the equivalence of the ECO's netlist with the patched RTL were run on
run G's database in an earlier session, not on release 1.2's.
