Burgee-SMG interface
====================

This manual gives everything that is seen at the ports and in the registers of
``burgee_smg``. A testbench can be written from it alone. Timing is given in
rising edges of the clock that samples the port: a signal "at edge n" is the
value that the receiving flip-flop takes at that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 76.8 MHz (13.02 ns); 20 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - slot job handshake
   * - ``job_data``
     - in
     - 32
     - slot job word
   * - ``job_last``
     - in
     - 1
     - marks the last word of a job
   * - ``job_err``
     - out
     - 1
     - one-cycle pulse when a job is rejected
   * - ``est_valid``, ``est_ready``
     - in, out
     - 1, 1
     - channel estimate handshake
   * - ``est_data``
     - in
     - 24
     - one complex tap, {I, Q}
   * - ``est_tag``
     - in
     - 4
     - slot tag of the estimate set
   * - ``est_last``
     - in
     - 1
     - marks the last word of an estimate set
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 1, 1
     - combined response handshake
   * - ``resp_data``
     - out
     - 24
     - one response chip, {I, Q}
   * - ``resp_last``
     - out
     - 1
     - marks the last word of a slot's responses
   * - ``resp_tag``
     - out
     - 4
     - slot tag of the job whose responses are on ``resp_data``
   * - ``gram_req``
     - in
     - 1
     - Gram read request
   * - ``gram_addr``
     - in
     - 10
     - Gram entry address, {page, lag, row, column}
   * - ``gram_ack``
     - out
     - 1
     - marks the cycle in which ``gram_data`` holds a read result
   * - ``gram_data``
     - out
     - 64
     - Gram entry, {real, imaginary}
   * - ``gram_valid``
     - out
     - 1
     - the page named by ``gram_page`` holds a finished slot
   * - ``gram_page``
     - out
     - 1
     - the page offered
   * - ``gram_tag``
     - out
     - 4
     - slot tag of the job that wrote the offered page
   * - ``gram_release``
     - in
     - 1
     - one-cycle pulse that returns the offered page
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, at most 19.2 MHz (52.08 ns), asynchronous
       to ``clk``; it may stop
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``ring_clk``
   * - ``ring_en``
     - in
     - 1
     - shift the ring one byte
   * - ``ring_upd``
     - in
     - 1
     - copy the ring's configuration byte to the configuration register
   * - ``ring_din``, ``ring_dout``
     - in, out
     - 8, 8
     - ring data in and out
   * - ``test_mode``
     - in
     - 1
     - test mode: ring registers on ``clk``, reset synchronizers bypassed,
       SRAMs deselected
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also enables every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chain ends; ``scan_out`` is low until the chains are stitched in
       the layout

Every output is driven from a flip-flop, except ``scan_out`` before stitching.

Handshakes
----------

The three streams use the usual valid/ready rule. A word is transferred at an
edge where both valid and ready are high. The sender must not drop valid or
change the word until it has been transferred. Ready may rise and fall in any
cycle, and it does not depend combinationally on valid. A sender may hold
valid high across a reset of the receiver, and nothing is transferred while
ready is low.

Slot job
--------

A job is one header word followed by one to four code words. The last word of
the job carries ``job_last``.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (marks a header)
   * - 30:28
     - ignored
   * - 27:24
     - slot tag
   * - 23:21
     - ignored
   * - 20:16
     - number of codes N, valid from 1 to 16
   * - 15:0
     - binary scrambling code; bit i-1 holds chip v'(i), 0 for +1 and 1 for -1

.. list-table:: Code word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 0 (a code word)
   * - 8e+7
     - ignored, except bit 31
   * - 8e+6 : 8e+4
     - log2 of the spreading factor Q of code 4w+e
   * - 8e+3 : 8e
     - code index k of code 4w+e

Code word w (from 0) holds codes 4w to 4w+3, code 4w+e in byte e. A job of N
codes has 1 + ceil(N/4) words. Entries past code N-1 in the last word are
ignored.

Each code of spreading factor Q gives 16/Q columns, one for each symbol
position s from 0 to 16/Q-1. Columns are numbered from 0 in the order of the
codes in the job, and within a code by s. K is the number of columns.

