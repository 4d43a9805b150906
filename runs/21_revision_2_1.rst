Revision 2.1
============

Revision 2.1 cuts power at the causes measured in the run record "Power of
release 2.0". Its RTL changes and their checks are in the run record "RTL
freeze for revision 2.1". This record covers the layout side: the tree
stage's trials, the first run of the whole flow on the new RTL (run Q), and
what is still open. No release run of revision 2.1 has been made.

Tree stage trials on release 2.0's RTL
---------------------------------------

The trials started from release 2.0's stitched database (the release run's
``8_stitched.odb``) and ran only the tree stage, on 4 threads, with
``BUILD_OUT`` set to a folder of their own. The power is the estimate of
``scripts/stage_power.tcl`` at tt, with placement parasitics and the activity
of release 2.0's sign-off workload. On release 2.0's own tree stage database
it gives the classes within 0.4 mW of the sign-off table (trunk 8.22 against
7.84 mW, leaves 8.06 against 8.05 mW, balance 5.86 against 5.87 mW).

.. list-table::
   :header-rows: 1

   * - tree stage
     - insertion (ns)
     - skew (ns)
     - leaves (mW)
     - balance (mW)
     - gates (mW)
     - estimate (mW)
   * - release 2.0
     - 3.777
     - 0.314
     - 8.06
     - 5.86
     - 0.77
     - 96.67
   * - trial 1, leaves sized (bands of 40 and 80 fF)
     - 3.868
     - 0.280
     - 4.20
     - 6.77
     - 0.76
     - 93.52
   * - trial 3, leaves and balance buffers sized, cluster buffers kept
     - 3.870
     - 0.250
     - 4.20
     - 5.19
     - 0.76
     - 91.90

Sized leaves took 3.86 mW off the leaf class, but their extra delay called
for 140 more balance cells. Sizing the balance buffers too, except the
``clkbuf_16`` beside a clock gate that drives the gated registers' leaves,
gave back more than those cells cost. The review of revision 2.1's design
(rows Q3 and Q4 of the design review) then narrowed the bands to 35 and 65
fF, for slew at tt.

Tree stage on revision 2.1's RTL
--------------------------------

Revision 2.1 puts each SRAM clock pin behind a clock gate of its own, so the
tree stage now finds the gates that drive SRAM clock pins, places them beside
their pins, hangs the Gram write gates on their bank's write branch and stops
unless it finds 20 gates (review row Q1). The first run of the whole flow on
the new RTL (run Q, below) built its tree with the leaves sized before the
balance and every write branch shortened by two inverters. Its tree reached
3.979 ns at the placement estimate, against 3.777 ns in release 2.0. The
trials that followed ran the tree stage on run Q's stitched database.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - as built (ns)
     - final (ns)
   * - run Q
     - leaves sized before the balance, no pair kept on any write branch
     - 3.945
     - 3.979
   * - A
     - a write branch keeps its pair below four inverters
     - 3.985
     - 3.972
   * - B
     - no leaf behind an SRAM gate; sizing after the balance, judged cell by
       cell
     - 3.985
     - 4.103
   * - C
     - as B, with the cluster buffers at their cluster's centre
     - 4.775 after balance
     - 4.854
   * - D
     - as B, with the arrivals read through the property after each swap
     - 3.985
     - 4.084
   * - F
     - as D, with no sizing at all
     - 3.985
     - 3.990
   * - G
     - leaves sized as built and balance buffers after the balance, each step
       judged on a new wire estimate, buffers on the way to late sinks
       restored
     - 3.985 (4.004 sized)
     - 4.003
   * - H
     - as G, with the cluster buffers halfway between the gate and their
       cluster
     - 4.297
     - (stopped)
   * - I
     - as G, with the read and response gates on the nearest tap-driven
       leaf (36 taps)
     - 3.960 after the first tap balance
     - 3.996
   * - J
     - as I, with four leaves to each cluster buffer instead of three
     - 3.834
     - 3.824

Judged cell by cell, the sizing missed its own effect: a leaf ahead of a
gate read 3.750 ns at the registers behind it after a swap and 3.990 ns once
the wires were estimated again, so trials B and D ended 0.09 to 0.11 ns late.
Trial G judges each sizing step on a new estimate and costs 0.019 ns, and its
order is the one committed.

The tree without any sizing (trial F) already ends at 3.990 ns. Its latest
sinks are the gated registers four cells below their tap, such as bank 2's
add stage: ``clk_leaf_251`` (``clkbuf_16``), the stage's gate driving eleven
cluster buffers (0.62 ns), a cluster buffer beside the gate driving its
leaves up to 0.56 ns away, and the leaf. In release 2.0 the same gate drove
fewer than five loads. The 0.2 ns over release 2.0 therefore comes from the
new placement of the crossbar's registers and the deeper gated paths, not
from the sizing, and it leaves no room under the 4.0 ns cap once extraction
adds its 0.05 ns. The next attempt had to shorten those gated paths.

Trial J does that: with four leaves to each cluster buffer beside a gate,
bank 2's add-stage gate drives fewer buffers and the tree ends at 3.824 ns
with 0.242 ns of skew at the placement estimate, 0.047 ns over release 2.0's
tree stage. Whether extraction keeps it under 4.0 ns is for the next whole
run to show. Trial J's order is the one committed (1074cb2).

