RTL freeze for revision 2.1
===========================

Revision 2.1 adds clock gates for power in the places that the run record
"Power of release 2.0" measured, as designed in the specification's section
Power, and is frozen again after the changes below. No port, protocol, port
timing or cycle count changes, the workload's slot still takes 4,079 cycles,
and every gate has ``scan_en`` on its ``test_en`` pin. Any later RTL change
needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - reason
   * - 678242a
     - A ``clock_gate`` on each of the 20 macro clock pins in the wrappers,
       enabled by the port's chip select. The write and read-write ports also
       get the edge after each selected cycle, from a flip-flop on the free
       clock that a core reset sets, so the macro registers the deselect
       after a write, through a reset and when ``test_mode`` rises.
       ``sram_resp`` gains ``rst_n``.
     - the macros' clock pins, 32.2 mW in every window, whether or not a
       port is selected, with the Gram macros selected on 48% of the cycles
       on each port and the response macros on 18% (write) and 48% (read) in
       the workload; a write cut by a core reset or by ``test_mode`` left the
       macro model holding the write with the gate closed, so a later read
       of that word returned unknown data (finding Q6 of the review of the
       revision 2.1 design note)
   * - d63eeea
     - Idle gates for the convolver, the sequencer, both response fetches,
       the five elements, the crossbar, the Gram port's data side and page
       side, and the intake's column table, each enabled by the unit's own
       activity or by the request register upstream
     - the flops and clock network still clocked in idle, 1.63 mW of flops
       and 13.4 mW of clock network in the idle window, with the convolver
       at 0.88 mW, the sequencer 0.91 mW, the crossbar 1.93 mW and the Gram
       port 0.71 mW
   * - e33318f
     - A data gate on the intake's check registers (``word_leaves`` and
       ``word_illegal``), enabled by the code word transfer
     - the intake at 3.3 mW in idle, with 68 check registers clocked every
       cycle
   * - b4a0663
     - New bench case ``overlap`` (test only)
     - survivor 27 of the first mutant run below
   * - 028e3ee
     - ``scripts/compare_rtl.py`` (``make check-compare``) and the
       specification restated for what was built (test and documents only)
     - the enables' check against release 2.0, and the saving based on the
       clock-pin entries, 32.05 mW (finding Q7 of the same review)

The base of the macro saving is the clock-pin share of the macros' Liberty
power, 2.946 mW for each 256 x 32 macro and 4.242 mW for each 512 x 32 macro,
32.05 mW in all. With the enabled shares that the specification gives, the
gates are expected to save 14.6 mW in the workload and 30.6 mW over the
timeslot. No power was measured on revision 2.1, since that needs the layout.

Checks on the frozen RTL
------------------------

Every command was run from the clone's root on the RTL of e33318f, which the
two later commits leave unchanged, with the bench case of b4a0663.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``signoff run signoff/burgee_smg.toml --only design,bench -j 4
       --out build/signoff/rtl_bench``
     - pass, 12 runs, ``FIGURE slot_cycles 4079``, about 4 s of simulation
   * - ``signoff run signoff/burgee_smg.toml --only
       lock,design,bench,coverage,mutants -j 4 --out
       build/signoff/rtl_checks``
     - pass (table below)
   * - ``make check-fourstate``
     - pass, 2,249 samples in 200 core and 49 ring cycles after reset, 0
       unknown
   * - ``make check-fourstate-spoiled``
     - pass, the RTL with ``job_decided`` left without reset fails on
       ``job_ready``
   * - ``make check-gram-reset``
     - pass; the same check with the trailing flip-flop cleared instead of
       set reads ``xxxxxxxx`` after the core reset
   * - ``make check-compare``
     - pass, 0 differences against 8bf9ba7 in all 12 runs; with the
       convolver's ``slot_start`` request taken out of its enable, all 12
       fail, in the bench's own checks as well
   * - ``python3 model/gen_cases.py``, then ``cmp`` of each older case
       against ``git show HEAD:tests/cases/NAME.hex``
     - the eleven older cases byte for byte the same
   * - ``make synth THREADS=4``
     - 31.6 s (table below)

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2.0
     - revision 2.1
   * - line coverage
     - 99.6% (475 of 477)
     - 99.6% (485 of 487)
   * - branch coverage
     - 99.1% (213 of 215)
     - 98.6% (218 of 221)
   * - mutants caught, all modules (bar 26)
     - 29 of 30
     - 28 of 30
   * - mutants caught, control logic (bar 14)
     - 19 of 20
     - 19 of 20
   * - cells, synthesis report total
     - 36,976
     - 37,061
   * - clock gates
     - 162
     - 196
   * - flops
     - 6,522
     - 6,530

Release 2.0's record gives 36,966 cells, its report's total without the ten
macros, so revision 2.1 has 37,051 on that count (+85). The flops are 10
trailing flip-flops more and 2 fewer in the sequencer, whose state synthesis
now keeps in 3 flops where it recoded it one-hot in 5 for release 2.0. The
timing of that state register has not been checked.

The first mutant run, before the ``overlap`` case, left three survivors in
all modules: 27, 29 and 31. Survivor 27 shifted an SF 4 code's leaf span by
two leaves in the decoder of one code position (``rtl/job_intake.v:35``), and
no run rejected an SF 4 code over a leaf that the shift leaves out in that
position. The ``overlap`` case fails with that mutant and passes on the
design, and the second run above has these survivors:

- 29, ``chain[2].u_pe.ahead_out_valid`` stuck at 0 in element 3's gate
  enable, a term of a new enable. A read-ahead word reaches an element alone
  only in the sequencer's PRELOAD state, and PRELOAD always begins in the
  cycle after the pass's last broadcast word, so that word is in the element
  one cycle ahead of the read-ahead word and holds its gate open. PRELOAD
  could only start later by waiting for ``conv_seen``, but the first lag-0
  pass ends after the convolver's last write, so ``conv_seen`` is low by
  then, and a hold stops the fetches and the elements alike. No case can
  make that gap, so no new case was made, and the term stays as designed. The same fact leaves the branch at
  ``rtl/gram_seq.v:216`` (PRELOAD without a step) uncovered.
- 31 and 97, the two in ``cfg_ring`` that survive since release 1.2.

The new uncovered branch, ``rtl/job_intake.v:250``, is the column table's
branch for neither a header nor an expansion. Its gate opens only for one of
the two, so the branch is taken only in scan shift.

Not covered
-----------

- No run of the testbench shows the write clock through a core reset or
  through ``test_mode``. A case can place a core reset in the cycle after a
  bank write, but the bench does not compare the Gram reads after a reset,
  and its two-state simulation makes unknown read data random. Only
  ``make check-gram-reset``, on the Gram wrapper alone, covers it, and the
  response wrapper's identical flip-flop is not simulated.
- A trailing flip-flop shifted in as 1 opens its write gate for the first
  capture edge with the macro deselected. No scan simulation was run on
  revision 2.1, since that needs the layout's stitched netlist.
- The enables are checked against release 2.0 only for the stimulus of the
  twelve runs, and the ``ahead_in_valid`` term of every element's enable is
  never the only term high in them.
- Power, timing and the clock tree of revision 2.1 are the layout flow's
  part and were not run.
