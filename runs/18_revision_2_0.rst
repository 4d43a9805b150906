Revision 2.0
============

Revision 2.0 is an all-layer respin of release 1.2. It moves ``ring_clk`` to
met4, takes change request C1 and a shorter job check into the RTL (run
record "RTL freeze for revision 2.0"), places the Gram banks' logic between
the two Gram columns, fits the flow's layer parasitics to sign-off's
extraction and keeps setup margin in hold repair. The outline and the
targets are release 1.2's.

Gram arrangement at global route
--------------------------------

Three arrangements were run from synthesis to the first global route after
the tree, each in a clone of its own, with release 1.2's RTL and the
platform's layer parasitics, and compared with run J (release 1.2) at the
same stage. ``scripts/gram_paths.tcl`` gives the worst setup path at ss in
``func`` to each Gram macro's write data on the global route's parasitics,
and the distance of each bank's add and write-back registers (133 flops) from
the nearest write pin of each of its macros. ``scripts/route_overflow.py``
gives the overflow of the route before repair by layer.

* A: the Gram columns 160 um apart, with rows between them beside the banks,
  and the real macro mirrored (MY), so that both macros' write and read pins
  face that channel.
* B: as A, with 40 um bands at the core edges and the rest shared by the
  three row channels (about 97 um each, against 72 to 79 um).
* C: as A, with the row channel under each bank open to the global placer
  within 190 um of the middle channel.

.. list-table::
   :header-rows: 1

   * - figure
     - run J
     - A
     - B
     - C
   * - overflow, first route after the tree
     - 404 (met4 368, met2 20, met3 16)
     - 0
     - 0
     - 3,893 (met2 1,858, met1 1,258, met4 545)
   * - wire length, first route
     - 4,552,840 um
     - 4,268,836 um
     - 4,264,137 um
     - 4,521,073 um
   * - worst write-data slack at ss (macro)
     - -0.248 ns (``gram_sram[5]``)
     - +0.859 ns (``gram_sram[1]``)
     - +0.764 ns (``gram_sram[1]``)
     - not measured
   * - stages and buffer delay on that path
     - 31, 5.641 ns
     - 24, 3.194 ns
     - 25, 3.477 ns
     -
   * - largest buffer delay on a write-data path
     - 6.154 ns
     - 3.194 ns
     - 3.477 ns
     -
   * - registers to the write pins, median by macro
     - 320 to 1,161 um
     - 308 to 551 um
     - 316 to 563 um
     -
   * - setup at ss after repair at global route
     - -0.248 ns
     - -0.278 ns
     - -0.235 ns
     -

C put cells under the banks' write pins and overflowed where the plan's
first floorplan had (run record "Gram channels kept for routing"), most of
it at the macro pins, so the row channels stay closed. A and B routed
without overflow; A's write paths were a little shorter and it keeps the
row channels of release 1.2, so A is in the flow. The worst paths of A and B
after repair at global route were the job check's (``est_ready_q``,
``job_decided``, ``job_ready_q``, -0.21 to -0.28 ns) and the elements'
multipliers, no longer the Gram write data.

The registers do not come within about 150 um of their write pins. The
write pins lie 107 to 288 um along each macro's bottom edge from the middle
channel's side, so the nearest row of the middle channel is 117 um from the
nearest pin across and up to a macro's height from it along; placing cells
closer means cells in the row channels, which is candidate C. Rotating the
macros so that their write pins face the middle channel would make each
column 4 x 479.78 um tall, which with halos does not fit the 1,961.12 um
core.

Timing lost in detailed routing
-------------------------------

Run J's setup at ss went from +0.002 ns at the routing stage's global route
(``11_before_route``) to -0.310 ns at the first ECO round's extraction of the
routed database (``12_eco_before``). ``scripts/detour_report.tcl`` takes the
nets on the 100 worst setup paths at ss on that extraction and compares the
length of each net's global-route guides with its routed length:

::

   run J: 100 paths, 578 nets: guides 66364 um, routed 67266 um (+1.4%)
   run L: 100 paths, 97 nets: guides 19051 um, routed 19184 um (+0.7%)

The router does not detour these nets, so the finding's cause was wrong.
The loss comes from the parasitics that the flow estimates with. The flow
read the platform's typical layer values, while sign-off and the ECO rounds
extract with the kit's rules for each corner. ``scripts/rc_correlate.py``
fits each layer's capacitance per um to the extraction over every routed
signal net with wire on met1 to met4 only, and takes the resistance from the
extraction rules:

