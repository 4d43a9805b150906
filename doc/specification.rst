Burgee-SMG specification
========================

Burgee-SMG builds, for every TD-SCDMA timeslot, the combined responses of the
active codes on two receive antennas and the banded block-Toeplitz Gram matrix
that the Cholesky unit of the joint detector factors. It is one flat block,
``burgee_smg``, in the sky130hd library with ten SRAM macros, closed at
76.8 MHz (13.02 ns) at ss, 1.60 V, 100 C. The ports, formats and register
behaviour are in the Burgee-SMG interface manual; this manual describes how
the block produces them.

Data flow
---------

A slot job names up to 16 codes and the cell's scrambling code. The job intake
checks it, expands it to a column table of K columns and pairs it with the
estimate set of its tag. When the slot starts, the code generator and the
convolver produce the combined response of every column on both antennas,
one chip a cycle. Each chip is written to the response memory of its antenna
and sent on the response port. The Gram sequencer reads the response memories
and broadcasts chips along a chain of ``PE_COUNT`` complex multiply-accumulate
elements. Each element emits one partial sum every two cycles, and the
accumulation crossbar adds these sums into four Gram banks. When the slot's
last sum is written, its page is offered to the Cholesky unit on the Gram
read port, while the next slot writes the other page.

The modem's slot sequencer and midamble estimator number their jobs and
estimate sets consecutively modulo 16, one number for each slot, and send it
as the tag. The job's tag goes with every word of the slot's responses and
with its Gram page, so the data detector and the Cholesky unit can tell which
slot they hold.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
   * - ``job_intake``
     - job and estimate ports, framing, tag pairing, leaf mask, column table,
       tap store
   * - ``code_gen``
     - the 16 chips that meet the convolver's taps in each cycle
   * - ``convolver``
     - 16-tap complex adder tree, round and saturate, response write and
       stream
   * - ``gram_seq``
     - slot start, passes, chips and columns, row loads, response memory
       reads
   * - ``gram_pe``
     - one element: row registers, four 12 x 12 multipliers, partial sum
   * - ``acc_xbar``
     - skid buffers, bank arbitration, four read-modify-write pipelines with
       forwarding
   * - ``gram_port``
     - Gram read port and page control
   * - ``cfg_ring``
     - configuration ring, its synchronizers to and from the core, reject
       count
   * - ``sram_resp``, ``sram_gram``
     - wrappers of the 512 x 32 and 256 x 32 macros
   * - ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``
     - wrappers of the clock gate, ring clock select, synchronizer and reset
       synchronizer

Job check
---------

The job intake checks a job one word a cycle behind the port. In the cycle
that a code word is transferred, each of its four codes is decoded from
``job_data`` into the mask of the tree leaves it takes, a bit that marks it as
one of the job's N codes, and a bit that marks log2 Q above 4 or k not below
Q. The word's position is compared with the number of words that N calls for
at the same time. These results are registered, and the check in the next
cycle starts from them. It tests the mask of each code that is present
against the leaves taken by the earlier codes of the job, in byte order, and
adds the word's faults to those of earlier words. After the job's last word
this decides the rejection and the pairing, with the timing that the
interface manual gives for ``job_err`` and ``job_ready``. The code store is
read only by the column table.

Code generation
---------------

Codes follow 3GPP TS 25.223, Spreading and modulation (TDD), Release 17,
sections 6.1, 6.2 and 6.4. That release spreads with a real-valued OVSF
channelisation code and applies no code-specific multiplier. The complex
scrambling code is v(i) = j^i v'(i) for i from 1 to 16, made from the binary
code v' of the job header.

Code (Q, k), with Q = 2^n, is the OVSF code of the tree c(2Q, 2k) = (c(Q, k),
c(Q, k)) and c(2Q, 2k+1) = (c(Q, k), -c(Q, k)), with c(1, 0) = (1). Its chip m
(m from 0 to Q-1) is -1 exactly when k AND bitrev_n(m) has odd parity, where
bitrev_n reverses the n low bits of m.

