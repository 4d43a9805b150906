Closure run F
=============

Run F is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 339464d, on 8 threads, from synthesis to the sign-off command and the
project's own checks. Before it, a clean checkout of fb055a4 (the state of run
E) was signed off the same way, and four trials on copies of run E's
databases, on 3 or 4 threads each, found the causes that run F answers (design
review rows R34 to R38). The RTL is frozen at 80a3662 and the outline at die
2,963.32 x 1,982.88 um, as for runs D and E.

Run E again, from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of fb055a4, in a
folder other than the one run E was built in, took 56 minutes to the GDS,
33 minutes in the sign-off command and 3 in the project's checks. Every stage report up to global routing
was equal to run E's, byte for byte, and every figure after it too: setup
-0.27236 ns at ss on the same 12 endpoints (1.047 ns in all), the same 4,620
trunk shapes in the rule check, insertion delay 4.372 ns and skew 0.708 ns,
utilization 44.19% and 46.51%, 8 scan chains passed. The flow repeats exactly
at a fixed thread count.

Sign-off ended in SIGNOFF FAIL, on one check that run E had passed:

::

   FAIL  rebuilt      8 of 12 items passed
         fail views/burgee_smg.v.gz: differs from build/views/burgee_smg.v.gz
         fail views/burgee_smg_ff_n40C_1v95.spef.gz: differs from ...
         fail views/burgee_smg_ss_100C_1v60.spef.gz: differs from ...
         fail views/burgee_smg_tt_025C_1v80.spef.gz: differs from ...
   OPEN  slack, electrical (as run E)
   SIGNOFF FAIL burgee_smg (not signed off): 27 passed; failed: rebuilt;
   open: slack, electrical

24 nets that synthesis named after inlined functions carry the RTL file's
absolute path (``u_convolver/limit$func$/work/main/rtl/convolver.v:265...``),
so the netlist and the parasitics differ between checkouts in those names
alone (design review R34). The final stage now takes the checkout's folder
out of such names.

Trials on run E's databases
---------------------------

