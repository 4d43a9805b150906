Burgee-SMG verification
=======================

Burgee-SMG is verified by one self-checking top-level testbench,
``burgee_smg_tb``, against a bit-exact reference model written from the
Burgee-SMG specification and the Burgee-SMG interface manual. The model
computes the responses and Gram pages of every slot and follows the job and
estimate ports transfer by transfer. A generator turns each run's scenario
into a case file, which holds the frames to send, the expected results of
every slot and the steps that the bench executes in order. The bench compares
every output that the interface manual defines, in every cycle where it is
defined, apart from the bounds listed under Not checked.

Reference model
---------------

``model/burgee_model.py`` implements code generation, the convolver with its
round and saturate, the Gram entries of lag 0 and 1, job decoding with every
rejection rule, the pairing table, the reject count and the capture of the
configuration. Its own test, ``model/test_model.py``, runs with pytest or with
plain ``python3`` in well under a second. It checks the OVSF rows against the
recursive tree definition, a single tap with a single code worked by hand, the
first-chip rotation v(1) = j v'(1), the symbol offset of SF 4 at s = 1, every
scrambling chip of SF 1, rounding and saturation, the Hermitian symmetry of
lag 0, the 31-bit range, every job rule and the pairing outcomes.

``model/gen_cases.py`` writes ``tests/cases/NAME.hex`` for each run. The model
tracks which frames leave the job buffer or the tap store taken, which
transfer decides each rejection, and which slot each pairing starts, with the
shift that the slot takes. A scenario may change the configuration only while
no paired slot is waiting to start, so the shift of every slot is fixed. A
ring reset may also be held over later steps. Every slot paired while it is
held must then start before the reset ends, and the bench fails a slot whose
first word comes after ``ring_rst_n`` has risen.

Case files
----------

A case file is read with ``$readmemh`` as 64-bit words. Records come first,
then steps, then an end word. The top byte of each word gives its kind.

.. list-table:: Records
   :header-rows: 1

   * - code
     - record
     - contents
   * - 01
     - job frame
     - word count, then one word each: ``job_last`` in bit 32, data in 31:0
   * - 02
     - estimate frame
     - word count, then one word each: ``est_last`` in bit 32, ``est_tag``
       in 27:24, data in 23:0
   * - 03
     - slot
     - K in 15:0 and shift in 18:16, then 62K response words in port order,
       then the Gram entries in read order (lag 0 with i <= j, then lag 1,
       row by row)
   * - ff
     - end
     -

.. list-table:: Steps
   :header-rows: 1

   * - code
     - step
     - action
   * - 10
     - send
     - send a frame, optionally holding one word for a core reset; the flags
       give a ``job_err`` pulse two edges after the last word and the state of
       the job buffer and tap store after it
   * - 11
     - sync
     - wait until both senders are idle
   * - 12
     - expect
     - add a slot to the expected queue, with its tag in bits 11:8, the way
       its page is released in 3:0, and bit 12 set when it must start in a
       held ring reset
   * - 13
     - wait for responses
     - wait until a slot has sent a given number of words
   * - 14
     - wait until idle
     - every expected slot sent, offered, read and released
   * - 15
     - wait
     - a number of cycles
   * - 16
     - core reset
     - assert ``rst_n`` for some cycles, optionally with ``gram_req`` high in
       reset and up to the second edge after release, and Gram reads from
       the third edge; bit 17 marks a reset that must cut a response frame,
       and the bench fails it when no frame is in progress
   * - 17
     - ring update
     - shift a byte into RING0 and pulse ``ring_upd``
   * - 18
     - ring shift
     - one ``ring_clk`` cycle with ``ring_en``, optionally with ``ring_upd``
   * - 19
     - ring reset
     - assert ``ring_rst_n`` for some ring cycles, optionally toggling
       ``ring_en`` and ``ring_upd`` during the reset; with bit 17, assert it
       and hold it over the steps that follow, optionally with ``ring_upd``
       high throughout; with bit 18, release the held reset
   * - 1a
     - release
     - read a held page again, then release it for one or two cycles
   * - 1b
     - stray release
     - ``gram_release`` for one cycle with no page offered
   * - 1c
     - back-pressure
     - percentage of cycles with ``resp_ready`` low (a third of it adds gaps
       between job and estimate words)
   * - 1d
     - reads
     - Gram reads of random addresses, optionally of one page, or bursts of
       reads on one bank at a time, up to a given length, taken from row 0
       of the offered page
   * - 1e
     - wait for a held page
     - wait until a held page is offered and read
   * - 1f
     - test mode
     - raise ``test_mode`` with ``scan_en`` low, shift bytes through the ring
       on ``clk``, pulse ``rst_n``, and leave test mode

