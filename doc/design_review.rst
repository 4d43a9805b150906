Burgee-SMG design review
========================

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
cases by hand against the kit's LEF and Liberty and ran no tool. Each finding
below names its failing case, the change made, and the bench run or flow run
that covers it. Runs of the testbench are named by their plusargs, as listed
in the Burgee-SMG verification manual.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset after an even number of ``ring_upd`` pulses leaves the
       core on defaults while the ring holds written values, and a ring reset
       mid-slot changes the shift under a running slot.
     - serious
     - The core captures the configuration on each update toggle and when
       either reset ends; a slot takes the copy at its start.
     - bench runs for core reset and ring reset alone, each after an even and
       an odd number of updates, and ``ring_upd`` during a slot
   * - R2
     - A rejected job leaves its estimate set in the store, and every later
       slot runs on the previous slot's channel.
     - serious
     - Jobs and sets carry a slot tag; a rejected job consumes its set, and an
       older set is discarded.
     - bench run with a rejected job between valid ones, and sets sent ahead
       of and behind their jobs
   * - R3
     - A core reset in mid-set makes the next word tap 0; a job with fewer
       code words than its count swallows the next header.
     - serious
     - ``job_last``, ``est_last``, ``est_tag`` and header bit 31 frame every
       transfer; frames of the wrong length are discarded or rejected.
     - bench runs with a core reset in mid-job and mid-set, senders holding
       their frames, and a job whose last word disagrees with its count, each
       followed by a transfer in the first cycle after
   * - R4
     - A duplicate code or a code with its parent passes a column count and
       gives a singular Gram matrix; log2 Q of 5 gives no columns; a count of
       0 offers a stale page.
     - moderate
     - A 16-leaf mask rejects duplicates and parent-child pairs; log2 Q above
       4, k not below Q and counts of 0 or above 16 are rejected.
     - bench run with each invalid job kind, checking ``job_err`` and that no
       page is offered
   * - R5
     - A release held for two cycles across a page change returns the page
       just offered, which the next slot then overwrites.
     - moderate
     - ``gram_release`` is a one-cycle pulse, ``gram_valid`` is low for at
       least one edge after a release, and a release while it is low is
       ignored.
     - bench run with a two-cycle release and a release with no page offered
   * - R6
     - Indexing the scrambling code from v(0) turns every response by 90
       degrees and leaves the Gram matrix unchanged.
     - serious
     - c_j[m] = c(Q, k)[m] v(Qs + m + 1) with i from 1 to 16, following
       TS 25.223 Release 17, which has no code-specific multiplier.
     - model test of the first-chip rotation, and the bench run that checks
       responses for SF 16, SF 4 at s = 1 to 3 and SF 1
   * - R7
     - Seven elements take 3,114 cycles a slot with groups of 7, 7 and 2
       against a goal of 2,970.
     - moderate
     - ``PE_COUNT`` is 6; the specification's schedule gives 3,300 cycles
       against 3,465.
     - the workload run's ``slot_cycles`` and ``pe_count``
   * - R8
     - One Gram read at a time, waiting for a free bank cycle, takes longer
       than a slot for a page of 392 entries.
     - serious
     - The port takes a request every cycle and answers in order at four
       cycles; a read has priority at its bank and the displaced sum waits in
       its skid buffer.
     - workload run, whose Cholesky model reads every entry at one request a
       cycle during the next slot
   * - R9
     - Reserved met4 groups cover met4 pins of every SRAM at any offset.
     - serious
     - The reservation stops at each macro's halo; the modem's nets cross
       macros on met5.
     - the rule report on the routed database, and routing with no open on a
       macro pin (not yet run)
   * - R10
     - A clkbuf_16 chain from the southwest corner reaches the far banks in
       about 4.6 ns derated, against 4.0 ns.
     - serious
     - A trunk of clkinv_16 pairs about 700 um apart on met3 and met4, budget
       2.1 ns trunk and 1.4 ns gates and leaves.
     - the clock script's insertion and skew over every register and macro
       clock pin after the tree and after routing (not yet run)
   * - R11
     - Macros flush with a core edge lose pins; a Gram column needs 1,890 um
       against a core height of about 1,930 um.
     - moderate
     - Halo and pin channel on every side of every macro; column height
       checked when the outline is fixed.
     - the floorplan check in CI, and global routing with no overflow at the
       macro edges (not yet run)

A second reading of the plan against the requirements, again without running
any tool, gave the cases below. Each was then tried on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - Responses and Gram pages carry no slot tag, so after a rejected job
       or a core reset in mid-slot the data detector pairs a slot's
       responses with the wrong matrix, and every later slot stays shifted.
     - serious
     - ``resp_last`` and ``resp_tag`` travel with every response word and
       ``gram_tag`` with the offered page. A core reset abandons the slot's
       responses and its page.
     - bench runs ``core_reset`` (three cut frames, and a rejection after a
       lost set) and ``tags``, with the tag and last-word checks on every run
   * - R13
     - The met5 supply straps cross every macro east to west, so a modem net
       that leaves a reserved met4 group at a macro halo cannot cross the
       macro on met5 as the plan intends.
     - serious
     - Each met5 strap is cut back to the supply rings at the macro's east
       and west edges, so met5 is free over the rest of every macro.
     - the power grid stage (strap cuts and connectivity), and the rule
       report on the routed database, which fails on any met5 shape over a
       macro between its rings
   * - R14
     - In scan capture the ring registers run on ``clk`` through the clock
       mux, so the configuration and status crossings become same-clock
       paths whose hold no mode checks. The placed design missed hold there
       by 0.16 ns at ff (status toggle to its ring-side synchronizer).
     - serious
     - A fourth sign-off mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0),
       at both corners. The flow repairs after the tree with both test
       controls free, so shift and capture paths get hold repair.
     - sign-off timing in mode ``capture`` at ss and ff
   * - R15
     - The tag comparison modulo 16 is defined, but not how the modem
       numbers slots. Numbering by timeslot (0 to 6) makes a new subframe's
       first set look older than a waiting job, so slots are lost and one
       runs on a set from 5 ms later.
     - moderate
     - The sequencer and estimator number jobs and sets consecutively modulo
       16. The comparison in the intake was already as required.
     - bench run ``tags`` (wrap from 15 to 0 after a lost set, and sets 7
       and 8 or more ahead)
   * - R16
     - A ring reset clears the update toggle, which the core saw as an
       update only after an odd number of updates, so slots during a ring
       reset used the default or the loaded shift depending on that count.
     - serious
     - The core also takes the default when it sees the ring reset asserted,
       and holds its status toggle at 0 until the ring restarts.
     - bench run ``ring_hold`` (one update, two updates, and ``ring_upd`` held
       through the reset)

