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
