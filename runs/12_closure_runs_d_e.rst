Closure runs D and E
====================

Runs D and E are the whole flow on the frozen RTL (80a3662) and the frozen
outline, on 8 threads, after the findings of run C (design review rows R29 to
R33). Run D is ``make`` from synthesis to the GDS at commit 5a9befb, with the
ECO fix of commit 421e42f for its second ECO. Run E starts from run D's
scan-stitched database, which its commits leave unchanged, and rebuilds the
clock tree and every stage after it with the leaf changes of R31 and the two
ECO rounds; it is the run that the sign-off record and the views come from.
Both ran side by side, each in its own checkout and build folder.

Rows in the Gram channels (run D)
---------------------------------

The channels between the Gram bank rows, and the bands south and north of the
columns, now keep their rows from the west rows to the east strip, under a
soft placement blockage. The global placer kept out of them: after global
placement 138 cells stood in the column region, against 1,592 after repair,
most of them repair buffers on the Gram buses (810 ``wire`` buffers).

.. list-table:: Placement stages, run D (run C in brackets)
   :header-rows: 1

   * - stage
     - func WNS at ss (ns)
     - cells moved by legalization
     - mean (um)
     - largest (um)
   * - global placement
     - -34.500
     - 37,498
     - 1.85 (2.69)
     - 113.97 (521.68)
   * - repair
     - -0.339 (-0.376)
     - 4,490
     - 22.40 (99.09)
     - 221.29 (539.69)
   * - detailed placement
     - +0.002 (-0.016)
     - 196
     - 3.44 (81.47)
     - 18.09 (446.89)
   * - scan stitching
     - -0.008 (-0.001)
     -
     -
     -

.. image:: ../doc/images/placed_runs_d_e.png

The channel rows brought taps of their own, and the floorplan's sizing rounds
first turned them into a larger outline (die 2,967.92 x 1,985.60 um). That
trial was stopped at placement; the core is now a setting at the frozen
2,941.24 x 1,961.12 um (design review R32), and the utilization at the
floorplan is 44.19% by the floorplan check.

Global routing after the tree and after every repair had no overflow on any
layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            792567        199595           25.18%             0 /  0 /  0
   met2            796170        172951           21.72%             0 /  0 /  0
   met3            753250         87627           11.63%             0 /  0 /  0
   met4            366691         30440            8.30%             0 /  0 /  0

.. list-table:: Timing in the route stages, run D, func with the test controls free
   :header-rows: 1

   * - point
     - setup at ss (ns)
     - hold at ss (ns)
     - hold at ff (ns)
   * - after global routing
     - -1.039
     - -1.710
     - -0.704
   * - after setup, hold and design repair
     - -0.230
     - +0.152
     - +0.050
   * - after antenna repair
     - -0.227
     - +0.152
     - +0.046
   * - routing stage, before the router
     - -0.280
     - +0.295
     - +0.050

The hold misses after global routing are now the test-mode paths of R30:
``ring_din`` into the ring registers (-1.14 ns at ss) and ``rst_n`` into the
reset synchronizer (-0.60 ns), which the flow now sees and repairs. The
routing stage's own global route found 678 nets over the antenna rule, and
its diodes left one.

.. list-table:: Router violations by iteration, run D (run C in brackets)
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 31,116 (33,610)
     - 14,706 (20,119)
     - 13,214 (19,154)
     - 1,567 (6,723)
     - 303 (4,750)
     - 86 (4,103)
     - 10
     - 2
     - 2
     - 0

The router ended with no violation after ten iterations in 17 minutes, and 74
nets broke the antenna rule on the routed wires.

The first ECO stage stopped the final stage: it had locked every cell before
repair and left the 46 cells that it resized locked, so legalization passed
over them, and the final stage's placement check found 18 overlaps among them and their neighbours (design review R33).
With resized cells unlocked, the second ECO on the same routed database added
112 cells and resized 46, routed 369 nets again to no violation, and its
three antenna rounds took the antenna nets from 77 to 9, 2 and 0. Its
extraction before repair read -0.446 ns of setup at ss and -0.132 ns of hold
at ff; repair reached -0.021 ns on its estimate, and the final stage's
extraction read -0.377 ns of setup (Gram write data, ``gram_sram[5]``
``din0[31]``) and -0.046 ns of hold at ss (``scan_in[0]``). That gap gave the
ECO its setup margin of 0.1 ns, the delay cells for hold endpoints that repair
leaves, and a second round.

Run D's sign-off
----------------

The sign-off command ran on run D's final database (after its second ECO, at
commit 421e42f) in full, as a check of the layout and not as a record:

::

   PASS  lock, design, size, structure, bench, coverage, placement,
         crossings, equiv, grid, power, parasitics, corners, macros,
         gatesim, ir, constrained, exceptions, sdc, mutants, rtl, goals
   FAIL  routing, antenna, lvs, drc   every item passes; each fails only
                                      because its pending row is still there
   OPEN  slack       setup -0.651 ns at ss on 86 endpoints (crossbar to the
                     Gram write data); hold -0.066 ns at ss (scan_in[0])
   OPEN  electrical  26 slew pins (1.772 ns, a net with ten stacked diodes
                     behind a buffer that the ECO's legalization moved
                     198 um); 40 Gram read pins over 27.56 fF (129.4 fF)
   OPEN  clocks      slew 265.75 ps at tt on 68 of 6,455 pins; port skew
                     passes
   ERROR rebuilt     no views had been built
   FAIL  record      not recorded

The router's markers, the rule deck, LVS and the antenna rule are clean for
the first time. The rest of run D's misses are the subject of run E: the
flow's extraction read -0.377 ns where sign-off read -0.651 ns, because it
used the nominal rules at both corners; the ECO left the cells that it
resized locked (R33) and its antenna diodes FIRM, which gave the project's
rule check 96 padding violations; the Gram read pins are never buffered by
the resizer (RSZ-2008); and the clock's slow pins are R31.

Clock leaves (run E)
--------------------

Run E rebuilt the tree from run D's stitched database with the leaf changes
of design review R31. The tree stage's own log of run E was overwritten when
a later restart of the stage was stopped; its figures below come from a trial
of the same script on the same input, whose database is byte for byte the
one run E used (same MD5).

.. list-table:: Clock tree on placement parasitics at ss
   :header-rows: 1

   * - figure
     - run D
     - run E
   * - leaf buffers
     - 617
     - 886
   * - leaf-balance delay cells
     - 640
     - 1,093
   * - insertion delay
     - 4.379 ns
     - 4.298 ns
   * - skew
     - 0.314 ns
     - 0.256 ns
   * - slowest clock pin, slew
     - 0.401 ns (``u_convolver/out``, 82 pins over 0.25 ns)
     - 0.141 ns (``resp[0]`` ``clk1``, none over 0.25 ns)

The latest tap is still the east strip's northern one, ``east_3``, 4,619 um of
trunk from the port, whose tap is reached at 2.660 ns and whose gated
registers at 4.298 ns.

Global routing after the tree had no overflow (met1 25.16%, met2 21.70%,
met3 11.80%, met4 8.66%). Setup at ss went from -0.920 ns after global
routing to -0.230 ns after repair, and to -0.179 ns before the router, with
hold met at both corners. The router took ten iterations (32,084, 14,724,
13,032, 1,798, 443, 211, 46, 5, 5, 0 violations) in 17 minutes, and left 78
nets over the antenna rule.

ECO rounds (run E)
------------------

Each ECO round extracts with the kit's maximum rules for ss and minimum for
ff, as sign-off does, buffers every SRAM output pin over its capacitance
limit, repairs setup with a 0.1 ns margin and hold, puts a delay cell beside
each hold endpoint within 0.1 ns that has 1 ns of setup slack, legalizes the
new and resized cells around the locked rest, routes the touched nets, and
repairs antennas up to three times.

.. list-table:: ECO rounds of run E
   :header-rows: 1

   * - round
     - setup at ss before (ns)
     - SRAM pins buffered
     - delay cells
     - cells added, resized
     - nets routed again
     - largest move (um)
     - antenna nets by round
   * - 1 (``12_eco``)
     - -0.706
     - 46
     - 52
     - 130, 134
     - 684
     - 194.07
     - 101, 11, 3, 1
   * - 2 (``13_eco``)
     - -3.621
     - 15
     - 50
     - 70, 24
     - 200
     - 23.48
     - 12, 0

The first round's repair reached +0.103 ns on its own estimate. Its routed
result read -3.621 ns: a repair buffer that legalization had to carry 194 um
from its place, with every neighbour locked, was left a ``clkbuf_1`` driving
0.281 pF at a 5.2 ns slew on the path from the Gram read port's request into
the crossbar's queues. The second round sized it up and ended at -0.271 ns of
setup at ss, on the Gram write data (``gram_sram[5]`` ``din0[31]``), with hold
met at ss (+0.230 ns) and ff (+0.051 ns) on the final stage's extraction.
The ECO's log line for the nets of moved diodes read 0 in every round,
although legalization moved 62, 13, 7 and 3 diodes: its comparison does not
see the moves, which is a listed weakness of the stage. The router's full
pass after each round routed every net from its guides, and sign-off's LVS
on the final layout is the check of the diodes' connections.