.. list-table:: Layer parasitics at ss
   :header-rows: 1

   * - layer
     - platform C (pF/um)
     - fitted C, run J
     - fitted C, run L
     - platform R (kohm/um)
     - rules R
   * - met1
     - 1.724e-04
     - 1.938e-04
     - 1.887e-04
     - 8.93e-04
     - 1.665e-03
   * - met2
     - 1.362e-04
     - 1.634e-04
     - 1.622e-04
     - 8.93e-04
     - 1.665e-03
   * - met3
     - 2.150e-04
     - 2.252e-04
     - 2.161e-04
     - 1.57e-04
     - 2.322e-04
   * - met4
     - 1.481e-04
     - 1.934e-04
     - 2.029e-04
     - 1.57e-04
     - 2.322e-04

The fit holds within 5% on a second layout (run L). ``flow/layer_rc.tcl``
holds run J's fit for ss and ff, and every stage from the floorplan on
estimates with it.

Runs L, M and N
---------------

Each run took the whole flow on 8 threads in a clone of its own, from the
revision's RTL (run record "RTL freeze for revision 2.0"), candidate A's
floorplan, ``ring_clk`` on met4 and hold repair with 0.2 ns of setup margin.
They differ in the layer parasitics that the estimates use: run L the
platform's (at 0844509), run M the fitted values alone (at 48f8111), run N
the fitted capacitance scaled by 0.857 (9e4bb78, whose flow the release run
repeats). The scale is the ratio of extracted to estimated wire capacitance
that ``scripts/estimate_check.tcl`` measured on run M's routed database
(3,869 sampled nets, 56.44 against 65.86 pF); on run N's it reads 1.001.

.. list-table:: Setup at ss in ``func`` through the flow (ns)
   :header-rows: 1

   * - stage
     - run J
     - run L
     - run M
     - run N
   * - after the tree and its repair
     - -0.067
     - -0.039
     - -0.108
     - +0.006
   * - first global route, before repair
     - -0.939
     - -0.680
     - -0.839
     - -0.699
   * - routing stage's global route, after repair (a)
     - +0.002
     - +0.002
     - -0.111
     - +0.004
   * - first extraction of the routed database (b)
     - -0.310
     - -0.186
     - +0.265
     - -0.038
   * - (b) - (a)
     - -0.312
     - -0.188
     - +0.376
     - -0.042
   * - first ECO round, claimed
     - -0.029
     - +0.121
     - +0.431
     - +0.107

Run L's worst path at the first extraction ran from ``u_gram_port/u_request``
through the crossbar to ``bank[1].u_queue`` in the middle channel, and its
last net carried 0.345 pF with 1.113 ns of transition at the register. Run
M's estimate erred by more than run L's, the other way. Run N's is within
the 0.10 ns target.

The first global route after the tree had no overflow in runs L, M and N
(wire length 4,216,100, 4,243,010 and 4,211,214 um). The routing stage's
own global route had none in run L (no congestion report and no
``GRT-0115``; that run's flow did not yet log the table) and run N (table
logged, 0 on every layer); in run M it ended with 4 routing cells over at
the top edges of ``gram_sram[2]``, ``[3]`` and ``[5]``, where the macros'
read pins stand about 6.1 um apart in 6.9 um routing cells, and the
detailed router took them.

Runs L and M were stopped after the first and second ECO rounds, once run N
had shown the better estimate; their later stages were not run.

Run N's first pass through the final stage stopped: the second ECO round had
resized ``chain[2].u_pe/_4556_`` from ``buf_2`` to ``clkbuf_4`` in place, the
router had left that cell FIRM, legalization passed over it, and the final
stage's placement check found it over a tap cell (``DPL-0033``). Each ECO
round now makes the router's FIRM cells PLACED before it locks the unchanged
ones (f6a3a95). Run N's routed database before the first round holds no
FIRM cell and its first round's output holds 197, so only the second round
changes; run N was taken on from its first round's database with the fix.

Gram write data at global route in run N (``make gram-paths``):