The adverse-skew rule (a register group that captures a setup path with
under 0.5 ns of slack before its launch gets delay units) found no group at
the tree stage in any trial, since the balanced tree keeps every group
within 0.25 ns there. Release 2.0's 0.43 ns showed only after extraction, so
the rule has not yet been seen to act.

Run Q
-----

Run Q ran ``make final`` in a clean clone of the flow of 1286a10 (RTL of
1404375) on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis and scan
     - 37,061 cells in the synthesis report, 196 clock gates
   * - tree
     - 42 taps; insertion 3.979 ns, skew 0.250 ns at the placement estimate
   * - first global route
     - overflow 377 (met4 350, met3 26, met2 1), against 0 in release 2.0,
       in the Gram row channels 1 and 2
   * - routing stage after repair
     - setup -0.213 ns at ss, hold +0.251 ns
   * - first ECO round
     - 104 SRAM output buffers, none under a reserved band; 8 Gram write
       clock pins behind their gates; stopped in its route

The first ECO round stopped with ``invalid command name "NULL"`` as its
route began. Run again alone with the error's trace printed, it stopped in
``trunk_nets``, on ``findBTerm`` of a name that is no clock port: the round's
new write-clock repair had used ``clock_pins`` for its own list of pins and
overwritten the list of clock ports that the trunk routing reads. The repair
now uses a name of its own (a501436).

Power at the routing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a first power figure of the new design, run Q's routed database
(``11_routed.odb``, before any ECO round) was taken through the final stage
alone (``flow/finish.tcl`` with ``BUILD_IN`` and ``BUILD_OUT`` set to a
folder of its own, setup -0.163 ns at ss and hold -0.010 ns at ff there), and
the sign-off command's power check was run on it in each window:

.. code-block:: text

   signoff run signoff/burgee_smg.toml --only power -D stage=../preview/final --out build/signoff/qp_wl
   signoff run signoff/burgee_smg_timeslot.toml --only power -D stage=../preview/final --out build/signoff/qp_ts
   signoff run signoff/burgee_smg_idle.toml --only power -D stage=../preview/final --out build/signoff/qp_idle

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - workload 2.0
     - workload Q
     - timeslot 2.0
     - timeslot Q
     - idle 2.0
     - idle Q
   * - ``power_mw``
     - 132.59
     - 115.41
     - 85.02
     - 52.86
     - 80.77
     - 47.31
   * - clock
     - 22.54
     - 20.44
     - 14.42
     - 13.95
     - 13.71
     - 13.38
   * - sequential
     - 11.83
     - 11.35
     - 2.46
     - 1.39
     - 1.63
     - 0.51
   * - combinational
     - 33.88
     - 33.59
     - 3.96
     - 3.97
     - 1.27
     - 1.30
   * - macro
     - 64.34
     - 50.04
     - 64.18
     - 33.55
     - 64.16
     - 32.11

By cell class in the workload (``scripts/power_breakdown.py``), the macros'
Liberty power fell from 32.34 to 18.04 mW and the leaves from 8.05 to 4.18
mW, but the trunk rose from 7.84 mW (275 cells) to 11.37 mW (438 cells).
The read and response gates had been made sinks of the taps of their regions,
which gave 42 taps against 32, some of them with a single gate at the end of
a branch of its own. They now hang on the nearest tap-driven leaf, as the
SRAM clock pins did in release 2.0 (a501436); the tree stage then builds 36
taps (trial I, insertion 3.996 ns at the placement estimate).

Without the trunk's 3.5 mW the workload would be about 111.9 mW, under the
112.7 mW target. The idle figure is 32.1 mW of macros, all but 0.1 mW of it
the specification's fixed figures, and 13.4 mW of clock network, which runs
whenever ``clk`` does; the target of 5% of the workload (about 5.6 mW) is
below either.

Run Q2
------

Run Q2 ran ``make final`` in a clean clone of 1074cb2 on 8 threads, with the
read gates' new enable (439c74f), the read and response gates on leaves and
four leaves to each cluster buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - 35 taps; insertion 3.957 ns, skew 0.250 ns at the placement estimate
       (3.949 ns as built)
   * - first global route
     - overflow 0 (met4 11.29%)
   * - routing stage after repair
     - setup -0.068 ns at ss, hold +0.024 ns at ff
   * - detailed route
     - 0 violations
   * - first ECO round
     - 65 SRAM output buffers, none under a reserved band; banks' write
       clocks at 3.752 and 3.757 ns missing setup by 0.290 and 0.326 ns,
       with no room for delay cells under the 3.95 ns arrival limit; 338
       cells added and 1,383 resized; its route ended with 0 violations, so
       run Q's stop in the trunk routing is gone

Trial J's 3.824 ns did not hold on run Q2's placement: the latest sinks are
bank 1's fetch stage, whose gate drives eleven cluster buffers (0.64 ns) that
each reach their leaves 0.58 ns away. The final stage run alone on Q2's
routed database (``11_routed.odb``, before the ECO rounds) and the clock
check on its extracted wires gave:

.. code-block:: text

   make check-clock CLOCK_DB=build/preview/final.odb CLOCK_SPEF=build/preview/final.spef
   insertion delay             4.153      4.000
   skew                        0.731      0.700
   latest at u_acc_xbar/bank[1].u_fetch/value[37]$_DFF_P_/CLK
   FAIL insertion delay 4.153 ns over 4.0 ns
   FAIL skew 0.731 ns over 0.7 ns