A job is rejected, and ``job_err`` pulses, in any of these cases:

.. list-table::
   :header-rows: 1

   * - case
     - detected at
   * - N is 0 or above 16
     - the last word of the job
   * - a code has log2 Q above 4
     - the last word of the job
   * - a code has k not below Q
     - the last word of the job
   * - a code takes a leaf of the code tree that an earlier code of the job
       took (a duplicate, or a code with its parent or child)
     - the last word of the job
   * - ``job_last`` is on a word other than word ceil(N/4), or a code word
       has bit 31 set
     - the word with ``job_last``
   * - the job's estimate set was skipped (see pairing)
     - the transfer of the newer set's last word

Code (Q, k) takes the leaves 16k/Q to 16(k+1)/Q-1 of the 16 leaves of the
tree. The leaf check makes K at most 16.

The intake waits for a header. A word without bit 31 that arrives while no
job is open is taken and dropped, with no error. A job is open from its header
to the next word with ``job_last``, whatever that word holds. A header with
``job_last`` is a job with no code words.

``job_err`` is high at exactly one edge for each rejected job: edge n+2, where
edge n is the later of the transfers that decide the rejection (the job's last
word, or for a skipped set the later of the job's last word and the newer
set's last word).

``job_ready`` is high while the intake is outside reset and its job buffer is
free. The buffer is taken from the transfer of the job's last word until the
job's slot has finished with the column table (the convolver has produced its
last chip), or until the rejected job has consumed or skipped its estimate
set. After an outcome of the pairing table that frees the buffer,
``job_ready`` is high from edge n+2, where edge n is the later of the job's
and the set's last words. After a slot, ``job_ready`` rises at the latest at
the edge after the slot's last word is first valid.

Channel estimates
-----------------

An estimate set is 32 words: taps 0 to 15 of antenna 0, then taps 0 to 15 of
antenna 1. ``est_data`` is {I, Q}, I in bits 23:12 and Q in bits 11:0, each
two's complement. The set's tag is ``est_tag`` of its first word; the tag on
later words is ignored. The last word carries ``est_last``. A set whose
``est_last`` is not on its 32nd word is discarded when ``est_last`` arrives.

``est_ready`` is high while the intake is outside reset and the tap store is
free. The store is taken from the transfer of the last word of a complete set
until the set is discarded, or until its slot's convolver has produced its
last chip. A set discarded for its length never takes the store. Once an
outcome of the pairing table or a slot frees the store, ``est_ready`` rises
at the edges given for ``job_ready`` in section Slot job.

After a core reset, the first words may be the tail of a set that the reset
cut; that tail ends with ``est_last`` on a word other than the 32nd, so it is
discarded. Likewise the job port drops words until the next header.

Pairing of jobs and sets
------------------------

Tags are compared modulo 16. A set is older than the job when (job tag - set
tag) mod 16 is from 1 to 8, and newer when (set tag - job tag) mod 16 is from
1 to 7.

.. list-table::
   :header-rows: 1

   * - job buffer
     - tap store
     - outcome
   * - accepted job, tag T
     - complete set, tag T
     - the slot can start
   * - accepted or rejected job
     - complete set, older
     - the set is discarded
   * - accepted job, tag T
     - complete set, newer
     - the job is rejected (its set was skipped); the set stays
   * - rejected job, tag T
     - complete set, tag T
     - the set is discarded and the job buffer is freed
   * - rejected job, tag T
     - complete set, newer
     - the job buffer is freed; the set stays
   * - empty
     - complete set
     - the set waits for a job

A rejected job therefore never starts a slot, and its set never serves a later
job. When both a set outcome and a job word arrive in one cycle, the table is
applied once the job's last word is in.

Slot start
----------

A slot starts when an accepted job and its set are paired, the convolver is
idle, the array has finished reading the response memories for the previous
slot, and the page that the slot will write is free. Once the last of these
conditions holds, and while ``resp_ready`` stays high, the slot's first
response word is valid within K + 9 edges, the pairing counted from the later
of the job's and the set's last words.
Slots write pages 0, 1, 0, ... in turn from a core reset. The slot takes the
core's copy of the configuration when it starts and keeps it to its end.

