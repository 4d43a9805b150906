Closure run I
=============

Run I answers the findings from run G (design review rows R44 to R51): the
clock-trunk shapes at the pins, the chains of leaf-balance cells, slow stages
and slews on data nets, the timing of a clock gate's enable, the Gram banks'
locality and the ECO's margin. The RTL stays frozen at 80a3662 and the
outline at die 2,963.32 x 1,982.88 um. Every run below used 8 threads
unless it says otherwise.

What run G left
---------------

Run G's release (1.1, at 4021666) missed setup at ss by 0.026 ns on two
endpoints and held 4,421 clock-trunk shapes below met3 on its final
database. The rule check now splits them by the kind of net and by how far
each leaves the nearest cell of its net (um):

::

   kind          1-2      2-5     5-10  over 10
   port            0        0        2        2
   branch        543      480      177      257
   balance      1141      892      267      146
   gate          233      189       68       24

The worst endpoint, the enable of ``u_acc_xbar/bank[3].u_queue/gate/gate``,
had its clock at 2.261 ns and the launching register's at 3.437 ns. The gate
stood at (1,689.6, 1,243.0) um after the tree stage, moved there from the
placer's (1,780.2, 1,205.0) as one of the 88 gates of run G's R39, and the
cell that drives its enable at (1,593.4, 946.6). Its clock came through a
leaf and the gate, and its three ``clkbuf_16`` balance cells stood behind
the gate. On run G's final database, extracted at ss, 14,532 pins saw more
than 0.8 ns of transition, the worst data pin 1.314 ns
(``u_acc_xbar/_08310_/B1``).

Trial P: clock trunks routed first
----------------------------------

Trial P took run G's routed database, removed every signal wire and kept the
guides. The trunk nets (as the rule check finds them, 2,078) were routed
alone on 4 threads, first with the usual layers and then with met3 and met4
as the only routing layers:

.. list-table:: Trunk nets routed alone on run G's guides
   :header-rows: 1

   * - routing layers
     - trunk shapes below met3
     - router iterations
   * - met1 to met4
     - 4,204
     - 2 (876, 0 violations)
   * - met3 and met4
     - 1 (the via on ``ring_clk``'s met2 pin)
     - 4 (4,228, 134, 47, 0 violations)

So the met1 and met2 runs are the router's choice at the pins, not a result
of congestion. With met3 as the lowest layer, every pin is reached by a via
stack over it. The rest was then routed in a second session, from met1, with
the trunk wiring held: each trunk net was made special, its wire copied into
special wires and detached. The router ended clean after nine iterations
(30,702, 15,227, 14,421, 1,964, 365, 128, 40, 19, 19 and 0 violations) in 20
minutes, and the project's rule check read one trunk shape, on ``ring_clk``.

Three faults of the tool were met on the way, each answered in
``flow/trunk.tcl``:

* A route read from a database that had been routed before stopped with
  signal 11 in ``drt::io::Writer::updateDbAccessPoints`` when special signal
  nets were present. The stored access points are dropped before each
  session's first route.
* The router stopped on the guides of a special net (DRT-0218), so a held
  net's guides are kept aside and put back in their first order.
* The router keeps the pin access of its first call for the rest of the
  session. A second call, from met1, after the trunk route found the guides
  of 1,002 nets unconnected (DRT-0218), so the trunk route has a session of
  its own; in run I's first ECO round the antenna round's route stopped on
  16 held trunk nets whose diodes had moved (see below).

Trial B: bank locality
----------------------

Trial B asked whether each Gram bank's read-modify-write logic (the fetch,
add, recent and older registers, their clock gates and the 999 cells that
drive the write pins) placed against the Gram columns shortens the write
data and improves setup. It ran in a clone of the flow at ec02f75 (run G's
flow) on 4 threads, judged at global route against the same flow's own
baseline, which gave run G's figures. In that baseline each bank's logic
already stands at the east edge of the logic area, beside the Gram columns,
and bank 2's write data passes at most four buffers to the macro pins.

A placement region for each bank stopped the global placer (GPL-0304: it
took the area of the macros outside the region from the region's free area
and diverged), and placing the banks in a pass of their own diverged too
(GPL-0305). Moving each bank's cells as a block against the east edge of
its share of a 200 um strip west of the columns, and legalizing from there,
reached global route:

.. list-table:: Trial B at global route, func
   :header-rows: 1

   * - figure
     - baseline
     - banks moved
   * - setup at ss after repair (ns)
     - -0.293 / -1.894
     - -4.218 / -113.564
   * - overflow at the first route
     - 0
     - 886 (553 on met4)
   * - worst write pin, bank 0 / 1 / 2 / 3 (ns)
     - +0.048 / +0.037 / -0.008 / -0.053
     - +0.077 / +0.103 / -0.745 / -4.218
   * - write-data guides of bank 2, sum / longest (um)
     - 25,992 / 918
     - 26,213 / 1,242