So the tree of revision 2.1 misses both clock limits at the routing stage.
The crossbar's gated register banks spread over several hundred microns, and
one gate cannot reach all their leaves within the budget. Cloning such a
gate, one copy beside each group of its leaves, or keeping each bank's
registers together in placement, are the candidates. A trial of the first
on run Q2's stitched database (trial K, not committed: a gate whose registers
need more than six leaves gets a copy beside each group of three leaves,
clocked from the nearest tap-driven leaf) ended at 3.973 ns at the placement
estimate, no better than run Q2's 3.957 ns, and its equivalence with the
synthesized netlist was not checked. The second is not tried yet.

Power of run Q2's routed database, by the sign-off command's check in each
window (same commands as for run Q, outputs ``qp_wl``, ``qp_ts``,
``qp_idle`` and ``qp_fp``):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - workload
     - timeslot
     - idle
     - first pass
   * - ``power_mw``, release 2.0
     - 132.59
     - 85.02
     - 80.77
     - 143.03
   * - ``power_mw``, run Q2
     - 113.75
     - 50.20
     - 44.56
     - 127.56
   * - clock
     - 18.94
     - 11.27
     - 10.60
     - 20.48
   * - sequential
     - 11.53
     - 1.41
     - 0.51
     - 13.83
   * - combinational
     - 33.40
     - 3.99
     - 1.34
     - 39.43
   * - macro
     - 49.88
     - 33.54
     - 32.11
     - 53.82

The workload is 14.2% under release 2.0's and 1.05 mW over the 112.7 mW
target; a slot takes 6.04 uJ at this power (7.04 uJ in release 2.0). Static
IR drop over the first pass is 0.036% (0.640 mV). By cell class the workload
has the trunk at 8.26 mW (279 cells), leaves at 4.35 mW (1,054), balance
cells at 5.36 mW (1,510, against 950 in release 2.0), gates 0.96 mW, flops
11.53 mW and the macros' Liberty power 17.88 mW (32.34 mW in release 2.0). In
idle the trunk's 8.26 mW is most of the 12.56 mW that is not the fixed macro
figure. These figures are from the routed database before the ECO rounds and
are not the revision's sign-off figures.

Tree trials on run Q2's placement
---------------------------------

The trials below ran the tree stage (``flow/cts.tcl``, 4 threads, its
``BUILD_OUT`` in a folder of its own) on run Q2's stitched database, the
tree's latest sinks were read on a copy of the database written right after
the tree was built, and the power of each class of clock cell was estimated
by ``scripts/stage_power.tcl`` with the activity of run Q2's workload run.
That script now gives each rebuilt leaf and balance cell the activity of the
clock gate or multiplexer it stands behind, since a rebuilt tree numbers those
cells anew; before, a rebuilt tree's leaves took the activities of other
leaves of run Q2's tree. Trial 0 is run Q2's own tree stage, repeated (3.957
ns, as in the run). The names L to HR are this series' own; trials A to K
are those of the table above.