Regenerate the cases with ``python3 model/gen_cases.py`` after any change to
the model or a scenario.

Testbench
---------

The bench drives ``clk`` with the period given by ``+period_ns`` and
``ring_clk`` at 52.08 ns with its first rising edge at 13.3 ns, so ring edges
fall 6.8 ns after a core edge. ``+ring_ns`` sets another ring period. The
ring and core reset runs use 52.29 ns, so the phase of the two clocks moves
through a whole core cycle every 62 ring cycles and the synchronizers see
every phase. Inputs change 1 ns after a rising edge, and
outputs are sampled 0.2 ns before it, so every check uses the values that the
receiving flip-flop takes. Resets are asserted and released in mid-cycle, and
edges are counted from the release. The directed ring phases of the ring and
ring_hold runs move a reset to any phase that is at least 0.1 ns after and
0.4 ns before a ``clk`` edge. ``test_mode``, ``scan_en`` and ``scan_in`` are
held low outside the ring run's test mode step.

The Cholesky model reads every defined entry of each offered page at one
request a cycle as soon as ``gram_valid`` rises, then releases the page as
the slot's expectation says: one cycle after the last result, for two cycles,
together with the last request, or held until a release step.

.. list-table:: Checks
   :header-rows: 1

   * - output
     - check
   * - ``resp_valid``, ``resp_data``
     - every transferred word equals the model, in order and per slot; no
       word while no slot is expected; valid and data held while
       ``resp_ready`` is low; after a core reset, the next word is word 0 of
       the next expected slot, so no word of a cut frame follows the reset;
       a slot that may take one of several shifts matches one of them in
       every word, and its Gram entries are those of that shift
   * - ``resp_last``
     - in every cycle where ``resp_valid`` is high, high on word 62K-1 of
       the slot's frame and low on every other word
   * - ``resp_tag``
     - in every cycle where ``resp_valid`` is high, the tag of the job whose
       frame is being sent
   * - ``gram_tag``
     - the tag of the offered slot when ``gram_valid`` rises, unchanged while
       ``gram_valid`` stays high
   * - ``gram_ack``
     - high at exactly the fourth edge after each request taken outside reset,
       and at no other edge
   * - ``gram_data``
     - the exact 64-bit entry on every result of a defined read; unchanged
       while ``gram_ack`` is low
   * - ``gram_valid``, ``gram_page``
     - rises only for a slot that has started, in slot order, on pages 0, 1,
       0 from each core reset; stays high with a constant page until a
       release; low at the edge after a release; a held page still reads
       correctly just before its release
   * - ``job_err``
     - high at exactly the edge that the model gives for each rejection and
       low at every other edge
   * - ``job_ready``, ``est_ready``
     - low from the edge after a frame that leaves the job buffer or the tap
       store taken, until the frame that frees it or the slot's first
       response; a word held across a core reset is taken at the fourth edge
       after the reset input rises
   * - ``ring_dout``
     - 0x04 throughout a ring reset; RING1 after every shift, starting from
       RING0 at 0x00 after a ring reset; at every idle ``ring_clk`` edge the
       STATUS that the returns allow (see below), with the ``job_err``
       pulses since the core reset counted up to 31 and held there; in test
       mode, RING1 after every shift on ``clk``
   * - all of the above
     - ``job_ready``, ``est_ready``, ``resp_valid``, ``gram_ack``,
       ``gram_valid``, ``job_err`` and ``resp_last`` low, and ``resp_tag``
       and ``gram_tag`` 0, from the assertion of ``rst_n`` to the third edge
       after its release, and in test mode exactly while ``rst_n`` is low; no
       request taken before the third edge

