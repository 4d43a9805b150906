RTL freeze and outline
======================

The RTL is frozen at commit 80a3662, which added the slot tags on the
response and Gram ports and the default capture at a ring reset. The runs of
this session made no further RTL change: the capture-mode hold miss and the
clock insertion delay were closed in the flow. After the freeze an RTL change
needs a reason from a report, a review or a failing test.

Outline
-------

The floorplan stage sizes the core from the measured area of the frozen
netlist (``make floorplan``, log ``2_floorplan``):

::

   [INFO FLW-0010] cells 394672 um2 with 6453 flops at scan area, macros 2094777 um2
   [INFO FLW-0015] round 2: core 2941.24 x 1961.12 um, taps 50671 um2, utilization 0.4404

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at scan-flop area, taps, macros
     - 394,672 + 50,671 + 2,094,777 = 2,540,120 um2
   * - core, 44% at 3:2
     - 2,941.24 x 1,961.12 um (5,768,124 um2, 44.04%, aspect 1.4998)
   * - die, core plus 11.04 um and 10.88 um margins
     - 2,963.32 x 1,982.88 um
   * - core height in rows of 2.72 um, width in met4 pitches of 0.92 um
     - 721 rows, 3,197 pitches

Gram column height
------------------

A Gram column needs four macros of 397.50 um and five channels. With the
plan's 60 um channels that is 1,890 um, against a core height of
1,961.12 um, so the column fits with 71.12 um to spare. The floorplan shares
the spare height between the channels and sets each macro's top edge on the
routing grid:

.. list-table::
   :header-rows: 1

   * - channel
     - from (um)
     - to (um)
     - height (um)
   * - core edge to bank 0
     - 10.88
     - 86.36
     - 75.48
   * - bank 0 to bank 1
     - 483.86
     - 562.36
     - 78.50
   * - bank 1 to bank 2
     - 959.86
     - 1,031.56
     - 71.70
   * - bank 2 to bank 3
     - 1,429.06
     - 1,500.76
     - 71.70
   * - bank 3 to core edge
     - 1,898.26
     - 1,972.00
     - 73.74

Every channel is at least the plan's 60 um, and the two at the core edges at
least two halos (20 um) deep.
