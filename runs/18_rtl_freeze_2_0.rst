RTL freeze for revision 2.0
===========================

Revision 2.0 changes the RTL in two places, both in ``rtl/job_intake.v``,
and is frozen again after them. Any later RTL change needs a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - cf70db9
     - The STATUS reject count holds at 31 once 31 is reached, where
       releases 1.0 to 1.2 counted modulo 32.
     - change request C1 of the design review, made as a metal ECO in
       revision 1.3 and taken into the RTL here
   * - c9921a9
     - The job check starts from registers. As each code word arrives, the
       four codes' leaf masks, illegal bits and present bits and the
       word-count fault are decoded from ``job_data`` and registered, so the
       check stage no longer selects the stored word by ``check_index`` and
       decodes it. 69 flops are added (64 mask, 4 illegal, 4 present, 1
       count, 4 removed). The interface and every cycle count stay as they
       were.
     - release 1.2's worst setup path at ss, ``u_job_intake/check_index[1]``
       to ``u_job_intake/job_bad``, took 11.79 ns of the 13.02 ns period in
       25 stages, and the third worst, to ``job_ready_q``, 11.68 ns in 27
       (``runs/16_worst_paths_run_j.txt``)

Checks on the frozen RTL
------------------------

Run "Revision 2.0 RTL checks" ran the ten bench runs (``reject_hold``
included), the model's test, the four-state check and its spoiled case, and
``signoff run signoff/burgee_smg.toml --only
lock,design,bench,coverage,mutants``. Every one passed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 2.0
   * - line coverage
     - 99.6%
     - 99.6% (475 of 477)
   * - branch coverage
     - 99.1%
     - 99.1% (213 of 215)
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

The two survivors are release 1.2's two in ``cfg_ring``. No drawn mutant fell
in the new check logic.

A bounded proof of the old against the new ``job_intake`` was tried and did
not finish within 12 cycles, so the two versions are not proven equivalent.
It did show that they differ while ``scan_en`` is high, because the gated
registers then load every cycle; ``func`` holds ``scan_en`` at 0. The bench
runs are what cover the change.

The floorplan stage on the frozen RTL's netlist (run L of run record
"Revision 2.0", log ``2_floorplan``):

::

   [INFO FLW-0010] cells 395422 um2 with 6522 flops at scan area, macros 2094777 um2

against 394,672 um2 and 6,453 flops for release 1.2. The outline is
unchanged (die 2,963.32 x 1,982.88 um), and the floorplan's utilization is
44.18% (release 1.2: 44.19%).

Unplaced, with ``job_intake`` synthesized alone and timed at ss by OpenSTA,
the worst register path into ``job_bad`` went from 14 cells (9.01 ns) to 8
(4.84 ns), and into ``job_ready_q`` from 15 cells (8.98 ns) to 9 (5.00 ns).
The routed figures are in run record "Revision 2.0".