Column j carries code (Q, k) at symbol position s. Its chip m, for m from 0 to
Q-1, is

    c_j[m] = c(Q, k)[m] v(Qs + m + 1)

so the first chip of each 16-chip block is scrambled by v(1) = j v'(1). Every
chip is one of 1, j, -1 and -j, and is carried as a two-bit phase (0 for 1, 1
for j, 2 for -1, 3 for -j): the phase of i mod 4, plus 2 when v'(i) is -1,
plus 2 when the OVSF chip is -1, modulo 4. The convolver therefore needs no
multiplier.

Convolver
---------

The estimate of antenna a, tap w, is h[a, w]. For column j with symbol offset
Qs, the combined response is

    y[j, a, p] = sum over w from 0 to 15 of h[a, w] c_j[p - Qs - w]

for chip p from 0 to 30, where c_j[n] is 0 outside n from 0 to Q-1. The sum
is exact (17 bits each for I and Q). With the slot's shift S from 0 to 7, the
response chip is

    r[j, a, p] = saturate12((y + 2^(S-1)) >> S)     for S above 0
    r[j, a, p] = saturate12(y)                       for S = 0

applied to I and Q alike, where >> is an arithmetic shift and saturate12
limits to -2048 and 2047. The reset value of S, 4, keeps the worst case of 16
full-scale taps within range.

The convolver computes one chip a cycle in the order of the response port
(chip, column, antenna). The column's window of 32 chips at offset Qs makes
every column look like a spreading factor 16 column to the array. Chip r[j,
a, p] is written to response memory a at address {j, p} (column in bits 8:5,
chip in bits 4:0), with {I, Q} in bits 23:0.

The pipeline has four stages: the column descriptor, the chip phases from
``code_gen`` decoded to a tap pick and a negation per tap, tap selection with
the 16-to-4 adder level, and the final add with rounding and saturation. A
slot start at edge T gives the first memory write at edge T+5 and the first
response transfer at edge T+6 at the earliest. A skid buffer ahead of the response port holds the words in
flight when ``resp_ready`` falls, so the pipeline stops without losing a word.
A chip is written to memory in the same cycle that it enters the skid buffer.

The convolver takes the job's tag at the slot start. Each word enters the skid
buffer with that tag and with a last mark, set on word 62K-1 only, and both
leave with the word as ``resp_tag`` and ``resp_last``. They travel with the
word because the next slot can start while the last words of a slot still
wait in the skid buffer.

Gram matrix
-----------

The array forms, for lags l of 0 and 1,

    T_l(i, j) = sum over a and p of conj(r[i, a, p + 16 l]) r[j, a, p]

for lag 0 with i <= j and p from 0 to 30, and for lag 1 with every i, j and p
from 0 to 14. The real and imaginary parts fit 31 bits (at most 62 products
of 2^23), and are kept exactly.

Element schedule
----------------

The columns are split into row groups of ``PE_COUNT`` rows: group g holds rows
g ``PE_COUNT`` to min((g+1) ``PE_COUNT``, K) - 1. A pass gives each element
one row of a group and sweeps columns at one lag. All lag-0 passes run first,
then all lag-1 passes.

* A lag-0 pass of group g sweeps columns g ``PE_COUNT`` to K-1 for each chip p
  from 0 to 30. An element takes its row's chip from the broadcast when the
  sweep reaches its own column, and emits sums only for columns at or right of
  its row.
* A lag-1 pass sweeps columns 0 to K-1 for each chip p from 0 to 14. The rows'
  chips p + 16 are read ahead from the response memories' read-write ports
  into each element's second row register, and take effect when the first
  column of chip p reaches the element.

For each chip and column the sequencer broadcasts antenna 0 and then antenna
1 in consecutive cycles, so a pass of C columns and P chips takes 2 C P
cycles. The broadcast moves one element per cycle down the chain. The first
pass reads chips right behind the convolver, in the order it writes them.