Banks 2 and 3 did not fit beside their macros at their own spread (bank 3
was shrunk to a quarter), and the strip is where the Gram buses turn into
the row channels. The flow keeps its placement.

Run I
-----

Run I is the committed flow at afe35ea: the data-net limits of R46, one
delay cell for every four units of leaf balance and the balance ahead of a
clock gate (R45, R47), the trunks routed first and held (R44), and the
ECO's margin (R49). It was built with ``make`` through global route in the
working checkout, and its later stages were run by hand, stage by stage, in
a copy of the same checkout. Each stage read flow files equal to afe35ea's,
except that the stages through the tree read a settings file without the
list of clock ports, which only the routing stages read.

At placement, repair met the 0.8 ns limit with 5,462 buffers in 4,651 nets
(run G: 2,696 in 1,980), and the tree stage gave:

::

   [INFO FLW-0056] leaf balance, round 1: 783 delay buffers
   [INFO FLW-0056] leaf balance, round 2: 167 delay buffers
   [INFO FLW-0055] leaf balance, round 2: insertion 3.955 ns, skew 0.272 ns at ss

.. list-table:: Setup and hold in func, flow's own figures
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold at ss (ns)
     - hold at ff (ns)
     - run G, setup at ss
   * - placement, after repair
     - -0.270
     -
     -
     - -0.339
   * - tree, after repair
     - -0.067
     - +0.373
     - +0.050
     - -0.087
   * - global route, first
     - -0.939
     - -1.477
     - -0.627
     - -1.004
   * - global route, after repair
     - -0.149
     - +0.361
     - +0.051
     - -0.289
   * - before detailed routing
     - +0.002
     - +0.347
     - +0.050
     - -0.047

The first global route overflowed by 404 (368 on met4, at the row channels
between the Gram rows, x = 1,970 to 2,800 um) against none in run G: the
slew repair's buffers raised met4's demand from 30,976 to 37,976. The
routing stage's own global route left 61 routing cells over capacity, and
the router took them: the trunk session routed 1,716 trunk nets from met3
clean in 8.3 minutes, and the rest took nine iterations (30,995, 15,708,
14,604, 1,548, 264, 131, 39, 7, 7 and 0 violations) in 18.8 minutes.

ECO rounds
~~~~~~~~~~

The first round's first attempt stopped in its antenna round: the route
there found 16 held trunk nets whose diodes had moved without pin access
(DRT-0218), because the router keeps its first call's pin access for the
session. Later routes in a session now hold the first call's trunk nets
(afe35ea), and the round was run again from the same extraction.

.. list-table:: ECO rounds of run I
   :header-rows: 1

   * - round
     - setup at ss before (ns)
     - balance units taken out
     - write-clock delay cells
     - design repair (resized, buffers)
     - claimed after repair (ns)
     - cells added, resized
     - nets routed again
     - router violations left
     - time (s)
   * - 1
     - -0.310 / -3.012
     - 7 (7 cells)
     - 3
     - 1,120, 210
     - -0.029 / -0.029
     - 394, 1,134
     - 4,306
     - 0
     - 1,975
   * - 2
     - -0.128 / -0.162
     - 1 (1 cell)
     - 0
     - 86, 38
     - +0.164 / 0.000
     - 108, 143
     - 668
     - 10
     - 1,170

The first round routed 0.099 ns worse than it claimed; run G's first round
had claimed +0.093 ns. Run G's first round started from -1.006 ns. The
second round, with its 0.25 ns of margin, claimed +0.164 ns. Its routes
left 10 shorts between held trunk wiring and pins of cells that the round
had resized or moved beside it (``clk_tap_centre_1`` against
``u_gram_seq/_374_``, ``clk_leaf_280_net`` against ``clk_leaf_57_net``).

Trunk stage
~~~~~~~~~~~

The ECO rounds left 428 trunk shapes below met3 on 33 nets that they had
changed and routed from met1. Three versions of the trunk stage were tried
on the second round's database:

#. Every trunk net rerouted alone from met3 with the rest held: 160
   violations after 30 iterations, 126 of them on met3 at trunk pins, where
   signal wiring now stood over cells that the rounds had resized.
#. The 33 changed nets and those in the last round's router report
   rerouted from met3, with the 952 signal nets that had wires within 1 um
   of their cells taken up and routed again in a session of their own
   around the held trunks: both routes ended clean, but 117 of the nets
   taken up were trunk nets, which the second session routed from met1
   (408 shapes on the final database).