Combined responses
------------------

A slot of K columns sends exactly 62K words on ``resp_data``, in the order
chip p from 0 to 30, column j from 0 to K-1, antenna a from 0 to 1 (antenna
fastest). Each word is r[j, a, p] as defined in the specification (section
"Convolver"), {I, Q}, 12 bits each, two's complement. ``resp_ready`` low holds
the stream at any point, for any number of cycles, and stalls the slot.

``resp_last`` and ``resp_tag`` travel with each word and are defined while
``resp_valid`` is high. ``resp_last`` is high on word 62K-1 only, the slot's
last word. ``resp_tag`` is the slot tag of the job that started the slot, on
every word of the slot. At most two words of a slot wait at the port once its
convolver has produced the last chip, and its page can be offered, and the
next slot start, while they wait. The next slot's words follow the word with
``resp_last``.

A core reset abandons the slot. Its remaining words are never sent, so the
slot's responses end without ``resp_last``, and the next word after the reset
is word 0 of a new slot.

Gram read port
--------------

``gram_addr`` is {page (bit 9), lag (bit 8), row i (bits 7:4), column j (bits
3:0)}. ``gram_data`` is {real (bits 63:32), imaginary (bits 31:0)}, each the
31-bit result sign-extended to 32 bits.

A request is taken at every edge where ``gram_req`` is high and the core is
outside reset. There is no ready. The result of a request taken at edge n is
on ``gram_data`` with ``gram_ack`` high at edge n+4, and at no other edge.
Results come back in request order, one a cycle at most. ``gram_data`` holds
its last value while ``gram_ack`` is low.

The result is defined for an entry of the offered page (``gram_valid`` high
and ``gram_page`` equal to the address's page at the request's edge) that its
slot wrote: lag 0 with i <= j < K, and lag 1 with i < K and j < K. Any other
read returns an undefined value, with the same latency. A read of the page
being written returns what that page's memory holds at that cycle and is not
defined either.

A Gram read never waits for the accumulation. It takes its bank's read port
at once, so two requests to one bank in back-to-back cycles are both served
at the fixed latency.

Page control
------------

``gram_valid`` rises when a slot's last partial sum has been written and no
other page is offered. ``gram_page`` then names the page, and ``gram_tag``
holds the slot tag of the job that wrote it. Neither changes while
``gram_valid`` is high. Pages are offered in the order their slots finished.

A release is ``gram_release`` high at an edge where ``gram_valid`` is high.
After a release at edge n, ``gram_valid`` is low at edge n+1, so a release held
for two cycles returns one page. ``gram_release`` at an edge where
``gram_valid`` is low is ignored. The released page is free for a new slot from
edge n+1.

Configuration ring
------------------

The ring is two byte registers, RING0 and RING1, on ``ring_clk``. ``ring_dout``
is RING1.

.. list-table:: Ring action at each ``ring_clk`` edge, ring domain outside reset
   :header-rows: 1

   * - ``ring_en``
     - ``ring_upd``
     - action
   * - 1
     - any
     - RING1 takes RING0, RING0 takes ``ring_din``
   * - 0
     - 1
     - CFG takes RING0 bits 2:0, RING0 and RING1 hold, and the core is told
       to capture
   * - 0
     - 0
     - RING1 takes the last status returned by the core

.. list-table:: Registers
   :header-rows: 1

   * - register
     - bits
     - reset
     - function
   * - RING0
     - 7:0
     - 0x00
     - shift register, first byte
   * - RING1
     - 7:0
     - 0x04
     - shift register, second byte; drives ``ring_dout``
   * - CFG (ring domain)
     - 2:0
     - 4
     - convolver right shift, 0 to 7
   * - core copy of CFG
     - 2:0
     - 4
     - the shift that the next slot takes
   * - STATUS
     - 7:3
     - 0
     - jobs rejected since the core reset, at the last capture, as the
       revision table below gives. The count includes a rejected job whose
       ``job_err`` pulse ends at least three ``clk`` cycles before the capture
       edge.
   * - STATUS
     - 2:0
     - 4
     - the core's copy of CFG after the last capture