The bench takes each capture at the latest time that the interface manual
allows, counted in ``ring_clk`` edges. An update's capture comes within four
``clk`` cycles, before the next ring edge, so it counts at the update's own
edge. The capture at a ring reset's end counts at the ring's release, and the
one at a core reset's end at the sixth ``clk`` edge after ``rst_n`` rises,
since the synchronizer releases the core at the second edge and the capture
follows within four cycles. A capture's STATUS is due from the third ``ring_clk`` edge
after that time, or from the sixth after the latest beginning of the return
ahead of it, whichever is later. It may appear from the third ``ring_clk``
edge after the earliest time of the capture, which is the update's edge or the
release of the reset. At every idle edge RING1 must show the latest STATUS
due or a later one that may already have crossed, and it never goes back to
an older one. When the order of two captures is open, as for an update within
a core reset's capture window, only the later one is due, and the capture at
the reset's end may carry CFG from before or after the update. From the
assertion of a core reset RING1 must keep the STATUS it shows or take one
whose capture came before, until the capture at the reset's end is due.
After a ring reset it must show 0x04 until the capture at the reset's end is
due. Each directed ring phase also checks that its last STATUS was due and
shown before the phase ends.

A run prints one line for each page offered, one for each frame cut by a core
reset, up to eight mismatches, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A wrong ``resp_tag`` is reported once a slot, so that it does not hide other
mismatches. After the first mismatch the run stops within 200 cycles. Every
wait has a limit of 20,000 cycles and the run as a whole a limit of 100,000
cycles, each ending in ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - plusargs
     - stimulus
     - review findings
   * - ``+test=workload``
     - six back-to-back slots of 16 SF 16 codes (K = 16) on three channel sets
       in turn; every page read in full (136 lag-0 and 256 lag-1 entries) at
       one request a cycle while the next slot accumulates, then released
     - R7, R8
   * - ``+test=sf_mix``
     - spreading factors 16, 8, 4 at s = 0 to 3, 2 and 1 (K from 1 to 16),
       scrambling codes with v'(1) of either sign, shifts 0 (with saturation),
       2, 4 and 7, single-column slots, a set ahead of its job, random
       back-pressure and gaps between frame words
     - R6
   * - ``+test=reject``
     - stray code words before any header; each rejection rule (N = 0,
       N = 17, log2 Q = 5, k >= Q, duplicate, parent then child, child then
       parent, ``job_last`` early and late, a header with ``job_last`` and
       N = 1, bit 31 in a code word, a second header inside a job), each
       followed by its set; rejected jobs between valid ones; sets ahead of
       and behind their jobs; an older set discarded; skips decided by the set
       and by the job; a rejected job freed by a newer set; sets of 31 and 33
       words; a tag on later words that differs; a job and a set in flight
       together; the reject count past 32 in STATUS
     - R2, R3, R4
   * - ``+test=core_reset +ring_ns=52.29``
     - core reset alone in mid-slot with the next job and set held at the
       ports, ``gram_req`` high in reset and at the first two edges after
       release, and reads from the third edge; in mid-job and in mid-set with the word held across the
       reset; in mid-slot with a page held on offer; after an even and an odd
       number of updates; the next slot on page 0 with the captured shift.
       Three of the resets cut a response frame, which then shows no
       ``resp_last`` and no further word, and the next frame starts at word 0
       with its own slot's tag. After the last of them, a job loses its set
       to a wrong length (33 words) and is rejected by the newer set, and the
       following frame and page carry the newer slot's tag
     - R1, R2, R3
   * - ``+test=ring +ring_ns=52.29``
     - shifts, a shift with ``ring_upd`` high, updates with STATUS readback,
       ``ring_upd`` during a slot, ring reset alone in mid-slot after an even
       and an odd number of updates, a shift at the first ``ring_clk`` edge
       after release, ``ring_en`` and ``ring_upd`` toggling in reset, capture
       after a core reset with a nonzero reject count; test mode with the
       ring on ``clk`` and a core reset that bypasses the synchronizer; then,
       after a ring reset, ``ring_upd`` 2 to 5 ``clk`` cycles after ``rst_n``
       rises, in quarter cycles and twice over, first with the ring running
       and then with both resets held and the update at the ring's first
       active edge after the ring reset (52 updates, each followed by 16
       idle ring edges)
     - R1
   * - ``+test=pages``
     - a page held while the next slot finishes and a third waits for the
       page, a two-cycle release with a finished page waiting, a release with
       the last request, a release with no page offered, reads of undefined
       entries and of the page being written, random back-pressure
     - R5, R8
   * - ``+test=collide``
     - bursts of Gram reads on one bank at a time while slots accumulate:
       long bursts during K = 13, so that displaced sums fill the skid
       buffers and the chain holds, and short bursts during three slots of
       K = 2, so that sums of one entry meet two cycles apart on every bank;
       single-column passes at K = 7 and K = 13, whose hits two cycles apart
       fall on banks 1 and 3 (K = 1 in the other runs covers bank 0)
     - R8
   * - ``+test=tags``
     - jobs tagged 12 to 15 and then 0 to 2 across the wrap; set 15 of 31
       words is discarded and set 0, one newer, rejects job 15 with
       ``job_err`` and then serves job 0; sets 9 and 14, eight and thirteen
       ahead of job 1, are older and discarded without an error; set 9, seven
       ahead of job 2, is newer and rejects it, then serves a job tagged 9
     - R2
   * - ``+test=ring_hold``
     - a shift of 6 loaded with one update; ``ring_rst_n`` alone asserted in
       mid-slot and held while that slot finishes at shift 6 and two more
       start and finish at shift 4, then a slot after the release at shift 4;
       then a shift of 6 loaded with two updates (the update toggle back at
       0), and ``ring_rst_n`` held with ``ring_upd`` high while one slot
       starts and finishes at shift 4; then 12 pairs of updates two ring
       edges apart with different bits 2:0; last, a shift of 1 updated to 3
       with ``ring_rst_n`` asserted 2 to 5 ``clk`` cycles after the update's
       edge in quarter cycles, while a slot starts at the capture or one or
       two cycles after it and may take shift 1, 3 or 4 (39 slots of one SF
       16 code and one tap on each antenna, whose job, set and results the
       bench makes itself)
     - R1
   * - ``+test=reject_hold``
     - 40 jobs of N = 0, each rejected and followed by its set, and an update
       after each one, so that STATUS is read at every count from 1 to 40
       (32 rejections read as 31, not 0); a slot once the count holds; a core
       reset, two more rejections and an update, which read 2; then four ring
       resets at that count, released in each ``clk`` cycle of a ring period
       and each followed by 12 idle ring edges, whose captures return 0x14
     - C1
   * - ``+test=timeslot``
     - one slot of 16 SF 16 codes, its page read and released, an idle until
       the next timeslot (51,874 idle cycles), and the
       next timeslot's slot
     - P1
   * - ``+test=overlap``
     - for every code of SF 1, 2, 4 and 8 and every SF 16 leaf under it, a
       rejected job with both codes, the codes turned through every position
       of the code words beside spare SF 16 codes far from the span; then a
       slot of five codes on neighbouring leaves
     - R2

