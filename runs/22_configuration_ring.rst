Configuration ring crossings
============================

Two faults sat on the crossings between ``clk`` and ``ring_clk`` in
``cfg_ring``, in the RTL of revision 2.1 as frozen and in every release
before it. Neither was seen by sign-off, whose crossing check takes a
qualified entry on its structure and its written reason.

Causes
------

STATUS return. Each capture wrote the 8-bit snapshot and flipped the status
toggle at once, whatever the ring had done with the previous one. The ring
needs three of its edges to take a return, and the core can capture faster:
the capture at a core reset's end and an update's capture 1 to 3 ``clk``
cycles later flipped the toggle twice within one ring period, so the ring
never saw a change and RING1 kept the STATUS from before the reset. Two
updates two ring edges apart rewrote the snapshot while the ring loaded the
first one, so RING1 showed the second STATUS early in simulation, and in
silicon could take a mixture of both bytes. A core reset also cleared a
toggle that stood at 1, which the ring took as a return while the capture at
the reset's end could rewrite the snapshot.

Update capture. An update's capture sampled CFG, which the ring reset clears
asynchronously. A ring reset at the capture's ``clk`` edge could leave any of
eight values in the core copy until the core saw the reset two or three
cycles later, and a slot starting in between kept that shift to its end.

Repair
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - change
   * - 12e612b
     - STATUS crosses by a two-phase handshake. The core writes a snapshot
       only when the ring's return of the previous toggle has come back
       through a new synchronizer (``status_return``), and holds a capture
       made meanwhile, sending the latest one when the crossing ends. The
       snapshot, the toggle and that synchronizer are reset by the ring reset
       alone, through a reset synchronizer on ``clk`` (``ring_reset_core``),
       which also replaces the synchronizer that told the core of the ring
       reset. An update's capture reads ``cfg_update``, a copy of CFG without
       reset, written at each ``ring_upd``.
   * - 41c830c
     - The sign-off crossing entries: ``status_seen`` is a listed
       synchronizer source, ``cfg_update`` joins ``cfg`` as qualified data,
       and each qualified entry's reason is true of the handshake.

The interface manual's section Configuration ring now gives the STATUS edges
that follow: the third ring edge after a lone capture, or the sixth after the
start of the previous return for a capture that had to wait, 0x04 after a ring
reset until the return of the capture at its end, and the last return's STATUS
through a core reset.

Tests
-----

The testbench gained directed phases in existing runs (still twelve runs,
about 7 s of simulation in all): updates at every quarter ``clk`` cycle from 2
to 5 cycles after a core reset ends, with the ring running and with both
resets released together (run ``ring``), two updates two ring edges apart and
ring resets at each ``clk`` offset around an update's capture while a slot
starts (run ``ring_hold``), and ring resets at a reject count of 2 (run
``reject_hold``). STATUS is now due from the third ring edge after a core
reset's capture, as after any other, where the bench had allowed one or two
edges more.