#. As the second, with trunk nets among the neighbours rerouted from met3
   (834358f): 150 trunk nets and 835 signal nets; the trunk route kept 14
   spacing faults on met3 between neighbour trunk nets and held wiring
   beside their own cells.
#. As the third, with the neighbours of every trunk net that the stage
   reroutes taken up in turn (60699e4). On this database the closure took
   in all 1,710 trunk nets and 9,562 signal nets. The trunk route ended
   clean after six iterations (2,931, 111, 54, 2, 2 and 0 violations), and
   the signal nets around the held trunks after ten (28,361, 6,465, 5,228,
   690, 173, 42, 17, 16, 16 and 0), in 11 minutes. This version is the
   flow's (60699e4).

Final database and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/routed_run_i.png
   :alt: Run I's final database: the response SRAMs in the west, the logic in the centre, the Gram banks in the east

The final stage of the fourth version read +0.002 ns of setup at ss (TNS
0.000), +0.334 ns of hold at ss and +0.056 ns at ff, on the kit's maximum
and minimum extraction rules. The project's checks on that database:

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
   clock check passed

   utilization check passed: 44.19% at the floorplan, target 44% within 1 point, 47.48% at the end
   scan: 8 chains passed, 0 failed
   floorplan checks passed on build/flow/7_placed.odb

At ss, 5 pins of the final database see more than 0.8 ns of transition
(run G: 14,532), the worst 1.462 ns at the input of a scan-enable branch
buffer, which case analysis holds in ``func``, and the next 0.833 ns.

The sign-off command ran on that database in a scratch clone of 60699e4,
started by hand with its views built from the database and copied into the
clone's ``views/`` (so its rebuilt check compared a view with itself). It was
stopped during the rule deck, so the deck, the record and the verdict were
not reached, and its reports were lost to the next run in the same folder.
Until then:

::

   FAIL  antenna      0 of 1 items passed, 208 s
           fail nets: 24 nets break an antenna rule: bank_read_real[51] on met2 at u_gram_port/_168_/A1 (ratio 452.47, at most 400.00), ...
   FAIL  slack        96 of 97 items passed, 315 s
           fail pending/*: nothing fails under the pending row burgee_smg:slack: remove the row
   PASS  routing      6 of 6 items passed, 590 s
   PASS  lvs          11 of 11 items passed, 1083 s

Every other check that it reached passed: design, size (35,014 cells of
logic), bench, coverage, structure, equiv, mutants, crossings, placement,
gatesim, grid, macros, parasitics, electrical, corners, power, constrained,
clocks, exceptions, sdc, ir and rtl. Setup and hold are met in every mode at
ss and ff, which empties the pending list's slack row. The 24 antenna nets
are signal nets that the trunk stage's signal session routed again without
antenna repair.

Antenna repair in the trunk stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's antenna loop was made a procedure and run in the trunk stage's
signal session after its route (7e5cc2b). It added diodes to the 24 nets
and ended with no antenna and no router violation after two rounds, but the
database it left broke the rules: 20 met4 shapes on a reserved group, where
two nets (``clk_leaf_235_net`` and
``chain[0].u_pe/antenna[0].u_row/gated_clock``) held the same shapes, 137
trunk shapes below met3 and one trunk net without wires; the abstract writer
stopped on one of those met4 shapes (FLW-0116). The antenna rounds' routes
are the session's second and third, which hold the trunk wiring by
detaching each net's wire and attaching it again; that a detached wire did
not come back to its own net is suspected and was not settled. The change
was taken out again (4a2a6ec), and the antenna row of the pending list
carries the 24 nets.

Release 1.2
-----------

The clean-checkout release run has not been made. With the flow settled at
60699e4 only at 18:30 of this session, and about three hours of flow and 40
minutes of sign-off on 8 threads, it could not end within the session. The
committed views stay those of run G, since run I's final database fails the
antenna check.

What failed or went unchecked
-----------------------------

* The flow has not been run from one clean checkout since 834358f; run I's
  stages were run in parts, in two checkouts, and its trunk stage on a copy
  of its second ECO round's database.
* The rule deck was not run on run I's final database, nor on trial P's.
* The worst stage delays of R46 were not measured again: the sign-off's
  path reports were lost.
* A met3 pin for ``ring_clk`` was tried through placement in a scratch
  clone and failed the floorplan check (the pin did not reach the north
  edge); it is not in the flow.
* The first global route of run I overflowed by 404 against none in run
  G; the router took the routing stage's 61 remaining cells, but the
  margin is smaller.