.. list-table:: Passes for K = 16 at ``PE_COUNT`` = 5
   :header-rows: 1

   * - pass
     - lag
     - rows
     - columns
     - chips
     - cycles
   * - 1
     - 0
     - 0 to 4
     - 0 to 15
     - 0 to 30
     - 992
   * - 2
     - 0
     - 5 to 9
     - 5 to 15
     - 0 to 30
     - 682
   * - 3
     - 0
     - 10 to 14
     - 10 to 15
     - 0 to 30
     - 372
   * - 4
     - 0
     - 15
     - 15
     - 0 to 30
     - 62
   * - 5 to 8
     - 1
     - 0 to 4, 5 to 9, 10 to 14, 15
     - 0 to 15
     - 0 to 14
     - 4 x 480
   * - total
     -
     -
     -
     -
     - 4,028

Each lag-1 pass also spends two cycles a row loading the first chip's rows
before its sweep (10 cycles for a group of five).

The goal is 3,465 cycles a slot scaled to six elements, which is 4,158 at
five. The remainder over the passes covers the start of each slot behind the
convolver, the lag-1 row loads, the drain of the chain and the crossbar, and
stalls when a skid buffer fills.

.. list-table:: Cycles a slot at K = 16 by element count
   :header-rows: 1

   * - ``PE_COUNT``
     - row groups
     - passes
     - goal
   * - 5
     - 5, 5, 5, 1
     - 4,028
     - 4,158
   * - 6
     - 6, 6, 4
     - 3,300
     - 3,465
   * - 7
     - 7, 7, 2
     - 3,114
     - 2,970