On the RTL before the repair (4a5e0db's ``cfg_ring.v`` in a scratch copy),
four runs fail, with these first lines:

.. code-block:: text

   ring:        mismatch at cycle 4896: ring_dout is 07 at ring edge 1219, expected 04 (ring reset end at ring edge 1212)
   ring_hold:   mismatch at cycle 3552: ring_dout is 06 at ring edge 888, expected 01 (update at ring edge 884)
   core_reset:  mismatch at cycle 1141: ring_dout is 04 at ring edge 284, expected 06 (update at ring edge 22)
   reject_hold: mismatch at cycle 2796: ring_dout is 04 at ring edge 699, expected f8 (update at ring edge 647)

The phase with ring resets around a slot's start cannot fail in a two-state
simulation of the old RTL, where all bits of CFG move at one instant; a
scratch RTL that captures a mixed shift at the ring reset's edge fails it
(``slot 20 response word 0 is ffdff8, which no allowed shift (1, 3, 4)
gives``). The restored bound after a core reset fails on a scratch RTL whose
returns after a reset come one ring edge late. On the repaired RTL every run
passes, coverage is 99.6% of lines and 98.7% of branches, and the mutant
check catches 29 of 30 mutants over all modules and 19 of 20 in control logic
(verification manual, section Mutants).

Layout
------

The repair adds 14 flip-flops and their logic to a block of about 37,000
cells, so it is laid out anew with revision 2.1's flow rather than by an ECO
on a routed database. Runs W and X of the run record "Revision 2.1" are
that layout. On run W's final database the crossings check failed on the
snapshot's entry, which still named ``cfg_core``; without that name
(3de8684) it passed 13 of 13 there. Run X, the record run, is the layout
that sign-off judged: its sign-off ended SIGNOFF OPEN with 29 checks
passed, crossings 13 of 13, LVS and equivalence among them, setup and hold
met in every mode at ss and ff, and only the workload power goal of the
power work open.

Reset races
-----------

The two-phase return left two races on the resets, which neither a
zero-delay simulation nor the crossings check, which does not judge reset
domains, could show.

- The core took the ring reset from a reset synchronizer on ``clk``
  (``ring_reset_core``), whose output falls a few gate delays after
  ``ring_rst_n``, and used that output as data. When it fell just before a
  ``clk`` edge, ``ring_seen`` took 0 while the capture term behind it still
  saw 1, so no capture was made at that edge and none after it. With an even
  number of updates since the last ring reset, the cleared update toggle made
  no change either, and the core copy kept the last update through the whole
  ring reset.
- The snapshot and the status toggle, cleared by the ring reset alone,
  sampled ``status_latest`` and the capture terms, which the core reset
  clears asynchronously. A core reset falling just before a send edge could
  flip the toggle while the snapshot already took the reset value, and RING1
  showed 0x04, which no capture made.

The repair (7d1c9f5) takes every asynchronous reset off the unit's ``clk``
registers. Both resets, the update toggle, a new written flag of CFG, the
ring's return of the status toggle and ``job_err`` enter through two-stage
synchronizers, the core part is cleared while the synchronized core reset is
low, and the sender while the synchronized ring reset is low. The reject
count moved from the job intake into the unit, because the sender could not
sample a count that the core reset clears; a rejection now counts in STATUS
two ``clk`` cycles later. The captures keep their edges, and the bench
passes all 16 items with the same coverage and mutant figures.

``make check-ring-race`` (acced2d) simulates the unit's tt netlist with the
Liberty delays. Before and after the repair:

.. list-table::
   :header-rows: 1

   * - sweep
     - 6ae0bca
     - 7d1c9f5
   * - ring reset, 651 phases of ``clk``
     - 36 fail (the fall 11.12 to 11.82 ns after a ``clk`` edge)
     - 0 fail
   * - core reset, 3001 offsets after an update
     - 16 fail (33.80 to 34.10 ns after the update's ring edge)
     - 0 fail

.. code-block:: text

   ring_race ring_reset phase 556 (11.12 ns after clk): cfg_shift 3 four clk cycles after the fall
   ring_race core_reset offset 1690 (33.80 ns after the update edge): RING1 04 at an idle edge 139.80 ns after the fall

The same netlists with the ss and ff views, run by hand, gave 0 and 0 after
the repair, and 73 and 33 (ss) and 23 and 9 (ff) before it.

Two exposures are left. ``cfg_update`` has no reset and samples RING0, which
the ring reset clears, at an update's ring edge; its enable is the ring's
released reset, which a ring reset falling within that edge's setup window
can still pass. The core reads that copy then only if the cleared update
toggle reaches it one edge before the synchronized ring reset does, and it
takes the default at the next edge. Metastability is not modelled by the
race check, so that ordering of two synchronizers is shown by reasoning only.

Run Y of the run record "Revision 2.1" is the layout of the repaired unit,
from every stage at 7d1c9f5. Its sign-off met setup and hold in every mode at
ss and ff, and its crossings check, with the entries committed after that
clone, passed 13 of 13.