All twelve runs together take 7 to 13 s of simulation on the RTL (the
sign-off figure rtl_simulation_s of three runs on 4 threads).

Slot rate
---------

The workload run records the core cycle of each rise of ``gram_valid``. The
first slot starts from an idle array, so the figure is the mean spacing of
the second to the sixth rise, four slot intervals, rounded to a whole cycle:
``slot_cycles = (r6 - r2) / 4``. Because the Cholesky model reads a page in
about 400 cycles and the job and set of the next slot arrive while the current
slot runs, the spacing is set by the array alone. The run prints
``FIGURE slot_cycles`` and ``FIGURE pe_count 5`` and fails when
``slot_cycles`` is above the goal of 3,465 cycles scaled from six elements to
five, 4,158.

Not checked
-----------

``ring_dout`` is not compared from the switch of the ring clock for test mode
until the ring reset that follows it. ``scan_out`` is not compared, because it
follows the stitched chains in the netlist. Scan shift is left to the scan
simulation, and ``scan_en`` is never raised, because it would shift the chains
of a netlist. For ``job_ready`` and ``est_ready`` the bench checks only that
each is low while the model holds the job buffer or the tap store taken, and
that a word held across a core reset is taken at the fourth edge after
``rst_n`` rises. The edges at which they rise once the buffer or the store is
free, which the Burgee-SMG interface manual gives in sections Slot job and
Channel estimates, are not checked, and neither are the bound of K + 9 edges
on a slot's first response word (section Slot start) or the two words that
may wait at the port (section Combined responses).

``resp_last`` and ``resp_tag`` are compared only while ``resp_valid`` is high,
and ``gram_tag`` only while ``gram_valid`` is high, because the interface
defines them only then. Outside that, the three are compared only in a core
reset. The bench does not measure the bound of four ``clk`` edges on the
capture at the assertion of ``ring_rst_n``, because the first slot in a held
ring reset starts some tens of cycles after the assertion. The ring race
check below measures it on the unit's netlist.