As built, run Q2's tree had its latest sinks under the crossbar's gates: bank
1's fetch stage at 3.949 ns (tap 2.022 ns, leaf ahead of the gate 0.371 ns,
the gate driving eleven cluster buffers 0.647 ns, a cluster buffer 0.581 ns,
a leaf of one or two registers 0.328 ns), then bank 3's add stage (3.808 ns)
and the crossbar's unit gate (3.799 ns). Every other gate's registers ended
by 3.74 ns. Leaves of one or two loads make the fetch stage's leaves and
cluster buffers: its 61 registers stand on both sides of the west Gram macro
column, from x = 1,560 to 2,270 um.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion as built, final (ns)
     - stage power estimate (mW): leaves, balance, all
   * - 0
     - run Q2's tree stage
     - 3.949, 3.957
     - 4.39, 5.26 (1,510 cells), 78.33
   * - K
     - trial K of the table above, its latest sinks read: clones fed from
       one leaf of 18 loads (bank 1's fetch stage at 3.959 ns) and bank 3's
       add-stage gate driving four leaves itself (4.016 ns)
     - 4.016, 3.973
     -
   * - L
     - a branch whose length calls for an even count of inverters hangs on
       a ``clkbuf_16`` at the hub, with no parity inverter; a branch may take
       one stage fewer where its steps stay within a fifth over 1,200 um
     - 4.038 (middle1's tap 2.097 ns against 2.022 ns: two steps of about
       1,150 um took longer than a hub inverter and three steps)
     -
   * - M
     - a clock gate whose leaves would average fewer than three loads drives
       its registers through its cluster buffers, eight to a buffer
     - 3.808, 3.799
     - 3.86, 5.08 (1,275), 77.04
   * - N
     - clock gates on their taps' nets, with no leaf ahead of them
     - 3.705, 3.712
     - 3.84, 5.25 (1,573), 77.95
   * - MN
     - M and N
     - 3.566, 3.558
     - 3.32, 4.72 (1,195), 76.41; 53 register clock pins over 150 ps of
       slew at tt (0.42 ns at most, the crossbar's unit gate)
   * - H
     - MN, with only the registers within 200 um of a scattered gate on its
       cluster buffers (committed)
     - 3.656, 3.648
     - 3.61, 4.96 (1,480), 77.05; clock slew at most 0.123 ns at tt
   * - H4
     - H with 400 um
     - 3.697 final
     - 77.23; 18 pins over 150 ps
   * - HE
     - H, with one delay unit more for every register group behind the east
       taps
     - 3.843 final
     - 3.61, 5.11 (1,510), 77.21
   * - HE2
     - HE, only for the groups that end 0.2 ns or more before the latest
     - 3.662 final (5 of 30 groups)
     -
   * - HER
     - HE, with cells on paths over 0.5 ns of setup slack sized down after
       the tree's repair (hold buffers and the tree held)
     - 3.843 final
     - flops 11.44 to 11.23, logic 29.91 to 28.77; 75.85
   * - HC
     - H, with the delay that all groups behind a gate want put ahead of the
       gate
     - 3.656 final
     - balance 5.23 (900 cells), 77.25: ahead of the gate the delay cells
       run every cycle

On the routing stage (``flow/route.tcl`` on the trial's tree, 4 threads),
with the same power estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - first global route
     - setup at ss after the routing stage (ns)
     - stage power estimate (mW): flops, logic, all
   * - run Q2
     - overflow 0
     - -0.068
     - 11.44, 30.63, 79.14
   * - MN (run R)
     - overflow 0 (met4 11.26%)
     - -0.886 (a Gram write path; -0.127 before the diodes)
     - 11.43, 30.67, 77.22
   * - H
     - overflow 0
     - -0.110
     - 11.44, 30.89, 78.09
   * - HR: H with the recovery of trial HER
     - overflow 0
     - -0.082 (-2.077 at the first global route)
     - 11.01, 31.43, 78.20
   * - HER
     - overflow 0 (met4 11.09%)
     - -0.514 (-2.753 at the first global route)
     - 11.02, 31.40, 78.33

After the recovery the routing stage's repair put back more than the recovery
had taken: about a thousand more cells came out of it, and the logic's
estimate rose by 0.54 mW against 0.42 mW less in the flops (HR against H).
Run at the routing stage itself, on the global route's parasitics, the
recovery had not finished its first pass after 25 minutes and was stopped.
So the flow keeps no recovery step, and the hold buffers are untouched by
any. The review's row P8 asked that a recovery keep them; with none, the
hold-buffer check of the final database stands for it.

The delay that every group behind a gate wants, put ahead of the gate
(trial HC), took the balance from 1,480 to 900 cells but raised its power,
since ahead of the gate those cells run in every cycle. Balance cells behind
a gate draw only when it is open.

Run R
-----

Run R was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e4be0ce
(trial MN's tree), on 8 threads. Its tree stage repeated trial MN (3.558 ns).
It was stopped in its first ECO round, once the clock slews of trial MN's
scattered gates were seen on the tree stage's database. Its routed database
(``11_routed.odb``) was taken through the final stage alone, as run Q2's
was, and the clock check on the extracted wires gave:

.. code-block:: text

   insertion delay             3.727      4.000
   skew                        0.689      0.700
   earliest arrival            3.038
   latest at u_acc_xbar/bank[1].u_queue/value[26]$_DFF_P_/CLK
   earliest at gram_sram[7].u_gram/write_trailing$_DFF_PN1_/CLK

The earliest register stands behind the east strip's tap ``east_5`` and a
chain of balance cells, which the first ECO round's put-in now reaches.

Run S, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 9b83fc0
(trial HER's tree, with the east unit and the recovery), was stopped in its
routing stage, when trial HR had shown that the recovery gave nothing back at
the routing stage and the east unit cost power. The flow of a7f3a65 keeps
neither (trial H's tree).

Run T
-----

Run T was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a7f3a65
(trial H's tree), on 8 threads, with the lock beside it. Its tree stage
repeated trial H (3.648 ns, skew 0.245 ns at the estimate) and its routing
stage repeated trial H's (setup -0.110 ns at ss, hold +0.043 ns at ff, first
global route without overflow). Detailed routing left 0 violations. The
first ECO round's extraction session took 7 units of balance delay out and
put none in (mean arrival 3.485 ns). The round then stopped in its design
repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout2786/X'
   and net 'net2786' at grid (31050, 1031550): found route to 31 pins, expected 32

``net2786`` is a reset fanout buffer's net to 32 flops of the intake and the
convolver, which none of the round's edits had touched. The round now
connects such a net's driver pin again, which marks the net for the
incremental global route, reads the estimates and the extracted wires again
and runs the repair again, at most three times (4c91aaf). Run alone on run
T's routed database with that change, the round passed the repair on its
second attempt and repaired to +0.029 ns of setup at ss on its own figures.

Run T's routed database, taken through the final stage alone as for runs Q2
and R (outputs in ``build/preview``), gave these figures before any ECO round:

.. code-block:: text

   CHECK_DB=build/preview/final.odb CLOCK_SPEF=build/preview/final.spef openroad -no_init -exit scripts/clock_report.tcl
   insertion delay             3.845      4.000
   skew                        0.631      0.700
   earliest arrival            3.213
   latest at u_acc_xbar/bank[1].u_queue/value[40]$_DFF_P_/CLK
   earliest at gram_sram[7].u_gram/u_macro/clk1

   signoff run signoff/burgee_smg.toml --only power -D stage=../preview/final
   power_mw=112.48 (clock 17.69, sequential 11.52, combinational 33.40, macro 49.88)

The same check with the other configurations (``--only power``, and
``power,ir`` for the first pass, each with its own ``--out``) gave 49.26 mW
over the timeslot, 43.65 mW idle and 126.27 mW over the first pass, with
0.036% (0.64 mV) of static IR drop. At this stage the workload is 0.22 mW
under the 112.7 mW target. By cell class
(``scripts/power_breakdown.py``): trunk 8.14 mW (257 cells), leaves 3.58 mW
(858), balance cells 5.03 mW (1,480), clock gates 0.94 mW, flops 11.52 mW,
repair buffers 11.04 mW (4,635), macros 17.88 mW; 98.1% of the flops stand
behind a clock gate.

Run U
-----

Run U is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 4c91aaf
(run T's flow with the ECO round's retry), on 8 threads, with the lock
beside it, started at 08:37 UTC. Up to the routed database it repeated run
T. Its first ECO round met ``RSZ-0074`` on ``net2786`` as run T's had,
connected the net's driver again and passed the repair on its second
attempt (``FLW-0161``). The round added 373 cells, resized 1,412 and repaired
to +0.029 ns of setup at ss on its own figures; 52 hold endpoints got a delay
cell of their own. Its incremental global route ended with ``GRT-0115``
(congestion), its detailed route with 0 violations, and its antenna loop used
all three rounds (23 and then 4 violations before the last). Its second round
started at -0.060 ns on the extracted wires, added 93 cells and 50 hold delay
cells (the limit for one corner), claimed +0.151 ns, and its legalization
moved ``u_acc_xbar/wire5384`` by 115 um; its detailed route still held 101
to 147 violations (met1 spacing and shorts) after 20 of its 30 iterations.
So three of release 2.0's flow findings (the rounds' congestion and the long
move, and the antenna loop's spare round) are seen again on revision 2.1 and
are not answered. The run was stopped in the second round's route and did
not reach sign-off; run W below found the cause of that route's faults.

Run W
-----

Run W is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 41c830c
(run U's flow with the configuration ring's crossing repair in the RTL, run
record "Configuration ring crossings"), on 8 threads, with the lock beside
it. The tree ended at 3.678 ns of insertion and 0.250 ns of skew at the
placement estimate, the first global route had no overflow (met1 24.2%, met4
10.9%), and the routing stage reached +0.002 ns of setup at ss before its
detailed route, which ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold at ff (ns)
     - edits
     - route
   * - first ECO round, extracted before it
     - -0.120
     - 0.000
     -
     -
   * - first ECO round, claimed
     - +0.103
     - +0.052
     - 370 cells added (55 hold delay cells), 1,285 resized, largest move
       48 um
     - 0 violations; antenna loop to its third round, 2 nets left
   * - second ECO round, extracted before it
     - -0.035
     - -0.006
     -
     -
   * - second ECO round, claimed
     - +0.250
     - +0.058
     - 97 cells added (50 hold delay cells), 115 resized, largest move
       42.5 um
     - 103 violations after 30 iterations, 203 in the first antenna
       round's route

The second round's route failed as run U's had, and the router's report
names the cause. Every one of its 103 markers is a met1 short or spacing
fault against a clock trunk net (``clk_delay_99_net`` 29 times,
``clk_tap_centre_9`` 17 times, gate outputs of the crossbar and the
elements), and each of those nets is one of the 78 trunk nets that the first
round had changed and routed with the signal nets, so that they have wires
below met3. The second round holds every trunk net with a wire as fixed
wiring, and these low wires then block the cells and routes of its own
edits. On the routing stage's database no trunk net has a shape below met3,
so the first round holds the same nets as it always did. The run was stopped
in the second round's antenna loop.

From 511b83d a round takes such trunk nets up before its route, and they are
routed with the rest; the trunk stage after the last round still routes them
again from met3. Run on run W's first-round database, with the extraction of
run W's second round, the round took up 78 nets (``FLW-0162``) and routed
with 0 violations after five iterations:

.. code-block:: text

   [INFO FLW-0162] 78 trunk nets with wires below met3 from an earlier round taken up
   [INFO DRT-0199]   Number of violations = 2562.
   [INFO DRT-0199]   Number of violations = 507.
   [INFO DRT-0199]   Number of violations = 426.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0096] ECO route: 0 violations left

Run W's build then went on from that second round with 591a025's flow
(``make signoff`` without ``--record``, its first round and everything before
it kept, since the change takes up no net there). The trunk stage routed all
1,672 trunk nets again from met3 with 0 violations and the 8,340 signal nets
over their cells with 0 violations. The trunk antenna loop's first round
left 2 route violations on 16 trunk nets, and its second round repaired 5
antenna nets and ended with 0 route violations and 0 antenna violations. The
final stage reported, on its own figures:

.. code-block:: text

   [INFO FLW-0040] final: WNS/TNS (ns) ss setup 0.064/0.000, hold 0.238/0.000; ff setup 4.248/0.000, hold 0.043/0.000

Run W's build was then taken through its views and sign-off (``make signoff
THREADS=4`` in the same folder, without ``--record``). The sign-off command
failed four checks: ``rebuilt`` (the Liberty views of the new layout against
the committed ones of release 2.0), ``record`` (figures against release
2.0's record), ``crossings``, whose qualified entry for the status snapshot
still named ``cfg_core``, which the two-phase status return no longer feeds
into a crossing (3de8684 drops the name; the check then passed 13 of 13 on
this database), and ``goals``, with the workload at 113.50 mW against 112.7
mW. Setup was +0.064 ns at ss and hold +0.038 ns at ff in every mode, and
27 checks passed. The project's clock check failed:

.. code-block:: text

   insertion delay             3.927      4.000
   skew                        0.853      0.700
   earliest arrival            3.074
   latest at u_acc_xbar/bank[1].u_queue/value[30]$_DFF_P_/CLK
   earliest at gram_sram[7].u_gram/u_data/value[11]$_DFF_P_/CLK
   FAIL skew 0.853 ns over 0.7 ns

Every other register stood between 3.17 and 3.76 ns. The clock ECO stage
answers both groups (Clock tree and routing manual, section Clock ECO, with
trials C and D on this run's second-round database).

Two tries before it failed in other ways and are not in the flow: leaving
those nets unheld with their wires made the route stop on a pin without
access point (``DRT-1231`` on ``clk_delay_158/X``), and, with that net taken
up, on a net the router found open (``DRT-0206`` on ``clk_tap_centre_8``).

Run X
-----

Run X is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of main on
8 threads, with the lock beside it. It started at 5b5ea84, and three commits
reached its clone while it ran, each before the stage that it changes: the
crossing entry of 3de8684 and the pending row of f742b6f before its sign-off
command, the clock ECO stage of d73098e after its second ECO round, and the
route check stage of 2fc1d21 after its read-net stage. Each time the running
``make`` was stopped and started again in the same folder, and it kept every
stage whose inputs' content had not changed, so every stage of the record
ran from the files of 2fc1d21 (fd3cd05 adds only documents).

Up to the second ECO round run X repeated run W line for line (tree 3.678 ns
and 0.250 ns at the estimate, first global route without overflow, routing
stage and both rounds with the same cells, figures and 0 route violations;
``FLW-0162`` took up 78 trunk nets in the second round). From there:

.. code-block:: text

   [INFO FLW-0174] clock ECO: clk_delay_71 made a clkbuf_2; clk_eco_gate_0 at (1648.2, 903.0) um and clk_delay_92, a clkbuf_4, at (1648.2, 894.9) um for bank 1's far queue leaves; 8 nets lose their wires
   [INFO FLW-0150] 14_trunks: 1673 clock-trunk nets routed from met3, 0 violations left
   [INFO FLW-0154] nets around the rerouted trunks: 0 violations left
   [INFO FLW-0150] 14_antennas_1_trunks: 16 clock-trunk nets routed from met3, 2 violations left
   [INFO FLW-0348] 14_antennas_1_rest: nets around the rerouted trunks, 0 violations left
   [INFO FLW-0097] 14_antennas_2: 0 violations left
   [INFO FLW-0156] 14_antennas_2: 0 nets over the antenna rule
   [INFO FLW-0354] no SRAM output net with a detour
   [INFO FLW-0176] 15_nets: 2 faults between nets in the router's check, on 2 nets
   [INFO FLW-0179] 15_checked: 1 signal nets routed again (net569), 0 violations left
   [INFO FLW-0182] 15_checked: 0 faults between nets in the router's check
   [INFO FLW-0040] final: WNS/TNS (ns) ss setup 0.083/0.000, hold 0.237/0.000; ff setup 4.244/0.000, hold 0.042/0.000

The antenna loop ended in its second round, with one to spare. Before the
route check existed, the final stage had read +0.083 ns of setup at ss and
+0.042 ns of hold at ff, and the sign-off command's routing check failed on
two met3 spacing markers between ``net569`` and
``u_acc_xbar/bank[2].u_add/gated_clock`` at (2019.8, 979.8) um, which no
route session of the flow had reported; that sign-off run was stopped there
and the route check stage written (2fc1d21). Its trial on this run's
``15_nets`` database took 7.7 minutes on 6 threads.

The sign-off command's Liberty views are built from the final database in
the same run. Before the sign-off command ran, the three Liberty views that
the run had just built were copied from ``build/views`` into the clone's
``views/``, as the commit of its record then holds them, so that the
``rebuilt`` check compared the LEF abstract and the four SDCs with release
2.0's committed ones and the Liberty views with those of this run.

The sign-off command (``--record``) ended:

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail power_mw: 113.45 (at most 112.7) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN burgee_smg (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every other check passed, crossings 13 of 13, routing 6 of 6, LVS 11 of 11
and the rule deck 3 of 3 among them. Setup and hold in each mode, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup ff
     - hold ss
     - hold ff
   * - func, ring
     - +0.083
     - +4.275
     - +0.278
     - +0.038
   * - shift, capture
     - +19.100
     - +22.887
     - +0.278
     - +0.038

The worst setup path at ss is the element pipeline's own
(``chain[2].u_pe/u_bcast`` to ``u_mul``), and the third worst, +0.163 ns,
ends on the new gate's enable (``clk_eco_gate_0``); the worst hold at ff is
between the response wrappers' read registers. ``runs/21_worst_paths_run_x.txt``
lists the three worst of each mode and corner. Every project check of
``make signoff`` passed; the clock check on the extracted wires:

.. code-block:: text

   insertion delay             3.757      4.000
   skew                        0.591      0.700
   earliest arrival            3.166
   latest at u_gram_seq/u_ahead_fetch/u_addr/value[11]$_DFF_P_/CLK
   earliest at gram_sram[7].u_gram/u_macro/clk1
   clock check passed on build/flow/final.odb

The rule check found 0 trunk shapes below met3 and passed reserved tracks,
padding, the power layer and the macro lanes; utilization was 44.24% at the
floorplan and 46.88% at the end; the scan check passed 8 chains; 305 hold
buffers, none with under 0.1 ns of setup slack at ss. The sign-off figures
(estimates where they rest on the macros' typical view): workload 113.45 mW
(clock 17.69, sequential 11.37, combinational 34.61, macro 49.78), 6,025 nJ
a slot, static IR drop 0.029% (0.52 mV); 37,099 cells from synthesis and
scan, 49,624 placed, 551,396 um2 of cell area; clock slew 126 ps at tt and
port skew 0.541 ns in shift.

The same final database in the other power configurations (``--only
bench,power``, and ``bench,power,ir`` for the first pass, each with its own
``--out``): 49.94 mW over the timeslot, 44.30 mW idle and 127.27 mW over the
first pass, with 0.036% (0.64 mV) of static IR drop there. The tables by unit
and cell class of the timeslot and idle windows are in
``runs/21_power_run_x.txt`` (``scripts/power_breakdown.py``); idle, the clock
trunk and taps draw 8.63 of the 12.30 mW that the design's own cells draw.
The workload misses its goal by 0.75 mW, which stays open in the pending
list; against run T's routing-stage figure the combinational power is 1.2
mW higher, the cost of the ECO rounds' repairs.

.. image:: ../doc/images/routed_run_x.png
   :alt: Final layout of run X
   :width: 100%

Run Y
-----

Run Y is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 7d1c9f5
on 8 threads, with the lock beside it: the configuration ring without
asynchronous resets on ``clk`` (run record "Configuration ring crossings",
section Reset races), and the flow without run X's clock ECO, whose named
cells no longer exist. Every stage ran from the files of that commit, in 3
hours 25 minutes to the end of sign-off. As for run X, the Liberty views
that the run built were copied into the clone's ``views/`` when the sign-off
command started, and the command was started again.

.. code-block:: text

   SIGNOFF FAIL burgee_smg (not signed off): 28 passed; failed: crossings, goals; not applicable: frozen, levels, faults, record
   crossings: 1 crossings with no [[crossing]] entry: u_cfg_ring.cfg_written (ring_clk) to u_cfg_ring.written_sync.stage1 (clk)
   crossings: u_cfg_ring.cfg: matches no crossing that an earlier entry has not taken
   goals: nothing fails under the pending row burgee_smg:goals:power_mw: remove the row
   power_mw=112.62 setup_slack_ns=0.011948 hold_slack_ns=0.049501 synth_cells=37120 ir_drop_pct=0.0287

Both failures are of inputs that 7d1c9f5 did not yet hold. The crossing
entries of the repaired ring came in the next commit; with them, ``signoff
run --only crossings`` on run Y's final database passed 13 of 13. The
workload power goal is met at 112.62 mW, so its pending row went. Setup and
hold are met in func, ring, shift and capture at ss and ff, with +0.012 ns
of setup at ss and +0.050 ns of hold at ff; LVS, the rule deck, routing,
antennas, equivalence and the gate simulation passed.

The project checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - run Y
   * - extracted clock at ss
     - 3.671 ns of insertion, 0.701 ns of skew against 0.7 ns: fails. Earliest
       ``gram_sram[5].u_gram/read_taken``, latest ``chain[3].u_pe/u_mul``
   * - rules, utilization, scan, floorplan, abstract, four-state
     - pass; 44.24% at the floorplan, 46.85% at the end, 8 chains
   * - hold buffers
     - stopped with CHK-0102 on ``chain[3].u_pe/hold5135``, the first hold
       buffer inside the hierarchy; with the check mended, run by hand on
       the same database: 344 hold buffers, 325 on func paths, none under
       0.1 ns of setup

The skew comes from leaves of Gram banks 3 and 5 and the Gram port's result
register, which the extracted wires bring 0.1 to 0.3 ns earlier than the
tree's estimate. The clock check's method read 0.711 ns on the first-round
database with the second round's extraction, and 0.709 ns on the second
round's database, so the ECO rounds did not move it. A clock balance stage
that slowed early subtrees by stepping their top buffer to a delay cell was
tried in a second clone (runs of 13_clock onward from run Y's second-round
database, c1d8e1b and db59faf): it made 25 leaf buffers delay cells and
estimated 0.595 ns on the same wires, and the trunk stage's second session
then stopped with DRT-1010. The stage was taken out of the flow again, and
the skew stays open.

In the same clone, moved to c662d06 (the crossing entries and the pending
list of main, with no input of a layout stage changed), ``make signoff
SIGNOFF_ARGS=--record`` kept every stage and ran the sign-off command again:
SIGNOFF PASS with 30 passed, the same 18 figures in ``runs/signoff.csv``,
and of the project checks only the clock check failed, at 0.701 ns as
before. ``signoff run signoff/burgee_smg.toml --release`` on that build
passed as well (31 passed). That was not a release run, whose build must be
fresh.

.. image:: ../doc/images/routed_run_y.png
   :alt: Final layout of run Y
   :width: 100%

Run Z
-----

Run Z took run Y's stages up to the second ECO round, whose inputs the
clock balance does not change, and ran ``make signoff SIGNOFF_ARGS=--record``
from there in a clean clone of 0a2f368 on 8 threads: the clock balance stage
of db59faf with its extraction in a session of its own. The trunk stage's
second session routed without ``DRT-1010`` this time, so that stop came from
saving the database after extraction in one session.

.. code-block:: text

   [INFO FLW-0190] clock balance: 25 buffers resized, 46 nets lose their wires; skew at ss 0.709 ns before, 0.595 ns estimated after
   clock check on the final database: 3.088 to 3.675 ns, skew 0.587 ns, passed
   FAIL  antenna      1 nets break an antenna rule: sum_imag[64] on met1 at u_acc_xbar/skid[2].slot[2].u_entry/value[55]$_DFF_P_/SCD (ratio 445.01, at most 400.00)
   FAIL  clocks       slew/func/tt_025C_1v80: 182.7 ps (at most 150), u_gram_port/u_result/value[60]$_DFF_P_/CLK; 26 of 6551 pins over
   SIGNOFF FAIL burgee_smg (not signed off): 28 passed; failed: antenna, clocks

Setup was +0.014 ns at ss and hold +0.050 ns at ff in every mode, and every
project check passed. Two faults remained:

- The stage had made 23 leaves ``clkdlybuf4s18_2``, among them the five
  leaves of the Gram port's result register with 7 to 11 registers each.
  A delay cell driving 26 to 35 fF gives about 0.15 to 0.19 ns of slew at
  tt, and the stage judged no slew. Each size now has a largest load, as in
  the tree stage's sizing.
- The trunk stage routed ``sum_imag[64]`` again around the resized cells,
  with about 100 um of met1 from its scan input. The three antenna rounds
  each gave it a diode beside the pin, on a met1 piece other than the
  gate's, and the net still broke the side-area rule after the third.

Without the delay cells on heavy leaves, slowing the result register's
leaves one by one reached only 0.688 ns in the estimate, because a smaller
buffer under its gate brought the gate's other buffer earlier. The stage
therefore also takes clock gates, slows the larger of two subtrees with the
same earliest register first, passes over a size that gains under 5 ps, and
then speeds up the latest leaf (commits 24f1f4e and 958f4da, tried on run Y's
second-round wires in a spare clone, 1.5 minutes a try).

.. list-table:: Clock balance at ss on run Y's second-round wires
   :header-rows: 1

   * - stage version
     - cells resized
     - estimated skew (ns)
   * - none (run Y)
     - 0
     - 0.709
   * - 0a2f368 (run Z)
     - 25
     - 0.595 (final 0.587)
   * - load limits
     - 12
     - 0.688
   * - 958f4da: gates, larger subtree first, latest leaf sped up
     - 14
     - 0.626

Run Z2
------

Run Z2 is revision 2.1's record run. It took run Y's stages up to the second
ECO round, whose inputs no later commit changed, and ran ``make signoff
SIGNOFF_ARGS=--record`` from there in a clean clone of 958f4da on 8 threads,
with the lock beside it, so every stage ran from the files of that commit.
The clock balance to the end of sign-off took 2 hours 15 minutes. As before,
the Liberty views that the run built were copied into the clone's ``views/``
when the sign-off command started, and the command was started again.

.. code-block:: text

   [INFO FLW-0190] clock balance: 14 buffers resized, 27 nets lose their wires; skew at ss 0.709 ns before, 0.626 ns estimated after
   [INFO FLW-0156] 14_antennas_3: 0 nets over the antenna rule
   SIGNOFF PASS burgee_smg: 30 passed; not applicable: frozen, levels, faults, record
   power_mw=112.63 setup_slack_ns=0.005182 hold_slack_ns=0.048555 synth_cells=37120 cell_area_um2=5.4968e+05
   insertion delay             3.622      4.000
   skew                        0.634      0.700
   every check passed

Setup and hold are met in func, ring, shift and capture at ss and ff, with
+0.005 ns of setup at ss and +0.049 ns of hold at ff, and the clock slew at
tt passes on every pin. The workload power is 112.63 mW against the goal of
112.7 mW, and the static IR drop 0.029%. Every project check of ``make
signoff`` passed: the extracted clock at 3.622 ns and 0.634 ns, with
``u_gram_port/u_result`` earliest and ``chain[3].u_pe/u_mul`` latest, 44.24%
utilization at the floorplan and 46.85% at the end, eight scan chains, and
344 hold buffers with none under 0.1 ns of setup.

.. list-table:: Run Y and run Z2
   :header-rows: 1

   * - figure
     - run Y
     - run Z2
   * - clock insertion and skew at ss, extracted (ns)
     - 3.671, 0.701
     - 3.622, 0.634
   * - setup at ss, hold at ff (ns)
     - +0.012, +0.050
     - +0.005, +0.049
   * - workload power (mW)
     - 112.62
     - 112.63
   * - cell area (um2)
     - 549,656
     - 549,678
   * - sign-off with the files of main
     - SIGNOFF PASS, 30 passed (c662d06)
     - SIGNOFF PASS, 30 passed (958f4da)

The worst setup path is run Y's, ``chain[0].u_pe/u_bcast/value[19]`` to
``chain[0].u_pe/u_mul/value[46]`` inside one element, and it lost 7 ps
(+0.0119 to +0.0052 ns). The balance moved no clock cell of that element;
where the 7 ps came from (the trunk stage's new routes or the trunk's load
above the resized cells) was not traced. No release run has been made.

.. image:: ../doc/images/routed_run_z2.png
   :alt: Final layout of run Z2
   :width: 100%