::

   macro                     slack     data stages   buffers   wire_um
   gram_sram[0]              1.219   11.239     24     3.223      3719
   gram_sram[1]              0.840   11.617     24     3.343      3850
   gram_sram[2]              1.828   10.509     20     1.923      2084
   gram_sram[3]              2.109   10.228     21     1.887      2146
   gram_sram[4]              0.215   12.231     22     3.784      6224
   gram_sram[5]              1.164   11.282     22     2.225      4506
   gram_sram[6]              1.445   10.886     24     3.149      3422
   gram_sram[7]              1.697   10.633     22     2.347      2988

Nets of the 100 worst paths before the first ECO round (``make detours``):

::

   100 paths, 104 nets: guides 21155 um, routed 21239 um (+0.4%)

Runs O and P
------------

The session's machine held none of run N's databases, so run O took the
whole flow of 9f9b69f (run N's flow with the FIRM fix) on 8 threads in a
clean clone, through ``make signoff``. It repeated run N's figures stage by
stage: +0.004 ns of setup at ss at the routing stage's global route, -0.038
ns at the first extraction, the same 67 read-pin buffers of the ECO rounds,
and on the final database setup +0.069 ns at ss and hold +0.076 ns at ff in
sign-off. Its sign-off failed on ``record`` only (figures against release
1.2's record) with the capacitance miss open, as run N's had. Three findings
came from its databases:

- The project's floorplan check failed 408 flops of its placed database
  ("has its enable off scan_en"), as the first release attempt of this
  revision had. Their enable passes 10 buffers from ``scan_en``, six of
  them placement repair's, and the check followed at most 10 (design review
  R60). It now follows up to 32 (b353490).
- In the first antenna round ``clk_tap_west_1`` took diodes, the repair took
  up its wires, and the round's route laid it from met1 with the other
  nets: the 6 trunk shapes of run N. The rounds now hold the trunk nets
  from before the repair, so such a net stays unrouted, and two more
  sessions route it from met3 (``flow/antenna_trunks.tcl``) and the nets
  over its cells around it (``flow/antenna_trunks_rest.tcl``). A first
  version followed trunk neighbours to the end, as the trunk stage after
  the ECO does: it took up all 1,450 trunk nets and 8,727 signal nets for
  the one net, the route of those nets broke the antenna rule on 16 of
  them, and the next round's diodes took another trunk net's wires, so it
  was stopped. Followed one step, the session took 13 trunk nets and 168
  signal nets and left 0 trunk shapes below met3.
- ``gram_sram[2]``'s read pin ``dout1[20]`` had 523 um of wire to the second
  round's buffer, which stands 20 um above the pin. Both lie under a met4
  band of the reserved-track rule (1,924.95 to 1,931.69 um, from 10 um
  above the macro's edge), so the buffer cannot be reached from above on
  met4, and the round's global route took met1 round the macro's west
  corner (design review R61). Moving the buffer beside the band was not
  enough in a trial on run O's database: the incremental global route
  again went round the corner (430 um). Stage 15_nets (``flow/net_repair.tcl``)
  moves the buffer and routes the net on guides from the pin's gcell along
  met3 and up met2; on run O's database the net then took 32 um.

Run P took run O's database after the trunk stage (``14_routed.odb``) on
with the flow of fbb7d32, then ``make signoff`` at that flow with release
1.2's record and run N's views still in its checkout. The antenna rounds
ended at 0 nets over the rule in the third round (2 after the first, 2
after its trunk sessions, 1 after the second); the read-net stage moved the
one buffer 0.23 um in legalization and routed the net with 32 um and no
violation.

.. image:: ../doc/images/routed_run_p.png
   :width: 100%

Run P's sign-off passed every check but three: ``rebuilt`` (its checkout held
run N's Liberty views), ``record`` (release 1.2's figures) and ``electrical``,
whose items all passed and which asked for the pending capacitance row to
go. Setup at ss +0.069 ns in ``func`` and ``ring``, hold at ff +0.076 ns, IR
drop 0.04%, power 132.6 mW in the sign-off workload (an estimate), 36,966
cells from synthesis and scan. The project's checks all passed: rule check
with 0 trunk shapes below met3; clock insertion 3.827 ns and skew 0.669 ns
extracted; 8 scan chains; floorplan; utilization 44.21% at the floorplan and
47.07% at the end; the abstract (223 pins, 100 reserved groups, 10 macros);
311 hold buffers, none with under 0.1 ns of setup slack at ss. Both global
routes after the tree had no overflow on any layer (``make route-overflow``:
met4 11.18% and 10.85% used). ``runs/18_worst_paths_run_p.txt`` lists the
three worst paths of each mode at ss and ff: the worst setup path now runs
inside ``chain[2].u_pe`` from the broadcast register to the multiplier's
output register (19 stages, 0.344 ns in inserted buffers), no longer
through the job check; the worst hold at ff is ``u_job_intake/expand_code[0]``
into a code register. The views committed at 4556bef are run P's.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean clone of 4556bef
with the lock beside it and a fresh build folder, on 8 threads, beside run
P's sign-off. The flow repeated run P's figures, the views it built equal
the committed ones (``rebuilt`` passed), and sign-off ended in SIGNOFF PASS:
30 checks passed, with ``frozen``, ``levels``, ``faults`` and ``record`` not
applicable. Setup +0.069 ns at ss and hold +0.076 ns at ff; electrical 37 of
37 items. Every project check passed: rules (0 trunk shapes below met3),
clock (3.827 ns insertion, 0.669 ns skew), utilization (44.21% at the
floorplan, 47.07% at the end), scan, floorplan, abstract, four-state, and
hold buffers (311, none under 0.1 ns of setup slack at ss). The run's
``runs/signoff.csv`` is committed at 8bf9ba7. ``signoff run
signoff/burgee_smg.toml --release`` was not run on this clone. An earlier release attempt at the
flow of 9f9b69f had combined ``--release`` with ``--record``, which the
command refuses, and its floorplan check had failed (R60); it is not a
release.

Release bars
------------

Sign-off's ``record`` check compares a run's figures with
``runs/signoff.csv`` of the same commit, and a ``--release`` run cannot also
write that file, so at 4556bef, whose file still holds release 1.2's
``burgee_smg`` rows, the release bars cannot pass. Three runs with ``--release`` were made:

* In a clean clone of 4556bef, ``make signoff SIGNOFF_ARGS=--release``
  (flow on 8 threads, views, sign-off and the project's checks, 2 h 21 min
  in all): the flow and the views repeated the record run's figures, and
  sign-off ended in SIGNOFF FAIL on ``record`` alone, 30 checks passed. Its
  three failed items are the old rows: cell area 562,117 um2 against 586,017
  recorded, power 132.59 mW against 137.85, wire 3,340,120 um against
  3,599,960 (release 1.2's record run). Every project check passed, with the
  figures of the record run.
* The same clone checked out at 8bf9ba7, whose design files equal 4556bef's
  (``git diff --stat 4556bef 8bf9ba7``: README, the documents, this record,
  the layout picture, the worst paths and ``runs/signoff.csv``), and
  ``signoff run signoff/burgee_smg.toml --release`` on that build: SIGNOFF
  PASS, 31 checks passed, ``record`` 19 of 19 items, ``frozen``, ``levels``
  and ``faults`` not applicable.
* A clean clone of 8bf9ba7 with the lock beside it and a fresh build folder,
  ``make signoff SIGNOFF_ARGS=--release`` on 8 threads (started 21:52 UTC):
  the flow repeated the record run's figures (setup +0.068692 ns at ss, hold
  +0.076202 ns at ff, 36,966 cells from synthesis, wire 3.3401e6 um) and
  sign-off ended in SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
  items, ``frozen``, ``levels`` and ``faults`` not applicable. Every
  project check then passed (2 h 23 min in all): rule check with 0 trunk
  shapes below met3, clock 3.827 ns insertion and 0.669 ns skew, utilization
  44.21% at the floorplan and 47.07% at the end, scan 8 chains, floorplan,
  abstract, four-state, and 311 hold buffers with none under 0.1 ns of
  setup slack at ss.

Release 2.0 is therefore declared at 8bf9ba7, the design of 4556bef with its
record.

Read in the first of these runs' logs and not answered in this revision:
the second ECO round's incremental global route (``13_eco``) ends with
``GRT-0115``, congestion, and its detailed route leaves 52 violations that
the antenna rounds' routes clear; the same round's legalization moves one
buffer (``wire5262``) by 110 um. The targets of this revision cover the
first global route after the tree and the routing stage's own route, which
had no overflow (``10_grouted``: 0 on every layer, met4 11.18%;
``11_trunks``: 0, met4 10.85%). The read-net detour of design review R61
came from this round's route.