The ring reset at an update's capture (ring_hold run) cannot fail in a
two-state simulation on a design whose capture samples CFG while the ring
reset clears it. In silicon such a design can give the core's copy any
mixture of the old and the default bits, but in simulation all bits of CFG
move at one instant, so the copy is the update's value or 4. The test
therefore shows only that each slot takes an allowed shift.

Ring races
----------

A zero-delay simulation cannot show a race between two paths from one
asynchronous reset, so ``make check-ring-race`` simulates ``cfg_ring`` alone
as a netlist of tt cells, synthesized by yosys, with the cells' delays from
the Liberty view written to an SDF by OpenSTA and annotated in Icarus
Verilog (``tests/cases/ring_race_tb.v``, ``scripts/ring_race.sh``). Wires
have no delay. Each phase starts from both resets and two updates, 0x05 and
then 0x03, so the update toggle is back at 0.

.. list-table::
   :header-rows: 1

   * - sweep
     - stimulus
     - pass condition
   * - ring reset
     - ``ring_rst_n`` falls at each of 651 points of a ``clk`` period, 20 ps
       apart, and is held for 30 cycles
     - ``cfg_shift`` is 4 within four ``clk`` cycles of the fall and stays 4
       through the ring reset and after it; RING1 shows 0x04 at idle edges
   * - core reset
     - after an update to 6, ``rst_n`` falls at each of 3001 points from 0 to
       60 ns after the update's ring edge and is held four cycles
     - RING1 shows 0x03 or 0x06 at every idle edge, and ends at 0x06 with
       ``cfg_shift`` at 6

``make check-ring-race-spoiled`` runs the same bench on the unit as it stood
at 6ae0bca and passes only if the bench fails there, which it does in 36
phases of the first sweep and 16 offsets of the second. The simulator takes
no timing checks, so a flip-flop whose data moves at its edge takes one side
of it. Metastability, wire delays and the ss and ff corners are not part of
the check, and ``job_err`` is held low, so the reject count is not exercised
here.

Mutants
-------

The sign-off command's coverage and mutant checks (``signoff run --only
lock,design,bench,coverage,mutants``) ran on the current RTL with the twelve
runs above, the reject_hold run's ring resets included. Coverage was 99.6% of
lines (496 of 498) and 98.7% of branches (222 of 225). The mutant check
caught 29 of 30 mutants over all modules and 19 of 20 in control logic, where
one more was proved equivalent. Two mutants of each draw were set aside by
rule and drawn again, because each changed only a RAM's idle pins, unused
reads or the order of words, or scan mode. Two survived. The check ran four
times, once before the ring resets were added and last on the configuration
ring without asynchronous resets on ``clk`` (7d1c9f5), and drew the same
mutants each time.

The ring resets of the reject_hold run catch the mutant that inverts
``test_mode`` at the bypass multiplexer of the ring's reset synchronizer
(``u_cfg_ring.ring_reset_sync.bypass``). Outside test mode it lets the ring
leave its reset two ring edges early, and with a reject count of 2 the
return of the capture at the reset's end reaches RING1 before the earliest
edge that the bench allows. Made by hand in a copy of the RTL, it fails the
run with ``ring_dout is 14 at ring edge 745, expected 04 (ring reset)``.

The first survivor removes the ``ahead_in_valid`` term from the enable of the
idle clock gate of Gram element 3 (``rtl/gram_pe.v``). The mutant report names
that net after its driver, ``chain[2].u_pe.ahead_out_valid``. A read-ahead
word issued in a sweep travels beside its broadcast word, because both fetches
have the same depth. The words of a preload follow the last broadcast of a
pass and each other without a gap, and a hold stops the sequencer, both
fetches and the chain together, so the element still holds the previous word
whenever a read-ahead word arrives, and the term never decides the gate. A
copy of the RTL that reported every read-ahead word without a broadcast found
824 at element 3 in the twelve runs, each with the previous broadcast or
read-ahead word still in the element.

The second takes the reset away from the first stage of the synchronizer that
brings the STATUS toggle into the ring domain
(``u_cfg_ring.status_sync.stage1``). The ring reset also clears the status
toggle that this stage samples, within three ``clk`` cycles of the
assertion, so the stage takes 0 at a ring edge in the reset, which lasts at
least two ring cycles, and equals its reset value from then on. Both stay listed here as
survivors of the mutant check.
