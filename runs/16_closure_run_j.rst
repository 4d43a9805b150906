Closure run J
=============

Run J closes the antenna miss that run I left: the trunk stage's signal
session routes some 9,500 nets again, and 24 of them broke the antenna rule
on run I's final database. Every run below used 8 threads.

Antenna stage
-------------

The trunk stage now ends in an antenna stage (``14_antennas``,
``flow/trunk_antennas.tcl``): up to three rounds of diodes on the routed
wires, each in a session of its own, with the nets of moved diodes routed
again around the held trunks. The round itself is the ECO's antenna loop,
made the procedure ``antenna_round`` that both stages call. Each version
was run by hand in a clone, from run I's second ECO round through the trunk
stage, the antenna stage and the final stage:

.. list-table:: Versions of the antenna stage
   :header-rows: 1

   * - version
     - nets over the rule, before each round
     - trunk shapes below met3 (final)
     - result
   * - ratio margin 30%, as in the ECO
     - 24, 2
     - 16 (15 on two clock-gate nets of ``u_job_intake``, and the port)
     - not kept
   * - trunk nets made special around the repair
     -
     -
     - signal 11 in ``grt::GlobalRouter::mergeSegments``
   * - trunk nets' wires detached around the repair
     -
     -
     - the checker read their global routes and gave 8 trunk nets diodes
   * - no ratio margin
     - 24, 3
     - 1 (the port)
     - the flow's (db238ec)

With the margin, the repair also gave diodes to nets under the rule, and it
takes up the wires of every net it repairs. Two of them were trunk nets
(``u_job_intake/tap_entry[5].estimate/gated_clock`` and ``[22]``), which the
round then routed from met1 with the rest. Without the margin, the first
round added 26 diodes, none on a trunk net. The rounds took 246 and 250 s.

Run 7e5cc2b of run I ran the same loop inside the trunk stage's signal
session and broke the rules (two nets sharing met4 shapes, 137 trunk
shapes, an unrouted trunk net). The margin's diodes on trunk nets may
account for part of that, which was not tried again in one session.

The procedure did not change the ECO. The second ECO round, run by hand
with it from run I's first round, wrote a database equal byte for byte to
run I's ``13_eco.odb``, and the trunk stage's first session wrote one equal
to run I's fourth-version ``14_trunks.odb``.

Final database
--------------

.. image:: ../doc/images/routed_run_j.png
   :alt: Run J's final database: the response SRAMs in the west, the logic in the centre, the Gram banks in the east

The final stage read +0.002 ns of setup at ss (TNS 0.000), +0.336 ns of
hold at ss and +0.056 ns at ff, on the kit's maximum and minimum extraction
rules. The project's checks on that database:

::

   reserved     pass                0
   trunk        FAIL                1
   padding      pass                0
   power_layer  pass                0
   macro_lane   pass                0
   trunk: clock net ring_clk has met2 at (1429.310 1982.355) (1429.590 1982.725)
   kind          1-2      2-5     5-10  over 10
   port            0        0        0        1
   branch          0        0        0        0
   balance         0        0        0        0
   gate            0        0        0        0

   insertion delay             3.964      4.000
   skew                        0.630      0.700
   clock check passed on out/final.odb

A partial sign-off run on that database in the clone, with the pending list
of db238ec:

::

   FAIL  antenna      1 of 2 items passed, 94 s
           fail pending/*: nothing fails under the pending row burgee_smg:antenna: remove the row
   PASS  routing      6 of 6 items passed, 318 s
   PASS  drc          3 of 3 items passed, 1590 s

The antenna row left the pending list, and the Liberty views were built
from this database, each corner in a session of its own (f6ab344). The LEF
abstract did not change.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran once at f6ab344, in a fresh clone
with an empty build folder and the lock beside it, on 8 threads, with a
second flow run beside it for the whole time. The flow took 1 hour 31
minutes to the GDS (global route 13 minutes, detailed routing 5 and 12, the
ECO rounds 24 and 12, the trunk stage 2 and 9, the antenna rounds 3 and 3),
the views and the sign-off command 25 minutes, and the project's checks 9.
The logged figures of global routing, both ECO rounds, the trunk stage,
the antenna rounds and the final stage equal those of run I and of the
stages run by hand above, and the sign-off command's rebuilt check found
the committed views equal to the ones the run built. The sign-off command ended in:

::

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  slack        96 of 96 items passed, 275 s
   PASS  routing      6 of 6 items passed, 428 s
   PASS  lvs          11 of 11 items passed, 783 s
   PASS  drc          3 of 3 items passed, 1315 s
   figures: ... setup_slack_ns=0.002508 hold_slack_ns=0.045296 ...
   SIGNOFF PASS burgee_smg: 30 passed; not applicable: frozen, levels, faults, record

The project's checks passed apart from the rule check, which found the one
trunk shape on ``ring_clk``'s pin: clock 3.964 and 0.630 ns, utilization
44.19% at the floorplan and 47.48% at the end, 8 scan chains, the
floorplan, the abstract and the four-state simulation. ``make signoff``
therefore ended with ``failed: check-rules``. ``runs/signoff.csv`` is this
run's, and ``runs/16_worst_paths_run_j.txt`` lists the three worst paths of
each mode at ss and ff from its reports. The worst setup path in ``func``
at ss, +0.003 ns, runs from ``u_job_intake/check_index[1]`` to
``u_job_intake/job_bad`` in 25 stages, the slowest a hold buffer of the
first ECO round (1.176 ns); the worst hold at ff, +0.045 ns, is
``est_valid`` into ``u_job_intake/set_full``.

This run is release 1.2's, at f6ab344, declared as an open release with
the trunk shape on the ``ring_clk`` pin as its one miss. The metal
revisions of 1.2 keep its pins.

Run K: ``ring_clk`` on met4
---------------------------

A met4 pin reaches the north edge on its own vertical track, so the trunk
can leave ``ring_clk`` on a trunk layer. In a clone, the floorplan put the
pin on the nearest met4 track outside the reserved groups (1,431.98 um,
2.53 um east of the met2 pin), and the floorplan and abstract checks were
taught the pin's layer. Its run, with the flow otherwise as f6ab344 and on
8 threads beside run J's release run:

.. list-table:: Run K against run J
   :header-rows: 1

   * - figure
     - run J
     - run K
   * - setup at ss after the tree (ns)
     - -0.067
     - -0.138
   * - first global route overflow
     - 404
     - 458
   * - setup at ss before detailed routing (ns)
     - +0.002
     - -0.022
   * - setup at ss before the first ECO round (ns)
     - -0.310
     - -1.316
   * - second round, claimed (ns)
     - +0.164
     - +0.115
   * - final, setup at ss / hold at ff (ns)
     - +0.002 / +0.056
     - -0.169 / +0.069
   * - nets over the antenna rule after the antenna rounds
     - 0
     - 1 (``sum_imag[7]``, after three rounds)
   * - trunk shapes below met3 (final)
     - 1 (the port)
     - 17, none at the port (``clk_delay_7_net`` and a clock gate's output
       in ``u_job_intake``)

The second ECO round's route stopped in its second optimization iteration
with DRT-1231 on ``u_job_intake/word_check$_DFF_PN0_/RESET_B``, a pin of a
net that the round had not touched. Run again by hand with that net's wires
taken up first, the round routed with 12 violations left, which the trunk
stage took. The pin, the checks, the spoiled cases for them and the ECO's
retry are kept as ``runs/16_ring_clk_met4.patch`` against f6ab344's flow,
and are not in the flow: the moved pin changed the placement, and one
run did not close it. The 17 trunk shapes and the antenna net were not
traced to their cause.