The final database has 47,340 placed cells (no fill, taps or macros): 37,079
from synthesis and scan, 3,454 diodes, 3,068 repair buffers and clones, 2,690
clock-tree cells, 405 spares, 271 hold buffers, 208 port buffers, 2 lockup
latches and 163 others, the ECO's SRAM-pin buffers and delay cells among
them (``scripts/cell_count.tcl``).

The project's clock check on the final stage's extraction (maximum rules at
ss) gives an insertion delay of 4.372 ns and a skew of 0.708 ns, against 4.0
and 0.7 ns (run C: 4.621 and 0.997 ns, on nominal rules).

.. image:: ../doc/images/routed_run_e.png

The picture is run E's final database, drawn by ``flow/image.py``: the
repair buffers of the Gram buses stand in the rows along the channels, beside
the macro edges, and no wedge is left at the channel mouths. No congestion map
is drawn: global routing after the tree and after every repair had no
overflow on any layer, so its congestion report is empty, and the usage per
layer is given above.

Run E's sign-off
----------------

``make signoff SIGNOFF_ARGS=--record`` ran on run E's final database at
commit cd1f118. It built every view afresh into ``build/views``, ran the
sign-off command and then the project's own checks:

::

   PASS  lock, rebuilt (12 views), design, size, structure, bench, coverage,
         equiv, mutants, placement, crossings, gatesim, parasitics, corners,
         power (136.0 mW), grid, macros, constrained, exceptions, ir (0.737 mV,
         0.04%), sdc, rtl, goals
   FAIL  routing, antenna, lvs, drc (0 markers over 236 rules), clocks
                     every item passes; each fails only because its pending
                     row was still listed
   OPEN  slack       setup -0.272 ns at ss in func and ring, 12 endpoints,
                     1.047 ns in all; hold met in every mode at every corner
   OPEN  electrical  19 slew misses at ss (1.889 ns on the Gram read port's
                     scan-enable pins), 2 Gram read pins at 29.19 and
                     28.73 fF against 27.56 fF
   N/A   record      17 figures written to runs/signoff.csv
   SIGNOFF FAIL burgee_smg (not signed off)

   own checks: fourstate pass; rules fail (trunk 4,620 shapes below met3;
   reserved, padding, power_layer and macro_lane pass); clock fail
   (insertion 4.372 ns, skew 0.708 ns); utilization pass (44.19% at the
   floorplan, 46.51% at the end); scan pass (8 chains); floorplan pass;
   abstract pass (223 pins, 100 reserved groups, 10 macros)

The three worst paths of each mode and corner are in ``12_worst_paths_run_e.txt``
beside this record, written by ``scripts/worst_paths.py`` from the sign-off
reports. In short:

.. list-table:: Worst path of each check, run E (func and ring alike)
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - path
     - where the delay goes
   * - func, ss, setup
     - -0.272
     - ``u_acc_xbar/bank[2].u_add/value[55]`` to ``gram_sram[5]`` ``din0``
     - 12.517 ns of data in 22 stages, 2.716 ns of it in inserted buffers,
       slowest stage 1.837 ns in the crossbar's logic
   * - func, ss, hold
     - +0.140
     - ``scan_in[0]`` to ``u_convolver/out/value[5]`` (scan input)
     - the port buffer, 0.382 ns
   * - func, ff, setup
     - +4.181
     - ``gram_sram[0]`` read data to ``u_data`` (half cycle)
     - 1.431 ns in 12 stages
   * - func, ff, hold
     - +0.040
     - ``est_data[10]`` to the tap store
     - the port buffer, 0.154 ns
   * - shift and capture, ss, setup
     - +20.150
     - ``gram_sram[0]`` read data to ``u_data``
     - 3.367 ns in 12 stages
   * - shift and capture, ss, hold
     - +0.144
     - ``scan_in[0]`` to ``u_convolver/out/value[5]``
     - the port buffer, 0.382 ns

With the pending list brought up to date (routing, drc, lvs, antenna and
clocks rows removed), the sign-off command ran once more on the same database
and views, without ``--record``:

::

   SIGNOFF OPEN burgee_smg (not signed off): 29 passed; open: slack,
   electrical; not applicable: frozen, levels, faults

The record check passed there, against the ``runs/signoff.csv`` of the run
before. The project's own clock and rule checks still fail, as listed in the
pending list.

Against run C, setup at ss improved from -1.502 ns on 82 endpoints to
-0.272 ns on 12, hold is met everywhere (the test-mode misses of -0.914 and
-0.538 ns are gone), the router, rule deck, LVS and antenna checks went from
3,366 markers, 468 markers, 40 shorts and 280 nets to none, and the clock
slew check passes.

Not run in runs D and E: a third ECO round; any change at placement to the
crossbar's write-data paths, which set the remaining setup misses.