Gram write clocks (trial A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run E's worst paths end on the Gram macros' write data. The Gram clock trunk
leaves the crossbar's at the root's second inverter, so about 3.3 ns of clock
path on each side carries the 5% derate, early at the macro and late at the
launching register: ``gram_sram[5]`` ``clk0`` at 3.650 ns early against
3.993 ns late at ``u_acc_xbar/bank[2].u_add/value[55]``, which costs 0.34 ns
of the path's -0.272 ns. Trial A put one ``clkbuf_8`` (about 0.25 ns) ahead of
each Gram ``clk0`` leaf in the ECO, capped at the latest register arrival.
Its first round read -6.809 ns after routing: the resizer had put a
``clkbuf_1`` before 0.442 pF of wire on a convolver net (8.1 ns of slew),
which led to the cause in R35 below. The delay buffers were dropped from the
flow: they would have moved the far Gram clock pins from about 3.9 to 4.15 to
4.33 ns, past the requirement that the clock reach the far banks within the
4.0 ns insertion cap, and in the trial's second round one macro's clock read
0.83 ns later than before its buffer, which the trial did not explain.

Forward multiplexers (trial B, planning only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same paths the crossbar's forward multiplexers (``o31ai_4``) stand at
x = 2,871 um beside the Gram read registers that feed one input, while their
select comes from the bank compare at x = 1,842 um and their output goes to
the bank adder at x = 1,690 um: the path runs about 2.2 mm out and back
through three repeaters, and the multiplexer takes 1.837 ns driving 64 fF.
A planning step was written that would move such a cell halfway between the
logic before and after it on a failing path, if the connections that the
move lengthens keep 1.5 ns of setup. On run E's routed database (before the
ECO) it left 15 cells in place, the forward multiplexers of run E's worst
paths among them, because the connections that the move would lengthen are
on failing paths too (-0.002 to -0.706 ns), the Gram read data into the
read-modify-write among them; the trial stopped on the first cell that it
would have moved, which was still locked. The step was not taken further and
is not in the flow.

Parasitics in the ECO (trial C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO read the extracted parasitics and repaired on them, but gave the
resizer no source of estimates. A session on run E's routed database read:

.. list-table:: Setup WNS at ss in func, run E's routed database before the ECO
   :header-rows: 1

   * - parasitics
     - WNS (ns)
   * - extraction, maximum rules
     - -0.706
   * - placement estimate
     - +0.027
   * - global-route estimate
     - -0.179
   * - global-route estimate, then the extraction read over it
     - -0.706
   * - the same, after a repair_design pass
     - -0.704

The extraction read over an estimate replaces it on every net, and the
repair keeps the extracted figures of nets that it does not change. A net
that the resizer makes or changes, however, had no parasitics at all in the
ECO: run E's first round left a ``clkbuf_1`` before 0.281 pF, trial A one
before 0.442 pF, and each round's repair reached about +0.10 ns on its own
figures and routed far worse. The ECO now estimates by global route first and
reads the extraction over it (R35).

Clock-trunk shapes (trial D)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule check's 4,620 trunk shapes below met3 on run E's final database lie
at these distances from the nearest cell of their own net (the rule allows
shapes within 1 um of such a cell as pin access):

.. list-table:: Trunk shapes below met3, run E
   :header-rows: 1

   * - distance to a cell of the net
     - met1
     - met2
   * - up to 2 um
     - 465
     - 2,740
   * - 2 to 5 um
     - 114
     - 717
   * - 5 to 10 um
     - 12
     - 151
   * - over 10 um
     - 28
     - 389
   * - at the port
     - 0
     - 4

Most are the router's access to trunk pins, just outside the allowance; the
longest are met2 runs of 40 to 77 um along the shared climbs, where the 16
centre chains climb one column. A fresh global route of run E's tree gave 83
of its 476 trunk nets met1 or met2 guides longer than a routing cell, although
their layer range is met3 to met4. Spreading the chains that share a climb
over lanes 13.8 um apart brought that to 35 of 474 on the same tree, but the
first global route after it overflowed (530, 485 of them on met4, against
none in run E). The lanes were taken out again before run F; the rule stays
open (R37).

Scan-enable leaves (trial E)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stage groups the scan-enable loads 32 to a leaf in netlist order,
before placement, and the placer pulls each leaf between its loads. In run E
``scan_en_leaf_buffer_159`` at x = 1,341 um drove three Gram port flops at
x = 2,868 um over 0.53 pF of wire, which sign-off read at 1.889 ns of slew
against 1.5 ns, while the resizer's repair passed it (R36). Regrouped by place
after stitching, at most 32 loads and 250 um each way to a leaf, run E's
stitched database has 327 leaves under 32 branches, the farthest load 320 um
from its leaf, and the stage's setup at ss is unchanged (-0.008 ns).

Run F
-----

Run F is the flow of commit 3f62363 with the changes of R34 to R36 and R38:
the scan-enable leaves rebuilt by place at the stitch stage, the ECO's
estimates and buffers, and the final stage's net names. The tree and routing
scripts are run E's. It was first started from a clean clone of 339464d; its
first ECO round stopped on an output port among the hold endpoints (fixed in
b15ea8d) and its second on the global-route estimate (RSZ-0074, fixed in
3f62363 by estimating the second round by placement). Make redid the stages
whose inputs changed. For the last fix, which changes only what the second
round does, the first round's database was kept by hand: its stage's content
sum was brought up to date and the database marked current. The release run
below repeats run F from a clean checkout in one pass.

.. list-table:: Setup and hold at ss and ff in func, flow's own figures
   :header-rows: 1

   * - stage
     - parasitics
     - setup at ss (ns)
     - hold at ss (ns)
     - hold at ff (ns)
   * - scan stitching
     - placement
     - -0.008
     -
     -
   * - tree, after repair
     - placement
     - -0.008
     - +0.265
     - +0.050
   * - global route, first
     - global route
     - -0.976
     - -1.963
     - -0.838
   * - global route, after repair
     - global route
     - -0.212
     - +0.281
     - +0.051
   * - before detailed routing
     - global route
     - -0.156
     - +0.282
     - +0.050
   * - ECO round 1, before
     - extraction
     - -0.834
     - +0.234
     - +0.027
   * - ECO round 2, before
     - extraction
     - -0.357
     - +0.245
     - +0.041
   * - final
     - extraction
     - -0.286
     - +0.245
     - +0.045

Global routing after the tree and after every repair had no overflow on any
layer (met1 24.69%, met2 21.26%, met3 11.73%, met4 8.69% of capacity). The
router took ten iterations (32,464, 16,207, 15,244, 1,972, 296, 75, 14, 1, 1,
0 violations) in 22 minutes.

.. list-table:: ECO rounds of run F
   :header-rows: 1

   * - round
     - estimates for changed nets
     - far-load buffers
     - SRAM outputs buffered
     - design repair (resized, buffers)
     - setup repair's own end (ns)
     - delay cells
     - cells added, resized
     - nets routed again
     - largest move (um)
     - antenna nets by round
   * - 1
     - global route
     - 16
     - 47
     - 282, 96
     - -0.102
     - 51
     - 232, 321
     - 1,420
     - 217.60
     - 101, 11, 2, 0
   * - 2
     - placement
     - 1
     - 3
     - 21, 16
     - +0.031
     - 46
     - 69, 41
     - 268
     - 14.60
     - 2, 0

With estimates for the nets that it changes, the first round's repair stopped
at -0.102 ns on its own figures, where run E's claimed about +0.10 ns, and the
routed result read -0.357 ns. The second round's placement estimates are the
optimistic kind again: it claimed +0.031 ns and routed to -0.286 ns. A trial
of the first round alone on run E's routed database (trial F, on 4 threads)
read -0.306 ns after routing; its second round stopped with the same
RSZ-0074.

.. image:: ../doc/images/routed_run_f.png

The picture is run F's final database, drawn by ``flow/image.py``. No
congestion map is drawn: global routing had no overflow on any layer after
the tree and after every repair.

Run F's sign-off
----------------

``make signoff`` on run F's build, with the views of run E still committed
and the pending list of run E, gave:

::

   PASS  lock, design, size, bench, coverage, structure, equiv, mutants,
         crossings, placement, gatesim, grid, antenna, parasitics, corners,
         macros, power (136.0 mW), clocks, constrained, exceptions, sdc,
         ir (0.737 mV, 0.04%), routing, rtl, lvs, drc, goals
   FAIL  rebuilt     the committed views were run E's
   FAIL  electrical  every slew, capacitance and fanout item passes; the
                     check failed only on the pending row that still listed
                     it (run E: 19 slew and 2 capacitance misses)
   OPEN  slack       setup -0.28633 ns at ss in func and ring on 6 of 13,559
                     endpoints (1.052 ns in all), u_acc_xbar/bank[2].u_add/
                     value[54] to gram_sram[5] din0[21]; hold +0.030 ns worst
                     (ff, func and ring), +0.032 ns in shift and capture
   SIGNOFF FAIL burgee_smg (not signed off): 27 passed; failed: electrical,
   rebuilt; open: slack

On each of run F's three worst paths the slowest stage is one of the
crossbar's forward multiplexers (``u_acc_xbar/_07454_``, ``_07478_`` and
``_07470_``, 1.342 to 1.405 ns), the cells of trial B: the ECO made them
faster than run E's 1.837 ns, and the long way out to them and back remains.
The clocks at the ends are 3.996 ns late at the launching register and
3.664 ns early at the Gram macro.

Sign-off's clocks check passes, with 87.4 ps of clock slew at its worst
and a mean arrival of ``clk`` at the registers of 3.825 ns at ss, 2.199 ns at
tt and 1.526 ns at ff in ``func``.

The project's checks on the same database: four-state passed; rules failed
on the trunk rule alone (4,845 shapes; reserved tracks, padding, power layer
and macro lanes pass); the clock check gave 4.364 ns of insertion and
0.705 ns of skew at ss (latest ``u_convolver/out``), against 4.0 and 0.7 ns;
utilization 44.19% at the floorplan and 46.57% at the end; scan 8 chains
passed; the floorplan and abstract checks passed (223 pins, 100 reserved
groups, 10 macros).

The final database has 47,596 placed cells (no fill, taps or macros): 37,077
from synthesis and scan, 3,451 diodes, 3,198 repair buffers and clones, 2,690
clock-tree cells, 405 spares, 262 hold buffers, 208 port buffers, 2 lockup
latches and 303 others, the rebuilt scan-enable leaves and the ECO's buffers
and delay cells among them (``scripts/cell_count.tcl``).

The views of run F were then committed (dc0944c) and the electrical row
removed from the pending list (cad75d3), which is the commit of the release
run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of cad75d3, on 8
threads, in a folder of its own. Every stage report was equal to run F's,
byte for byte, from the stitched database to the final stage. It took
62 minutes to the GDS, 4 more for the views, 29 in the sign-off command and
about 4 in the project's checks. Sign-off gave:

::

   PASS  lock, rebuilt (12 views), design, size, bench, coverage, structure,
         equiv, mutants, placement, crossings, gatesim, antenna,
         power (136.05 mW), grid, parasitics, electrical, corners, macros,
         clocks, exceptions, constrained, ir (0.737 mV, 0.04%), sdc,
         routing, rtl, lvs, drc (0 markers), goals
   OPEN  slack       setup -0.28633 ns at ss in func and ring on 6 of 13,559
                     endpoints (1.052 ns in all); hold +0.030411 ns worst
   N/A   frozen, levels, faults, record
   SIGNOFF OPEN burgee_smg (not signed off): 29 passed; open: slack

The project's checks gave the same figures as on run F's build: four-state
passed; rules failed on the trunk rule alone (4,845 shapes); the clock check
gave 4.364 ns of insertion and 0.705 ns of skew; utilization 44.19% and
46.57%; scan 8 chains passed; the floorplan and abstract checks passed. The
make target therefore ended with ``failed: check-rules check-clock``, the two
open items of the project's checks in the pending list. ``runs/signoff.csv`` and ``runs/13_worst_paths_run_f.txt``
come from this run.
