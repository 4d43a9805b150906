Placement blockage over the Gram columns
========================================

The flow was rebuilt from synthesis (``make synth place``) on the RTL with the
slot tags and the ring-reset capture, and with three changes to the layout
flow: a placement blockage over the Gram columns, the met5 straps cut back over
the macros, and hold repair with the test controls free.

Cause
-----

The clock tree database of the previous record showed a wall of cells against
the ends of the rows at x = 1,880 um, 53,400 um2 of cells in a strip 50 um
wide, mostly ``u_acc_xbar`` flops and their logic. The global placer does not
read the rows. It spread cells over the Gram columns, and legalization moved
each of them up to 1.1 mm west, to the nearest free site at the end of a row.
The overflow of 787 after placement lay in that strip.

Fix
---

The floorplan now puts a placement blockage over the Gram columns, from the
west halo of the columns to the core's east edge. The placer then keeps the
crossbar at its density target west of the columns.

.. image:: ../doc/images/placed.png

Repair still places buffers on long nets to the top and bottom bank rows over
the columns, and these legalize against the row ends in two small wedges
(green, at the top and bottom of the column edge in the picture).

Results
-------

Global routing of ``7_placed.odb`` on its own (the route stage's layer
adjustments, 30 congestion iterations, 4 threads, 6 min 43 s):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            819213        167277           20.42%             0 /  0 /  0
   met2            809070        161549           19.97%             0 /  0 /  0
   met3            755586        109813           14.53%             0 /  0 /  0
   met4            367411         38573           10.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4171608 um

.. list-table::
   :header-rows: 1

   * - figure
     - Gram channels kept
     - with the blockage
   * - cells, taps and macros at the floorplan
     - 44.06%
     - 43.36% on the scan database
   * - global-route overflow after placement
     - 787
     - 0
   * - setup WNS, TNS at ss after detailed placement (ns)
     - -0.162, -0.329
     - -0.265, -1.093
   * - setup WNS, TNS at ss after stitching (ns)
     - -0.845, -55.260
     - -0.887, -57.972
   * - stitching stage (s)
     - 499
     - 427

The power grid stage cut 120 met5 straps back to the supply rings of the ten
macros and both supplies passed the connectivity check (``FLW-0061``,
``PSM-0040``). The rule script passed the macro lanes on ``3_pdn.odb`` and
failed a copy with one met5 strap drawn across ``gram_sram[0]``.

Not checked here: timing after the tree, routing, and the sign-off checks
that need them.