The reject count in STATUS depends on the revision of the block, and no
register gives the revision. Revision 1.3 is revision 1.2 with changes in the
wiring layers and vias only (li1 via pads, mcon, met1, via, met2, via2 and
met3). Revision 2.0 makes the same change in the RTL.

.. list-table:: STATUS bits 7:3 by revision
   :header-rows: 1

   * - revision
     - reject count
     - made in
   * - 1.0 to 1.2
     - jobs rejected since the core reset, modulo 32, so that 32 rejections
       read as 0
     - RTL
   * - 1.3
     - jobs rejected since the core reset, held at 31 once 31 is reached
     - metal revision of 1.2
   * - 2.0
     - jobs rejected since the core reset, held at 31 once 31 is reached
     - RTL

The core captures CFG into its copy within four ``clk`` cycles after the
``ring_clk`` edge of each ``ring_upd``, within four ``clk`` cycles after the
synchronizer releases the core, and within four ``clk`` cycles after the ring
synchronizer releases the ring. It also takes the default, 4, within four
``clk`` cycles after ``ring_rst_n`` falls. A slot uses
the copy that stood at its start, so a ``ring_upd`` during a slot changes only
later slots.

Each capture outside the ring reset also returns STATUS to the ring, and
returns cross one at a time. A return begins at its capture, or, when the
previous return is still crossing, once that return has been taken, which is
before the fourth ``ring_clk`` edge after it began. RING1 shows a return from
the third ``ring_clk`` edge after it begins. So RING1 shows a capture's STATUS
from the third ``ring_clk`` edge after the capture, or from the sixth after the
beginning of the previous return, whichever is later. A capture that is still
waiting to cross is replaced by a later one, so RING1 always ends with the
latest capture's STATUS but may skip one that was overtaken. These edges hold
for a ``ring_clk`` period of at least 52.08 ns.

After a ring reset RING1 shows 0x04 at idle edges until the return of the
capture at the reset's end arrives. A core reset leaves the ring and a return
already crossing untouched. The ring's side of the core sees the core reset
through a synchronizer, so a capture up to the third ``clk`` edge after the
assertion still returns its STATUS, with the count of before the reset. After
that RING1 shows the STATUS of the last return, until the return of the
capture at the reset's end arrives.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core (``rst_n``)
     - Ends any slot. The slot's response stream stops without ``resp_last``,
       and a page that was being written or offered is abandoned.
       ``job_ready``, ``est_ready``, ``resp_valid``, ``resp_last``,
       ``gram_ack``, ``gram_valid`` and ``job_err`` are low, and ``resp_tag``
       and ``gram_tag`` are 0, from the assertion until the synchronizer
       releases the core. Both pages are free, and the next slot writes page
       0. Job buffer and tap store are empty, and the reject count is 0. The
       ring keeps running, and its CFG is captured again when the core reset
       ends.
   * - ring (``ring_rst_n``)
     - RING0, RING1 and CFG return to their reset values and ``ring_en`` and
       ``ring_upd`` are ignored until the synchronizer releases the ring. The
       core keeps running. A slot in progress keeps its shift. The core copy
       takes the default when the ring reset is asserted and again when it
       ends, whatever the number of earlier updates, and slots that start in
       between use a shift of 4.

The synchronizers release each domain at the second rising edge of its clock
after the reset input rises. Ready flip-flops rise at the third edge, so a
sender that holds valid across the release has its word taken at the fourth
edge, counted from the reset input's rise. A Gram request is taken from the
third edge. Each reset must be held low for at least two cycles of its own
clock, so that the status toggle reaches the other domain.

Test mode
---------

With ``test_mode`` high the ring registers are clocked by ``clk``, both reset
synchronizers pass their reset inputs straight through, every SRAM is
deselected and every clock gate follows ``scan_en``. In shift mode
(``test_mode`` and ``scan_en`` high) the chains shift from ``scan_in`` to
``scan_out`` at 20 MHz.