Seven elements miss the goal with whole-row passes. Of the two counts that
meet it, ``PE_COUNT`` is set to the one whose placed size comes nearest 36,000
cells. The first synthesis of the full RTL (run record "Trial synthesis and
element count") gave 36,805 cells at five elements and 40,694 at six, about
3,900 cells an element, so five elements are used. The schedule of the chosen
count is the table above.

Accumulation banks
------------------

Entry (l, i, j) of a page lives in bank (i + floor(i/4) + j) mod 4 at word
{page, l, i, j[3:2]}. Each bank is a pair of 256 x 32 macros, real and
imaginary, with one address. With the broadcast skewed by one cycle an
element, the elements that emit in the same cycle hold rows two apart and
columns one apart, and this mapping sends them to different banks; a sweep of
consecutive columns in one row also visits the four banks in turn, as does a
Cholesky read of a row.

Each element's sums enter a skid buffer of its own, three entries deep. Each
cycle, each bank takes one sum from the buffers, highest element index first,
since that element carries the oldest broadcast word. The order does not
change a result, because every entry is summed by one element only. A bank's read-modify-
write is two cycles: the old value is read on the macro's read port, the read
data is registered beside the macro, and the sum is written on the read-write
port at the second edge. The first sum of an entry in a slot (chip 0) is
written without a read. A sum for an entry written one or two cycles earlier
takes the value in flight instead of the memory. When any skid buffer is full, the crossbar raises a hold that freezes the
whole chain at once: the sequencer's issue, both response read pipelines and
every element register. Because nothing moves while the hold is high, no sum
is in flight, and three entries are enough. The response macros re-read the
address they last took during a hold, since their read data cannot wait in the
macro.

A Gram read takes its bank's read port in the cycle after its request edge,
ahead of any sum, so reads keep a fixed latency. The sum it displaces waits in
a one-entry request register of its bank, and a chip-0 sum, which needs no
read, proceeds past it. A bank's accumulation therefore advances only in
cycles without a Gram read to that bank, and a continuous stream of reads to
one bank stops the slot until the reads stop.

.. list-table:: Gram read pipeline
   :header-rows: 1

   * - edge
     - action
   * - n
     - request and address registered
   * - n+1
     - address taken by the bank's read port
   * - n+2
     - read data registered beside the bank
   * - n+3
     - ``gram_data`` and ``gram_ack`` registered at the port
   * - n+4
     - result sampled by the Cholesky unit

Pages
-----

Each bank's 256 words hold both pages. A slot writes one page and is finished
when its last sum has left the read-modify-write pipeline: ``PE_COUNT`` + 9
moving cycles after its last issue, once the crossbar holds no sum of that
page in any skid buffer or bank stage. ``gram_valid`` rises about three cycles
after the last write. A new slot also waits until the previous slot's last
response read has left the read pipeline. The port offers the
finished page once the other page has been released, and a new slot starts
only when its page is free, so at most one page is written and one offered.

Each page has a tag register, written with the job's tag when a slot starts on
that page. When the port offers a page, ``gram_tag`` takes that page's tag
together with ``gram_valid`` and ``gram_page``.

Configuration and clocks
------------------------

The ring registers run on ``ring_clk``. ``ring_upd`` writes RING0 bits 2:0
into ``cfg_update``, a copy without reset, sets a written flag and flips a
toggle. CFG is ``cfg_update`` while the flag is set and 4 before the first
update after a ring reset. The toggle and the flag cross to the core through
two-stage synchronizers. When the core sees the toggle change, it captures
``cfg_update``, which was written at least two ``clk`` cycles earlier and
which only the next update can change. ``cfg_update`` is written only outside
the ring reset.

The core side of ``cfg_ring`` has no asynchronous reset. Its registers change
only at ``clk`` edges, and everything that another clock or another reset can
change reaches them through a two-stage synchronizer (the core reset, the
ring's released reset, the two toggles, the written flag and ``job_err``),
except ``cfg_update``, which the update toggle and the written flag qualify.
No register of the core side is cleared asynchronously. ``cfg_update`` itself
can be left mixed by a ring reset that falls at an update's ``ring_clk`` edge;
the core reads it then only if the cleared update toggle reaches it one edge
before the synchronized ring reset does, and it takes the default at the next
edge. The core part (the captures, the
core copy, the reject count and the waiting STATUS) is cleared while the
synchronized core reset is low. The status sender (the snapshot and the
status toggle) is cleared while the synchronized ring reset is low, so a core
reset lets a return finish.

The core captures CFG when its own synchronized reset ends. An update that
meets that capture is followed by its own capture within four cycles, long
before a slot can start on an emptied job buffer. The core takes the default,
4, whenever it sees the synchronized ring reset asserted, and again when it
sees it released. A ring reset clears the update toggle, which shows as a
change only when the toggle was 1, so without the capture at the assertion
the copy would depend on the number of earlier updates. The core sees a
reset up to three ``clk`` edges after its assertion, so a capture can still
be made in that time.

The unit counts rejected jobs itself, from ``job_err`` through a synchronizer,
because the job intake's registers are cleared by the core reset
asynchronously and the status sender must not sample them. The count
saturates at 31 and is cleared with the core part.

Each capture returns STATUS to the ring through a two-phase handshake. The
core writes a snapshot and flips a status toggle. The ring loads the snapshot
at the edge after its synchronized copy of the toggle changes, and returns the
toggle through a second synchronizer. The core writes the next snapshot only
once that return has arrived, so the ring never samples a snapshot that can
change. A capture made while a snapshot is crossing is held in the core and
sent when the crossing ends, and a later capture replaces it, so the ring
always ends with the STATUS of the latest capture. The capture at the end of
a core reset waits for a crossing that the reset met.

In test mode ``clock_mux`` puts the ring registers on ``clk``, the reset
synchronizers pass their inputs through and every SRAM is deselected.

Resets
------

Both resets are asserted asynchronously and released by a two-stage
synchronizer in their own domain. A reset of one domain leaves the other
running. A core reset ends any slot and empties every buffer; the contents of
the memories are then undefined and no page is offered until a new slot
finishes. The slot's responses stop without a last mark, and both pages are
freed, so a page that was being written or offered is abandoned. A ring reset
restores the ring's registers, and the core takes the default configuration
within four ``clk`` cycles of its assertion, so slots that start during the ring reset or after it,
before the next update, use a shift of 4.

Power
-----

Revision 2.1 cuts the power of the macros' clocks and of an idle block. Every
change is a clock gate (``clock_gate``) or its enable, and no port, cycle
count or behaviour in any mode changes.

SRAM clocks
~~~~~~~~~~~

Each of the 20 macro clock pins stands behind its own ``clock_gate`` in its
wrapper, enabled by that port's chip select whichever unit drives it. The
crossbar and the Gram port therefore share a Gram bank's read port as before,
and so do the convolver's writes and the lag-1 read-ahead on a response
macro's read-write port. No unit's idle state gates a macro clock.
``sram_resp`` gains ``rst_n`` for the flip-flop of its trailing edge.

.. list-table:: Macro clock gates
   :header-rows: 1

   * - pin
     - gate enable (low in test mode)
   * - ``clk0`` (write or read-write port)
     - ``write`` (``sram_gram``) or ``rw_select`` (``sram_resp``), in this
       cycle or the previous one, and high while the core reset is asserted
   * - ``clk1`` (read port)
     - ``read`` (``sram_gram``) or ``r_select`` (``sram_resp``)

The macro model registers a port's inputs at the rising edge of its clock,
drives read data 3 ns after the falling edge, and makes the output unknown
1 ns after the next rising edge of the same pin. The gate passes a whole clock
pulse, so the read is made as before. The wrapper's read data register stays
on the ungated clock and takes the data at the next rising edge, before the
output changes, and when that edge is gated at the macro the output holds.

The extra edge on the read-write port is needed because the model compares a
read on ``clk1`` with the read-write port's select, write flag and address as
they were registered at that port's last edge, and gives unknown data when
they name the same word. With ``clk0`` enabled by its chip select alone, the
last write stays registered, and a later read of that word returns unknown
data, although no write is in progress. The trailing edge registers the
deselected port, so the model holds exactly the state it held in release 2.0
whenever the gate is closed.

The previous cycle's chip select is held in a flip-flop on the ungated clock
(``write_trailing`` or ``rw_trailing``), which a core reset sets rather than
clears. A core reset in the cycle after a write therefore leaves ``clk0``
running with the chip select high, as in release 2.0, and the macro registers
the deselect at the first edge of the reset. A cleared flip-flop would close
the gate for the whole reset with the write still registered, and the Gram
reads that follow a reset would return unknown data for that word until the
bank is written again. The chip select that the flip-flop takes is the one
that reaches the macro, with ``test_mode`` already applied, so ``test_mode``
rising in the cycle after a write also gives the trailing edge.

Idle gating
~~~~~~~~~~~

Each unit below has a new gate for the flip-flops that had none. Its enable is
the unit's own activity, or a request that comes from another unit's register
in the cycle before the receiving register first has to change, so the
register captures at the same edge as in release 2.0. Registers already behind
a data gate stay on the ungated clock with their own gate, because every such
enable implies the unit's activity and a gate in front of it would add a
second cell to the clock path for nothing.

.. list-table:: Unit gates
   :header-rows: 1
   :widths: 14 30 26 30

   * - unit
     - active (own registers)
     - request (other unit's register)
     - registers behind the new gate
   * - ``convolver``
     - ``busy``, ``done_q``, ``out_valid``, ``skid_valid``
     - ``slot_start`` (sequencer)
     - slot state, positions, progress, stage valids, response port flags
       (50)
   * - ``gram_seq``
     - state not idle, ``slot_start``, ``finishing``, ``slot_done``,
       ``conv_seen``, ``write_pending``
     - the start condition (paired job from the intake, free page from the
       Gram port) and ``busy`` (convolver)
     - pass and page state, completion, convolver progress copy, write flags
       (62)
   * - ``resp_fetch`` (each)
     - ``addr_valid``, ``macro_valid``, ``out_valid``
     - ``issue`` (sequencer)
     - the three valid flags
   * - ``gram_pe`` (each)
     - ``out_valid``, ``ahead_out_valid``, ``mul_valid``, ``sum_valid``
     - ``in_valid``, ``ahead_in_valid`` (previous element or fetch)
     - the four valid flags
   * - ``acc_xbar``
     - any skid entry occupied, any bank stage valid, ``hold``,
       ``page_busy``
     - ``sum_valid`` of any element
     - occupancy, pointers, bank stage valids, ``hold``, ``page_busy`` (58)
   * - ``gram_port``, data side
     - ``fetch_valid``, ``data_valid``, ``gram_ack``
     - ``read_valid`` (request capture)
     - ``fetch_valid``, ``data_valid``, ``gram_ack``
   * - ``gram_port``, pages
     - ``gram_valid``, a page finished
     - ``slot_start``, ``slot_done`` (sequencer)
     - ``gram_valid``, ``gram_page``, ``gram_tag``, page states and tags (18)
   * - ``job_intake``, column table
     - ``expanding``
     - ``job_begin`` (header transfer)
     - expansion counters and ``expanded`` (14)

``code_gen`` holds no register and is quiet while its inputs, the
convolver's stage 1 register and the job header, hold.

The page side stays open while ``gram_valid`` is high, because a release can
come at any edge. The intake's check registers (``word_leaves`` and
``word_illegal``, 68 flip-flops clocked every cycle in release 2.0) take a
data gate enabled by the code word transfer, like the code store, since they
are read only where ``word_present`` marks that transfer.

The following stay on the ungated clock: the job and estimate port logic of
the intake (handshakes, framing, check state, pairing, set tag),
the Gram port's request capture (``read_valid`` and ``u_request``), the
wrappers' ``read_taken`` and trailing select flip-flops, ``cfg_ring`` with its
synchronizers in both domains, and both reset synchronizers. A job word, an
estimate word or a Gram request is therefore taken in the first cycle after a
reset or after any idle time, as before.

A core reset is asserted asynchronously at every flip-flop, whether its gate
is open or closed. After release every unit enable is low, because its sources
are reset flip-flops, and no gate opens until a slot starts, a word arrives or
a Gram request is taken. The macros' write clocks run during the reset and
close at the first edge after it.

Datapath
~~~~~~~~

The operands of an element's multipliers are its broadcast register
(``u_bcast``) and its row registers, which load only when the broadcast
carries a word (``in_valid``) or a row chip. The convolver's stage 2 and
stage 3 registers load only with valid words, and the tap store that feeds its
adder tree changes only while an estimate set arrives (32 cycles a slot). Both
datapaths therefore hold between passes and between slots, as in release 2.0,
and these registers are kept. An element that passes a word on without a sum
for it (a column left of its row at lag 0, or an element beyond the last row
of a group) still switches its multipliers. Holding them would take a second
25-bit operand register in each element for about a fifth of the multipliers'
switching within a slot, and it is not made. No gating cell is placed in a
data path.

Every clock gate, new ones included, has ``scan_en`` on its ``test_en`` pin,
so every gate is open in shift. In capture the gates follow their functional
enables, and ``test_mode`` deselects every macro and closes its gates. A
trailing flip-flop that was shifted in as 1 opens its write gate for the first
capture edge, with the macro deselected.

Expected saving
~~~~~~~~~~~~~~~

The base of the macro saving is the clock-pin entries of the macros' Liberty
views, 9.589 pJ an edge for a 256 x 32 macro and 13.808 pJ for a 512 x 32
macro, which give 2.946 mW for each Gram macro and 4.242 mW for each response
macro at 76.8 MHz, 32.05 mW for the ten. The view charges them on every clock
edge of a pin whatever the chip select, and the saving below assumes that
they are split equally between a macro's two pins. Counted from the chip
selects of release 2.0 in the testbench, the gates stay open at 69.8% and
48.2% of edges for a Gram macro's ``clk0`` (with its trailing edge) and
``clk1`` in the workload run, 35.3% and 48.3% for a response macro's, and at
5.6%, 3.9%, 2.8% and 3.9% in the timeslot run.

.. list-table:: Saving by change
   :header-rows: 1
   :widths: 22 30 24 24

   * - change
     - measured share addressed
     - workload
     - timeslot mean
   * - macro clock gates
     - macros' clock pins, 32.05 mW
     - 14.6 mW
     - 30.6 mW
   * - unit gates and intake check gate
     - sequential 11.8 mW, the part of about 300 flip-flops clocked in idle
     - under 0.5 mW
     - about 1.2 mW
   * - datapath
     - combinational 33.9 mW
     - none beyond release 2.0
     - none beyond release 2.0

The unit gates save about 4.5 uW a flip-flop while closed (the scan flop's
clock pin energy at tt and its pin load at 76.8 MHz), which is only about
1.3 mW over the whole block. The rest of the idle power is out of reach of
this revision: the fixed 32 mW estimate that sign-off adds for the macros, the
clock trunk (7.84 mW), the leaf buffers (8.05 mW) and the leaf-balance cells
(5.87 mW) ahead of the gates, which are the layout flow's part, and the clock
pins of the 162 gates of release 2.0, which still see every edge. The block
has 196 gates in revision 2.1.

Verification of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - enable
     - runs
   * - macro clock gates
     - every run (each reads words written earlier, the last word of a slot
       included); collide for Gram reads that meet the read-modify-write
   * - ``convolver``, ``resp_fetch``, ``gram_pe``, ``acc_xbar``
     - every run for the first slot after a reset; workload, sf_mix, pages
       and collide for slots that start after the units went idle
   * - ``gram_seq``
     - every run for the first slot; sf_mix, pages and reject for later slots
       (the workload keeps it open between slots)
   * - ``gram_port`` data side
     - every run; core_reset for Gram reads across core resets
   * - macro write clock through a core reset or ``test_mode``
     - ``make check-gram-reset`` (the Gram wrapper alone); no run of the
       testbench
   * - ``gram_port`` pages
     - pages for offers and releases; every run for ``slot_done``
   * - column table, intake check gate
     - every run; reject, reject_hold and overlap for rejected jobs, overlap
       for overlapping codes in every position of the code words
   * - asynchronous reset with gates closed
     - core_reset

The timeslot run sends the next timeslot's job after 51,874 idle cycles, so
every unit gate opens again after an idle as long as a timeslot.
``make check-compare`` runs every run of the testbench on a wrapper that holds
this RTL and release 2.0's, with the macro models' unknown data replaced by a
fixed word. Release 2.0's side takes this revision's ``cfg_ring``, whose
crossing repair changes ``ring_dout`` on purpose and which the power changes
do not touch. Every output port and the handshakes between the units (slot
start and done, busy and done of the convolver, hold, page states, the
chain's and the sums' valids, every macro chip select and the intake's
pairing state) are compared at every edge, and in all twelve runs none
differed. The intake check gate cannot be told apart from release 2.0 at the
ports, since its registers are read only with ``word_present``.

The testbench cannot show the write clock through a core reset. A core reset
can be placed in the cycle after a bank write, but the Gram reads that follow
a reset are not compared, since the bench marks them undefined, and its
two-state simulation turns unknown read data into random values. The wrapper
check reads the word after a write cut by a core reset and after one cut by
``test_mode``, and it fails on the unknown data when the flip-flop is cleared
instead of set.

Design review
-------------

The findings of the review of the plan, and the test or run that covers each,
are in the Burgee-SMG design review.