Closure findings
----------------

The rows below came from a reading of run B's record, layout picture,
pending list and flow scripts, with nothing run. Each was then answered by a
run of its own, recorded in run record "Closure run C".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The placer packed the logic at a density of 0.45 into a third of the
       free core, with no room for padding and repair growth, and the router's
       first pass left 23,825 met1 shorts across it.
     - serious
     - Density 0.30. Each legalization logs its mean and largest move. The
       largest moves are repair buffers on the Gram buses, which land in the
       channels and are carried to the row ends.
     - run C: the logic spreads over about half of the free core; the first
       detailed-route pass left 16,528 met1 shorts
   * - R18
     - 805 of the 864 global-route overflows after the tree were on met4 at
       the Gram macros' pin edges.
     - serious
     - On the spread placement no Gram edge overflowed. The remaining 54 lay
       on the lower response macro's top edge, 0.96 um above a routing-cell
       boundary; the macro now sits just below one.
     - run C: overflow 0 on every layer after the tree, with the macro-edge
       sweep in the record
   * - R19
     - The Gram read port stood west of the columns, so each read bit crossed
       the column region twice (802.6 fF on a read-data net in run B).
     - moderate
     - The east strip, widened to 120 um, keeps rows, and the read port's
       multiplexer and output registers are placed there beside the
       ``gram_*`` pins.
     - run C: bus lengths and port slack in the record
   * - R20
     - No timing repair ran after global routing, and the router started at
       about -5 ns.
     - serious
     - Design, setup and hold repair on global-route parasitics; a second
       pass after the antenna diodes at the start of the routing stage.
     - run C: -0.435 ns setup at ss and hold met at ss and ff before
       detailed routing
   * - R21
     - The clock tree lost 0.5 ns of insertion and 0.9 ns of skew between the
       placement estimate and the extracted layout, from detoured leaf nets.
     - serious
     - Overflow 0 removes the detours. A spacing rule on the clock nets
       overflowed global routing in every form tried and is not used. Taps
       cover at most 600 um, and the east strip is fed from the root.
     - run C: the tree's figures on the extracted layout are in the record
   * - R22
     - The detailed router was bounded to one pass.
     - serious
     - One call bounded at 30 iterations, each iteration's count copied to
       the stage report.
     - run C, detailed routing
   * - R23
     - Placement repair used ``probec_p_8`` and cut 239 supply pins off the
       grid.
     - serious
     - The don't-use list is applied in every stage that reads the library.
       Spare cells get their supplies before they are made dont_touch.
     - sign-off check grid on the routed database
   * - R24
     - In shift and capture, ``ring_din`` and ``ring_rst_n`` into the ring
       registers missed hold by 1.573 ns, and no repair saw those paths.
     - serious
     - After the tree the flow gives both ports capture mode's hold budget
       on ``clk``, and leaves ``ring_rst_n``'s hold false path out of its own
       reading of the constraints.
     - run C: global-route hold at ss went from -2.047 ns to +0.203 ns
   * - R25
     - No stage fixed the last misses on the routed database.
     - moderate
     - The ECO stage extracts in a session of its own, repairs with the other
       cells locked, routes the touched nets again, repairs antennas on the
       routed wires and records what it changed.
     - run C, ECO stage
   * - R26
     - The cell count rose from 38,672 at the first placement to 48,339 with
       no breakdown.
     - minor
     - ``scripts/cell_count.tcl`` splits the count by origin.
     - run C: the breakdown is in the record
   * - R27
     - The block had no spare cells for metal-only changes.
     - moderate
     - 45 clusters of a scan flop and seven gates with a tie cell, about 1%
       of the cells, spread over the logic after global placement.
     - the floorplan check counts the spare flops apart; the integration
       notes list the clusters
   * - R28
     - Over each SRAM the met5 straps are cut back, but a full strap row
       runs inside the macro's halo above or below it, so a modem net that
       leaves a reserved met4 group at the halo cannot cross the macro on met5
       north to south.
     - serious
     - The met5 lanes take in the halos above and below each macro: the
       power-grid stage cuts the straps over the macro and both halos, so the
       nearest full strap lies outside the halo on each side.
     - the abstract check, whose lanes now take in the halos: it fails run C's
       abstract with 17 markers, one for each full strap in a halo, and
       passes the abstract of the closure runs after it

Findings from run C
-------------------

