Burgee-SMG integration notes
============================

``burgee_smg`` is one flat hard block for the modem's top level. These notes
give what chip integration needs beyond the interface manual: the views, the
placement of the block's pins and supplies, the clock and reset hookup, and
what the block reserves for the modem's own nets.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - state
   * - GDS
     - the final stage of the flow
     - not yet built
   * - LEF abstract, with the reserved met4 bands left open and the pin order
       of the interface manual
     - the view stage of the flow
     - not yet written
   * - Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one session a
       corner
     - the view stage of the flow
     - not yet written
   * - netlist and SPEF
     - the view stage of the flow
     - not yet written
   * - SDC by mode
     - committed, ``constraints/``
     - ``func``, ``ring`` and ``shift``

Until the routed block exists, the placed database of the latest run and the
mode constraints are the only views.

Outline and pins
----------------

The die is 2,967.92 x 1,985.60 um. Pins stand on their interface's edge in
the order of the interface manual's ports table: ``clk`` and ``rst_n`` at the
southwest corner of the west edge, then the slot job and channel estimate
ports; the combined responses and the Gram port on the east edge, facing the
data detector; the configuration ring on the north edge; the test ports on the
south edge. West and east pins are on met3, north and south pins on met2.

Supplies and reserved tracks
----------------------------

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, 1.6 um
wide at a 27.2 um pitch across the whole core. The top level feeds them from
its own met5 or from above. The static drop limit of 3% a rail is shared with
the top level, whose grid drop adds to the block's.

A quarter of the met4 tracks is reserved for the modem's nets that cross the
block: eight adjacent tracks in every 32 (7.36 um in every 29.44 um) across
the core, stopping at each SRAM's 10 um halo. Over the SRAMs those nets must
cross on met5, between the block's met5 straps. The block has no signal or
clock wire on a reserved track and none on met5.

Clock and resets
----------------

``clk`` is driven from the modem's clock generator at the southwest corner,
and the block's insertion delay is balanced with the data detector next to it.
The limit is 4.0 ns of insertion and 0.7 ns of skew at ss; the Liberty view
carries the measured latency. ``ring_clk`` is asynchronous to ``clk`` and can
come from anywhere on the north edge.

Both resets are asserted asynchronously and released inside the block by
two-stage synchronizers, so the top level needs no reset synchronization. A
reset of one domain leaves the other running; the interface manual gives what
each does and the minimum width of two cycles of its own clock.

Slot tags
---------

The block does not number slots itself. The slot sequencer and the midamble
estimator must number their jobs and estimate sets consecutively modulo 16,
with one number for each slot, because the block pairs a job with its set by
that number. The job's tag comes back as ``resp_tag`` on every response word
and as ``gram_tag`` with the offered page. A core reset cuts the slot in
progress, so its responses end without ``resp_last`` and its page is never
offered. The data detector must drop the words it holds of a slot whose
``resp_last`` had not arrived when the core reset was applied. The next word
after the reset is the first of a new slot.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the block's registers,
so the top level sees them as ideal-clock budgets once its clock arrives at
the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - slot job, estimates and other inputs
     - 5.2 ns of the 13.02 ns cycle
   * - combined responses and other outputs
     - 6.5 ns
   * - Gram port inputs, outputs
     - 6.5 ns, 7.0 ns
   * - ring ports, each way
     - 23 ns of the 52.08 ns ring cycle
   * - every port in scan shift
     - 20 ns of the 50 ns shift cycle

Test
----

``test_mode`` puts the ring registers on ``clk``, bypasses both reset
synchronizers and deselects every SRAM. With ``scan_en`` high the eight chains
shift from ``scan_in`` to ``scan_out`` at 20 MHz; every clock gate is then
open. The chains are 803 and 804 flops long, and the configuration ring's
registers sit in chain 4 between two lockup latches. The SRAMs are not tested
by scan and need the modem's memory test.

Configuration ring
------------------

The ring is a byte-wide daisy chain of two registers in this block. In a
chain of blocks, ``ring_dout`` of one block drives ``ring_din`` of the next,
and every block shifts on the same ``ring_en`` and copies on the same
``ring_upd``.