The rows below came from run C's record and from sign-off's reports on its
final database. Each was answered in run D or run E of the run record
"Closure runs D and E".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - The row channels between the Gram banks had no rows, so the Gram
       buses' repair buffers were legalized into wedges at the row ends at
       the channel mouths. 3,565 of the router's 4,103 violations after
       iteration 5 lay there, and the macros' read pins drove up to 340 fF of
       channel wire against 27.56 fF.
     - serious
     - The channels, and the bands south and north of the columns, keep
       their rows from the west rows to the east strip, under a soft
       blockage that the global placer keeps out of and legalization uses.
     - run D: placement repair moved cells by 22 um on average (99 um in run
       C), and the router reached no violation in ten iterations
   * - R30
     - R24's fix did not reach sign-off: the flow held ``ring_en`` at 0,
       which closes the ring registers' input multiplexer, so its hold repair
       saw no path from ``ring_din`` (-0.914 ns at ss in shift and capture in
       run C). ``rst_n`` had no hold budget in the flow at all, and missed
       removal into the reset synchronizer by 0.538 ns.
     - serious
     - The flow frees ``ring_en`` and ``ring_upd`` with the test controls,
       and gives ``rst_n``, ``ring_en`` and ``ring_upd`` the capture mode's
       hold budget on ``clk`` with ``ring_din`` and ``ring_rst_n``; ``rst_n``'s
       hold false path is left out of the flow's reading of the constraints.
     - sign-off hold and removal in ``shift`` and ``capture``: met in every
       mode at ss, tt and ff in run E
   * - R31
     - The clock's slowest pins were registers on leaves that the leaf
       balance had put behind a ``clkbuf_8`` driving a register bank spread
       over 500 um (0.40 ns at ss on placement parasitics; 320.9 ps at tt
       against 150 ps in run C's sign-off), and the Gram macros' clock pins,
       driven by their tap's inverter across the channel (0.32 ns).
     - serious
     - A leaf spans at most 120 um; leaf-balance delays go ahead of a leaf
       that drives only registers and SRAM pins, and after it as a
       ``clkbuf_16`` otherwise; the Gram clock pins get leaves.
     - run E's tree stage (0.141 ns worst at ss over 6,475 clock pins), and
       sign-off's clock slew check, which run E passes (run C: 320.9 ps at tt
       on 105 pins; run D: 265.75 ps on 68)
   * - R32
     - The channel rows bring taps, and the floorplan's sizing rounds then
       grew the outline past the frozen one (die 2,967.92 x 1,985.60 um in the
       first trial of run D).
     - moderate
     - The outline is a setting, at the frozen core of 2,941.24 x 1,961.12
       um; the sizing rounds run only when it is empty.
     - the floorplan report of run D and the sign-off goals on the die area
   * - R33
     - The ECO stage locked every cell and left the cells that it resized
       locked, so legalization passed over them: the placement check found 18 overlaps between them and their
       neighbours in run D's first ECO and the final stage stopped.
     - serious
     - Resized cells are unlocked before legalization. The ECO also
       extracts with sign-off's rules for each corner, buffers SRAM output
       pins over their capacitance limit, gives hold endpoints that repair
       leaves a delay cell, legalizes its new diodes, and runs twice.
     - run D's second ECO and the final stage's placement check; run E's two
       rounds (setup -0.706 ns before, -0.272 ns at sign-off)


Findings from run E
-------------------

The rows below came from a clean-checkout sign-off of run E's state, from
trials on run E's databases and from sign-off's reports on run E's final
database, as recorded in the run record "Closure run F". Each was answered in
run F of that record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - answered by
   * - R34
     - Synthesis named 24 nets after inlined functions with the RTL file's
       absolute path, so the netlist and SPEF views built in another
       checkout differed from the committed ones: ``make signoff`` from a
       clean checkout of run E's state failed the rebuilt check on four
       views, with every other figure equal to run E's.
     - serious
     - The final stage takes the checkout's folder out of those net names
       before it writes the database, the netlist and the parasitics.
     - the release run of run record "Closure run F": from a clean
       checkout, the rebuilt check passes on all 12 views it compares
   * - R35
     - The ECO read the extracted parasitics but gave the resizer no source
       of estimates, so every net that its repairs made or changed had no
       wire: a ``clkbuf_1`` was left before 0.281 pF in run E's first round
       and before 0.442 pF in a trial, and each round repaired to about
       +0.10 ns on its own figures while the routed result read -0.272 ns.
     - serious
     - The ECO estimates every net by global route and reads the extraction
       over it, so unchanged nets keep their extracted figures and changed
       ones get the router's estimate. The legalizer's grid is built before
       the first insertion, and cells are locked only for legalization.
     - run F: the first round's repair ended at -0.102 ns on its own
       figures and routed to -0.357 ns, the second claimed +0.031 ns on
       placement estimates and routed to -0.286 ns; setup stays open (see
       the pending list)
   * - R36
     - The scan stage grouped the scan-enable loads 32 to a leaf in netlist
       order, before placement: a leaf at x = 1,341 um drove three Gram port
       flops at x = 2,868 um (1.889 ns of slew at ss against 1.5 ns), and the
       resizer passed that wire.
     - moderate
     - The stitch stage regroups the loads by place (at most 32 and 250 um
       each way to a leaf, 16 leaves to a branch); the ECO buffers halfway to
       the far loads of any net still over its slew limit.
     - run F: 327 leaves under 32 branches, the farthest load 320 um from
       its leaf; sign-off passes every slew item (run E: 19 misses)
   * - R37
     - The clock trunks break the project's layer rule with 4,620 shapes on
       met1 and met2 in run E: 3,205 of them within 2 um of a cell of their
       net (pin access just past the rule's 1 um), 417 longer runs along the
       climbs that several chains share, where global routing gave 83 of 476
       trunk nets guides below met3 despite their layer range.
     - moderate
     - Not fixed. Lanes 13.8 um apart for the chains on one climb brought the
       low guides to 35 nets but overflowed met4 (530) at the first global
       route, and were taken out. The trunk pins' access needs the router to
       reach them from met3 within the allowance, which no run has tried yet.
     - run F's rule check: 4,845 trunk shapes below met3 (run E: 4,620);
       the rule stays open with its figure in the pending list
   * - R38
     - The ECO's antenna diodes come after its design repair and took 12
       nets from under the slew limit to 1.553 and 1.638 ns; two Gram read
       pins that had stayed under 27.56 fF in the ECO ended at 28.73 and
       29.19 fF once their nets were routed again and took a diode.
     - moderate
     - The ECO's design repair keeps 20% of margin on slew and capacitance,
       and every SRAM output over 80% of its limit gets a buffer beside it.
     - run F: sign-off passes every slew, capacitance and fanout item
       (run E: 19 slew and 2 capacitance misses)


Findings from run F
-------------------

The rows below came from run F's tree stage and sign-off, a reading of its
clock paths, and a rerun of run F's routed database from a clean checkout of
its release commit, as recorded in the run record "Closure run G". Each was
answered in run G of that record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - answered by
   * - R39
     - The tree's insertion delay was 4.298 ns on placement estimates and
       4.364 ns extracted, set by the east strip's gated registers: eight
       branch steps of about 580 um took 1.69 ns, and the clock gate of
       ``gram_sram[6]``'s read registers, left by the placer beside its
       enable logic, drove them over 900 um through a ``clkbuf_16`` beside it
       (0.23 pF, 0.86 ns for the pair).
     - serious
     - Branch steps of at most 1,200 um; a clock gate whose registers spread
       over 200 um stands in the middle of them; a tap-balance round that
       raises the insertion delay by more than 0.05 ns is taken back.
     - run G's tree stage: 3.941 ns as built and 3.947 ns after balance
       (4.296 and 4.298 ns in run F); the project's clock check on run G's final layout, extracted with the
       kit's maximum rules: 3.919 ns and 0.621 ns, within 4.0 and 0.7 ns
   * - R40
     - Setup at ss missed by 0.286 ns on the Gram write data. The write clock
       pins hung on an SRAM tap that left the crossbar's clock path at the
       root, so the 5% derate applied to about 3.3 ns of separate clock path
       on each side (0.34 ns).
     - serious
     - Each bank's write clock pins hang on a branch from the tap that clocks
       the bank's add stage, which launches the write data.
     - run G: bank 2's worst write path takes 0.207 ns of clock
       reconvergence credit before the second ECO round; the setup misses that remain in run G are 0.026 ns or less, on two
       endpoints (see the pending list)
   * - R41
     - The 16 centre branches climbed one met4 column beside the hub and the
       Gram branches another, in or beside reserved groups. On run F's routed
       database 1,446 shapes of branch nets lay below met3, 506 of them more
       than 10 um from any cell of their net.
     - moderate
     - Every branch climbs in a met4 column of its own, in the middle of a
       gap between reserved groups.
     - run G: no overflow at the first global route after the tree;
       on the routed database, before the ECO, branch and tap nets
       have 927 shapes below met3 (1,446 in run F) and 57 more than 10 um
       from a cell (506); the rule stays open at 4,421 shapes
   * - R42
     - The leaf balance rests on placement estimates. On run G's routed
       database, extracted at ss with the kit's maximum rules, the
       convolver's output registers came 0.40 ns after the mean arrival and
       set the insertion delay at 4.051 ns and the skew at 0.741 ns, behind
       delay cells that the placement estimate had put ahead of their
       leaves. Taken out by the resizer inside
       the ECO's incremental global route, such cells stopped the tool
       (signal 11 in ``GlobalRouter::removeNet``).
     - moderate
     - The ECO's extraction session picks the delay cells ahead of registers
       that come 0.3 ns or more after the mean, one cell for each 0.25 ns
       past 0.15 ns, and the round takes them out by odb before it routes or
       estimates anything.
     - run G: three cells taken out in the first round, none in the
       second; the project's clock check passes on run G's final
       layout (3.919 ns and 0.621 ns)
   * - R43
     - With R40 in place the Gram write pins still missed setup on the
       extracted wires, by 0.799 ns on bank 2 before the first ECO round and
       by 0.277 ns before the second in a first attempt of run G, whose
       write clocks arrived at 3.48 to 3.71 ns, earlier than the launching
       add stage (3.69 ns).
     - serious
     - Each ECO round gives the leaf buffer of a bank's write clocks
       ``clkbuf_8`` delay cells while its write pins miss setup, within their
       hold slack at ff and an arrival of 3.95 ns. The write port only
       captures, so no path starts at those clock pins.
     - run G: five cells in the first round, none in the second, where bank 2's write pins
       began at +0.03 ns; they end at -0.01 ns after the second round's
       routing, with their clock at 3.919 ns


Findings from run G
-------------------

The rows below were filed against run G, from a reading of its records,
worst paths, rule report and layout picture, for the second round of
closure in the run record "Closure run I". Each was answered by a trial or
by run I of that record; the clean-checkout release run of run I's flow has
not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - answered by
   * - R44
     - On run G's routed database 3,953 of the 4,217 clock-trunk shapes
       below met3 lay within 10 um of a cell of their net: the router
       reached the trunk pins by met1 and met2 runs to a free met3 track.
       Lanes, climb columns and fewer balance cells had not changed how a
       trunk net reaches its pins.
     - serious
     - The trunk nets are routed first, alone, with met3 and met4 as the
       only routing layers, so that every pin is reached by a via stack,
       and held as special wiring while the rest is routed, in the ECO
       rounds and in a trunk stage after them that routes again from met3
       the trunk nets that the rounds changed.
     - trial P on run G's database: 1 shape against 4,217, the via on
       ``ring_clk``'s met2 pin; the final databases of run I and of release
       1.2 (run J): the same single shape (4,421 in run G), which the
       pending list carries. Run K put ``ring_clk`` on met4: no shape at the
       port, but setup at ss -0.169 ns and 17 shapes on two other nets, so
       the pin stays on met2
   * - R45
     - 1,309 leaf-balance cells in chains of ``clkbuf_8`` made a trunk net
       of every cell (2,455 shapes on run G's routed database), and the
       ECO's take-out knew only those chains.
     - moderate
     - One ``clkdlybuf4s50_2`` for every four units of about 0.25 ns, the
       rest one ``clkdlybuf4s25_2``, ``s18_2`` or ``clkbuf_8``; the ECO
       takes units out from a chain's first cell and resizes a cell worth
       more than the units left.
     - run I: 950 balance cells on the tree stage, insertion 3.955 ns and
       skew 0.272 ns at ss on placement estimates (run G 3.947 and
       0.262 ns); the ECO took out 7 units in the first round and 1 in the
       second; the project's clock check on the final layout gives 3.964
       and 0.630 ns
   * - R46
     - Run G's worst paths at ss held single stages of 1.670 ns
       (``u_acc_xbar/_10237_``) and 1.365 ns (``u_acc_xbar/_07470_``), and
       the worst endpoint saw a 0.93 ns transition. The flow left data nets
       at the library's 1.5 ns. On run G's final database, extracted, 14,532
       pins at ss are over 0.8 ns, the worst at 1.314 ns
       (``u_acc_xbar/_08310_/B1``).
     - moderate
     - The flow's repair holds data nets to 0.8 ns of transition and 32
       loads (implementation manual, section Constraints).
     - run I: placement repair fixed 4,807 slew violations; setup at ss
       after repair at global route -0.149 ns (run G -0.289 ns); on the
       final database 5 pins over 0.8 ns at ss, the worst 1.462 ns on the
       input of a scan-enable branch buffer, which case analysis holds in
       ``func``, and the next 0.833 ns. Release 1.2's release run (run J):
       the slowest stages of the three worst ``func`` paths at ss are
       1.176 ns (a hold buffer of the first ECO round), 0.836 ns and
       1.091 ns, against run G's 1.670 and 1.365 ns
   * - R47
     - At the worst endpoint the enable of bank 3's request-register clock
       gate lost 1.176 ns to the tree: the gate's clock came at 2.261 ns,
       the launching register's at 3.437 ns, with the leaf balance behind
       the gate. The gate was one of the 88 that run G moved to the middle
       of their registers, 130 um from the placer's spot, and its enable
       logic stands 300 um south of it.
     - serious
     - Where a gate drives its registers itself, or a single leaf, the
       balance goes ahead of the gate.
     - run I: before the first ECO round the enable still missed setup by
       0.23 ns on the extracted wires; on the final database setup is met
       in every mode at ss and ff (sign-off's slack check, stopped before
       its verdict, found nothing under the pending slack row)
   * - R48
     - Bank 2's write data took 12.8 ns from the add stage to
       ``gram_sram[5]``, 2.9 ns of it in six wire buffers, with the banks'
       logic in the centre and their macros in the east columns.
     - moderate
     - None in the flow. Trial B of run record "Closure run I" moved each
       bank's read-modify-write logic against the Gram columns; fences
       stopped the global placer (GPL-0304), and the moved cells made
       setup and routing worse.
     - trial B at global route: setup at ss -4.218 ns against -0.293 ns on
       the same flow, overflow 886 against 0 at the first route; bank 2's
       worst write pin -0.745 ns against -0.008 ns. In the baseline each
       bank's logic already stands at the east edge of the logic, beside
       the Gram columns
   * - R49
     - The ECO's second round repaired on placement estimates for its new
       nets and routed 0.13 to 0.16 ns worse than it claimed in runs F
       and G.
     - moderate
     - The second round repairs setup with 0.25 ns of margin, and every
       round reports its claimed slack beside the routed one.
     - run I: the first round claimed -0.029 ns and routed to -0.128 ns;
       the second claimed +0.164 ns, and the final database, after the
       trunk stage, reads +0.002 ns in the flow's extraction
   * - R50
     - ``views/`` held the GDS, the netlist and three SPEFs (about 68 MB),
       layout data that the project does not commit.
     - minor
     - Only the LEF abstract, the Liberty views and the SDCs are committed;
       ``make views`` builds the rest into ``build/views``.
     - a rebuild of all 16 views from run G's database: the rebuilt check
       passed on the 8 committed ones. The netlist and parasitics are no
       longer compared, so a return of R34's checkout-path net names would
       not be caught by sign-off.
   * - R51
     - Message ids FLW 40, 50, 60, 61, 80 and 81 were each used twice.
     - minor
     - Each message has an id of its own.
     - a search of ``flow/`` and ``scripts/`` finds no id twice
   * - R52
     - The trunk stage's signal session routed some 9,500 nets again with
       no antenna repair after it, and sign-off's antenna check failed on 24
       of them on run I's final database. Run in that session, the ECO's
       antenna loop broke the rules (7e5cc2b).
     - serious
     - An antenna stage after the trunk stage: up to three rounds, each in
       a session of its own, with no ratio margin, so that trunk nets under
       the rule keep their wires.
     - run J: 24 nets, then 3, then none; one trunk shape (the port) on the
       final database; sign-off's antenna, routing and rule-deck checks
       pass on it


Findings from releases 1.2 and 1.3
----------------------------------

The rows below were filed for revision 2.0 from a reading of release 1.2's
and revision 1.3's records, worst paths and layout picture. Each was
answered by a run of run record "Revision 2.0": candidates A, B and C at
global route, and runs L, M, N, O and P, each of the whole flow in a clone of
its own on 8 threads (run P from run O's database after its trunk stage).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - answered by
   * - R53
     - The rule check's one miss in release 1.2 and revision 1.3 is the via
       onto ``ring_clk``'s met2 pin, a clock-trunk shape below met3. Run K's
       met4 pin cleared the port but was not traced further.
     - serious
     - ``ring_clk`` is a met4 pin on the nearest met4 track outside the
       reserved groups, 2.53 um east of its met2 place; ``clk`` stays a met3
       pin. The floorplan and abstract checks know the clock pin's layer.
     - run N's final database: no shape at either clock port, and 6
       met2 shapes on one tap net, ``clk_tap_west_1``, which the trunk
       stage had left on met3 and met4 and the antenna stage routed again
       from met1 after giving it diodes. Run P (the same routing, with the
       antenna rounds of fbb7d32): such a net stays unrouted in its round
       and is routed again from met3 with the 12 trunk nets beside its
       cells; the rule check passes on the final database with 0 trunk
       shapes below met3
   * - R54
     - Setup at ss fell from +0.002 ns at the routing stage's global route
       to -0.310 ns at the first extraction in run J (run K: -0.022 to
       -1.316 ns), and the ECO rounds had to buy it back. The finding put
       it down to the router's detours.
     - serious
     - The router does not detour: the 578 nets of run J's 100 worst paths
       routed 1.4% longer than their guides (run L: 0.7%). The flow
       estimated with the platform's typical layer values, which put met1
       and met2 at 0.89 ohm/um against the kit's 1.66 at ss. Every stage
       now estimates with per-corner values (``flow/layer_rc.tcl``): the
       rules' resistance and a capacitance fitted to run J's extraction,
       scaled by the estimator's measured excess (0.857, run M).
     - run L (platform values): +0.002 to -0.186 ns; run M (fit alone):
       -0.111 to +0.265 ns; run N (fit and scale): +0.004 to -0.038 ns,
       within 0.10 ns. Global routing had no overflow at the first route
       after the tree in runs L, M and N, nor at the routing stage's route
       in runs L and N (run M: 4 routing cells at Gram macro top edges)
   * - R55
     - The Gram banks' read-modify-write logic stood west of the columns, so
       each bank's imaginary macro was written across the real one through
       72 to 79 um row channels that also carried the next bank's buses.
       Release 1.2's second-worst path, ``bank[2].u_add`` to
       ``gram_sram[5]``, took 12.27 ns in 33 stages, 5.5 ns of it in
       inserted buffers.
     - serious
     - The columns stand 160 um apart with rows between them for the banks'
       logic, and the real macro is mirrored so that both macros' pins face
       that channel (candidate A). Candidate B widened the row channels to
       about 97 um as well, and C opened the row channels under the banks
       to the placer.
     - at global route against run J: overflow 0 (A, B) and 3,893 (C)
       against 404; worst write-data slack +0.859 ns (A), +0.764 ns (B)
       against -0.248 ns; largest buffer delay on a write path 3.19 ns (A)
       against 6.15 ns. The registers stand a median 308 to 551 um from
       their write pins (run J: 320 to 1,161 um), not the 150 um asked: the
       write pins lie 107 to 288 um along the macro's far edge from the
       channel, and cells nearer them are cells in the row channels
       (candidate C)
   * - R56
     - Release 1.2's worst setup path at ss (+0.003 ns) ran from
       ``check_index[1]`` to ``job_bad`` in 25 stages, and its slowest stage
       was a 1.176 ns hold buffer of the first ECO round.
     - moderate
     - Hold repair keeps 0.2 ns of setup slack in every stage
       (``-setup_margin``), and the project's hold-buffer check fails where
       a hold buffer of the final database has under 0.1 ns of setup slack
       at ss. The job check starts from registers decoded a word earlier
       (run record "RTL freeze for revision 2.0").
     - run N's final database, extracted at ss: 311 hold buffers, 290 on
       ``func`` paths, the least setup slack through one +0.857 ns
       (``hold4457``), against one at +0.002 ns of 357 in release 1.2
   * - R57
     - Change request C1 was a patch beside the frozen RTL.
     - minor
     - The RTL holds the count at 31 (run record "RTL freeze for revision
       2.0"); ``reject_hold`` is one of the bench's ten runs, and the
       interface manual's STATUS table covers 1.0 to 1.2, 1.3 and 2.0.
     - run "Revision 2.0 RTL checks": ten runs, coverage and mutant bars as
       release 1.2's (99.6% lines, 99.1% branches, 29 of 30 mutants)
   * - R58
     - The patched interface manual said that revision 1.3 changes "the
       metal layers only", while its wiring changed on li1 via pads and
       mcon too.
     - minor
     - The manual says that 1.3 changed only wiring layers and vias, and
       lists them as the release notes do (section Release 1.3).
     - the interface manual, section STATUS
   * - R59
     - In run N the ECO's second round resized ``chain[2].u_pe/_4556_``
       (``buf_2`` to ``clkbuf_4``) in place. The router had left the cell
       FIRM, legalization passed over it, and it overlapped a tap cell, so
       the final stage's placement check stopped the flow (``DPL-0033``).
     - serious
     - Each ECO round makes the router's FIRM cells PLACED before it locks
       the unchanged ones, so that a resized cell is legalized. The first
       round's input holds no FIRM cell (run N: 0, against 197 after that
       round), so the first round is unchanged.
     - run N, taken on from its first round's database with the fix: the
       final stage's placement check passes, and the final database reads
       +0.067 ns of setup at ss and +0.078 ns of hold at ff in the flow's
       extraction
   * - R60
     - The project's floorplan check failed 408 flops of revision 2.0's
       placed database (run O, the flow of 9f9b69f, as the release attempt
       at that flow had) with "has its enable off scan_en": their enable
       passes 10 buffers from the port, six of them placement repair's, and
       the check followed at most 10.
     - moderate
     - The check follows an enable through up to 32 buffers or pairs of
       inverters, a bound against loops only, and its spoiled target adds a
       copy with one flop's enable tied to its own data net.
     - run O's placed database: the check passes; the spoiled copy fails
       with that flop named (b353490)
   * - R61
     - Run N's final database held one sign-off capacitance miss:
       ``gram_sram[2]``'s read pin ``dout1[20]`` drove 111.5 fF at ss
       against 27.56 fF. The second ECO round's buffer on that net stands
       20 um above the pin, but pin and buffer lie under a met4 band of the
       reserved-track rule, which starts 10 um above the macro's edge, and
       the round's global route, counting the channel above the macro as
       full on met2 to met4, took met1 round the macro's west corner (523
       um of wire in run O). The round's other 66 read-pin buffers took at
       most 31 um.
     - serious
     - Stage 15_nets, after the antenna rounds, finds each SRAM output net
       with more than three times the way to its farthest load plus 30 um
       of wire, moves its buffer 1 um clear of the band it stands under,
       and routes the net on guides from the pin's gcell along met3 and up
       met2 to the buffer, around the held trunks. The stage stops if a
       net keeps its detour, a violation or an antenna miss remains.
     - run P: one net found and moved (x = 1,926.48 to 1,921.19 um), 32 um
       of wire after the stage; sign-off's electrical check passes every
       item on the final database


Revision 2.1
------------

The plan's section on the power revision was read against the requirements
by one reviewer who had no part in it, with nothing run. The reviewer worked
cases through the whole design for faults that the power change would bring,
in ordinary operation, at limits and at mode changes, and against the clock
budgets. The plan carries each fix below. The last column names the run that
must cover each row; a row is answered when that run has passed on revision
2.1's design, and none has yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate enabled only by its own unit's busy state never opens again.
       After reset the convolver is idle and the slot start finds its
       registers unclocked, so no chip is made. The page control misses the
       end of the last write, ``gram_valid`` never rises and the third slot
       waits for ever.
     - serious
     - A gate's enable is "not idle, or a request from the upstream unit's
       register" (slot start, partial-sum valid, end of the last write), so
       the receiving register captures on the same edge as in release 2.0
       and no cycle is added.
     - every run of the bench; the ``timeslot`` run (the first job after a
       long idle); ``slot_cycles`` unchanged at 4,079
   * - P2
     - The crossbar's read-modify-write reads a Gram bank through the same
       read port as the Gram port. Gated by the Gram port's idle state (no
       page offered, the usual case in the handset), every later partial
       sum adds stale read data, and the page depends on when the previous
       one was released.
     - serious
     - Each SRAM clock pin has its own gate, enabled by that port's chip
       select, whichever unit drives it. No unit's idle state gates a
       macro clock.
     - the ``timeslot`` run (page released long before the next job), the
       ``workload`` and ``collide`` runs, each checked against the model
   * - P3
     - A Gram read in the first cycle after a core reset, or a read of the
       page being written while no page is offered, is never acknowledged
       if the port's request capture is gated.
     - serious
     - The Gram port's request capture stays clocked, and the macro's gate
       opens on its chip select.
     - the ``core_reset`` and ``pages`` runs, which read in the first cycle
       after each reset
   * - P4
     - A 0.15 ns gate on the far Gram banks' clock path keeps insertion
       under 4.0 ns (3.98 ns), but a pin without it at 3.16 ns then gives
       0.82 ns of skew. The real room there is about 0.03 ns.
     - serious
     - A cell is added on a clock path only within the smaller of the room
       under the insertion cap and the room under the skew limit. On the
       far banks it replaces a buffer stage of equal delay.
     - the extracted clock check (insertion and skew) after the tree stage
       and on the final database
   * - P5
     - The clock enters at the southwest corner, so registers near the root
       arrive about 1.8 ns before the far taps. Leaf sizing and tap
       placement alone cannot close that to 0.7 ns, and removing the 950 or
       so balance cells breaks skew.
     - serious
     - The early side keeps its delay, as a few stages on each early tap's
       net instead of a cell for each leaf, and the clock budget states the
       amount.
     - the clock check; the power table by cell class, balance cells before
       and after
   * - P6
     - The sustained workload runs slots back to back, so the idle saving,
       the main one in the handset, does not show in its power figure.
     - moderate
     - A ``timeslot`` case (one job in 51,840 cycles) is added to the
       unchanged bench and measured by sign-off's power check over its
       window.
     - the power record: workload, timeslot and idle figures before and
       after (run record "Power of release 2.0" for before)
   * - P7
     - Gated units run in bursts (the convolver for about 13 us a slot), so
       static IR drop at the workload's mean power understates the current
       under them.
     - moderate
     - IR drop is also taken over the first pass of a slot, when every unit
       runs. Release 2.0's 0.04% against 3% leaves a wide margin.
     - the IR-drop figure of the first-pass window in the power record
   * - P8
     - Recovery run in ``func`` mode sees large setup slack on hold buffers
       (the scan-in hold buffers are untimed there) and removes them, so
       shift or functional hold fails at ff.
     - moderate
     - Recovery checks hold at ff in every mode and keeps the hold-repair
       cells.
     - sign-off hold in every mode at ff; the hold-buffer check

The reviewer also worked these cases and found them sound: job and estimate
transfers in the first cycle after idle, asynchronous reset assertion with
the gates closed, a ring update or a reset of either domain alone while the
core is idle, ``gram_release`` and the ``gram_valid`` gap, back-pressure on
``resp_ready``, scan shift with the new gates, an SRAM read within the
enabled clock pulse, enable timing from registered sources, the trunk and
padding rules for the gate cells, the outline, pins and cell count, and the
53 us, 675 us and 92% figures.

Revision 2.1 design
-------------------

The design of revision 2.1 (the specification's section Power, the clock
tree's changes in the clock and route manual) was read before its RTL was
written by one reviewer who had no part in it, with nothing run. The
reviewer worked cases through the RTL of release 2.0, the flow scripts and
the kit's Liberty. The last column names the run that must cover each row.
The tree stage's counts for Q1 and the write-clock line for Q2 have been seen
in the trials and run Q of run record "Revision 2.1"; no row is yet answered
by a whole run that passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The tree stage finds SRAM clock pins among the loads of the port's
       net. Behind gates of their own they are not there, so the Gram write
       clocks get no branch and no error is raised, and each SRAM gate is
       grouped as a register under a leaf: one stage more than in release
       2.0 on the far banks, about 4.2 ns of insertion against 4.0 ns.
     - serious
     - The tree stage finds each gate that drives an SRAM clock pin, places
       it beside its pin, hangs the Gram write gates on their bank's write
       branch and the others on their region's tap behind a leaf, and stops
       unless it finds 20 gates, 8 of them on write clocks.
     - the tree stage's counts; the clock check on the tree stage and on the
       extracted final database; the Gram write-data slack against release
       2.0
   * - Q2
     - The ECO rounds' write-clock repair takes the driver of each write
       clock pin for a leaf buffer. Behind a gate that driver has no output
       ``X``, so the repair finds no pin and skips every bank without an
       error.
     - moderate
     - The repair walks from the pin through its gate to the cell ahead of
       the gate, and stops unless it finds 8 write clock pins behind gates.
     - the first ECO round's log (write clock lines for every bank it
       examines)
   * - Q3
     - A gate on a tap net breaks the rule that gates stay behind a leaf
       buffer, which keeps the nets ahead of gates on the trunk layers. A
       gate is also 0.05 to 0.1 ns slower than a ``clkbuf_16`` leaf, against
       about 0.03 ns of room on the far banks.
     - moderate
     - Every SRAM gate stays behind a leaf buffer. The Gram write branch gives
       up a pair of inverters for the gate's stage, and the clock check
       judges the result. Later the registers' own clock gates were put on
       their taps' nets (run record "Revision 2.1", trials N and MN): the
       trunk routing takes every net that reaches a gate for a trunk net, the
       leaf net ahead of a gate as much as a tap's, so the rule check's trunk
       item on the routed database judges that too.
     - the rule check's trunk item on the routed database; the clock check,
       extracted
   * - Q4
     - Leaf bands of 40 and 80 fF put a ``clkbuf_8`` at 0.148 ns of its own
       slew at tt against 150 ps, and a ``clkbuf_4`` moves 3.3 ps for each fF
       of extraction error against 1.45 ps for a ``clkbuf_16``, so the
       placement estimate of skew (0.280 ns in the tree-stage trial) is not a
       safe guide.
     - moderate
     - Bands of 35 fF for ``clkbuf_4`` and 65 fF for ``clkbuf_8``. The tree is
       routed and extracted before it is taken.
     - sign-off's clock slew at tt; the clock check on the extracted final
       database of a routed trial
   * - Q5
     - Delay on a tap's net moves the ungated and the gated registers behind
       it together, so it cannot replace the balance cells that bring the
       ungated registers (about 0.9 ns early) up to the gated ones.
     - moderate
     - The plan's fix is replaced. Balance cells stay one a leaf where they
       are needed and are sized to their load, and the idle gates of
       revision 2.1 put most ungated registers behind gates. A split of each
       tap into a gated and an ungated net with one delay chain is the next
       step if the count stays high. With 98% of the flops behind gates, the
       balance cells stand mostly behind gates, where they draw only while
       the gate is open; the delay common to a gate's groups put ahead of the
       gate cut them from 1,480 to 900 but raised their power (trial HC).
     - the power table by cell class, balance cells before and after
   * - Q6
     - A core reset, or ``test_mode`` rising, in the cycle after a Gram write
       closes the write port's gate before the macro sees the deselect, so
       the macro model keeps the write and a later read of that word returns
       unknown data.
     - minor
     - The gate of a write port passes the clock with its chip select high
       while the reset is asserted, as the macro's clock ran in release 2.0.
     - the RTL freeze record for revision 2.1
   * - Q7
     - The ``timeslot`` run had its only job right after reset, so no run
       opened a gate after a long idle. The saving was based on 32.3 mW,
       while the Liberty clock pins give 2.946 and 4.242 mW a macro, 32.05
       mW in all.
     - minor
     - The ``timeslot`` case sends the next timeslot's job after 51,874 idle
       cycles, after the power windows end. The saving is based on the
       clock pins' share.
     - the ``timeslot`` run

Change requests
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - C1
     - STATUS bits 7:3 count rejected jobs modulo 32, so firmware that
       reads the count through the ring after 32 rejections sees 0.
     - moderate
     - The count holds at 31 once 31 is reached, in revision 1.3, which the
       ECO's patch gives beside revision 1.2 in the interface manual,
       section STATUS. The release's base layers are kept: the RTL change
       is a patch applied to a copy, and the layout change joins five spare
       gates of ``spare_33`` by metal.
     - the bench's ``reject_hold`` run, 40 rejections read through the ring
       after each capture, on the patched RTL and on the ECO's netlist; it
       fails on the frozen RTL, where 32 rejections read 0. In release 1.3's
       release run it passed on both and failed on the frozen RTL at cycle
       2092 (run record "Metal ECO for change request C1"). Revision 2.0
       makes the change in the RTL, and ``reject_hold`` is one of the
       bench's runs
   * - C2
     - A capture made while the previous STATUS return is still crossing
       (an update two to five ``clk`` cycles after a core reset ends, or two
       updates two ring edges apart) leaves RING1 with an older STATUS, or
       loads a snapshot that is being rewritten. A core reset that clears a
       status toggle at 1 is taken by the ring as a return.
     - moderate
     - STATUS crosses by a two-phase handshake: the core writes a snapshot
       only after the ring's return of the previous toggle, sends the latest
       capture when the crossing ends, and resets the handshake with the
       ring reset alone. Revision 2.1's RTL.
     - the bench's ``ring`` run (updates at each quarter cycle from 2 to 5
       cycles after a core reset, with the ring running and with both
       resets released together) and ``ring_hold`` run (two updates two ring
       edges apart), both failing on the RTL before the repair; STATUS due
       from the third ring edge after a core reset's capture in every run
       (run record "Configuration ring crossings")
   * - C3
     - An update's capture samples CFG, which a ring reset clears
       asynchronously, so a ring reset at the capture's edge can leave any
       shift in the core copy for a slot that starts in the next cycles.
     - moderate
     - An update's capture reads a copy of CFG without reset, and the core
       takes the default itself when it sees the ring reset. Revision 2.1's
       RTL.
     - the bench's ``ring_hold`` run, ring resets at each ``clk`` offset
       around an update's capture with a slot starting after it, checked to
       use the old shift, the update's or 4. A two-state simulation cannot
       fail it on the old RTL; a scratch RTL that captures a mixed shift
       fails it. The crossing entries of the sign-off configuration give the
       reasons that hold after the repair.
   * - C4
     - The core side of the ring used the ring reset's synchronizer output,
       which falls asynchronously, as data, so a ring reset falling just
       before a ``clk`` edge could leave the core copy at its old value for
       the whole ring reset. The status sender, cleared by the ring reset
       alone, sampled registers that the core reset clears asynchronously,
       so a core reset at the edge of a send could load a STATUS that no
       capture made.
     - moderate
     - No register of ``cfg_ring`` on ``clk`` has an asynchronous reset.
       Both resets, the ring's toggles and written flag and ``job_err`` enter
       through two-stage synchronizers, and the unit counts rejections
       itself. Revision 2.1's RTL.
     - ``make check-ring-race``, a simulation of the unit's netlist with cell
       delays that sweeps the fall of ``ring_rst_n`` over a ``clk`` period and
       the fall of the core reset around a STATUS send, and fails on the RTL
       before the repair
