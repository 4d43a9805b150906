Routed design and the first whole sign-off
==========================================

``make signoff`` ran the flow from synthesis to GDS on the frozen RTL, then the
whole sign-off run and the project's own checks. Run A was the first. Its
sign-off found the clock pins of both response SRAMs behind a clock gate, so
the tree stage was corrected (commit 35afad1) and run B rebuilt everything from
the tree onwards. Both used the floorplan with the routing strip beside the
Gram columns, on 8 threads. Run A was made in a second checkout, where the
sign-off command found no locked limits to compare (lock N/A) and read the
configuration of commit 8702299, without the capture-mode port entry.

Routing
-------

Global routing after the tree, run A (30 congestion iterations, met1 and met2
at 0.3 and 0.2 of their capacity kept back):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            824345        168124           20.39%             0 /  0 /  0
   met2            811310        159883           19.71%             0 /  1 / 11
   met3            756318        124802           16.50%             2 /  1 / 45
   met4            367535         44948           12.23%             2 /  6 / 815
   Total          2759508        497757           18.04%             4 /  8 / 871

Run B ended at 864. Repair on these parasitics ran 16 minutes and then the
incremental route stopped on congestion (``GRT-0232``), so the route stage now
repairs antennas only. Antenna repair found 1,072 violations and inserted
3,586 diodes in five iterations. The incremental route of the 4,862 nets that
moved took the global-route estimate of setup WNS at ss from -13.4 to
-42.0 ns in run A (-5.1 to -23.7 ns in run B): the nets that the overflow
sends on detours carry up to 0.85 pF, on the Gram read buses above all.

The detailed router's first pass took 12 minutes and left 53,155 violations
in run A (52,179 in run B):

::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0     88      0      0      0     15      0     20      0
   Metal Spacing        0      0   6600      0   1528      0   1512      0    133
   Short                0      2  23825     13   6705      3   5867    140   1390

Its second pass cleared a tenth of them in another 13 minutes, so the stage
was bounded to one pass to leave time for the sign-off run. The violations
are spread over the whole logic area, most between x = 1,000 and 1,900 um,
with the densest 200 um square (2,498) beside the Gram columns at
y = 800 um. The layout therefore still holds the router's violations.

.. image:: ../doc/images/routed.png

Magenta marks the routing cells that the global router's congestion report
lists; fill cells are left out of the picture.

Sign-off, run A
---------------

::

   SIGNOFF FAIL burgee_smg (not signed off): 13 passed; failed: gatesim, equiv, rtl,
   crossings, grid, routing, antenna, power, ir, drc, lvs, slack, clocks, electrical, sdc, record

.. list-table:: Run A by class
   :header-rows: 1

   * - class
     - result
     - cause
   * - function (design, bench, coverage, mutants, size, structure, goals)
     - pass; 99.6% lines, 99.1% branches, mutants 29/30 and 19/20
     -
   * - equiv, rtl, gatesim, power, ir
     - fail: 4 of 574 macro inputs differ (``resp[*]`` ``clk0``, ``clk1``);
       the workload fails on the final netlist at cycle 4,181, so power and
       IR have no activity
     - the tree stage joined the response SRAMs' clock pins to the nearest
       leaf, a gated one; fixed for run B
   * - crossings
     - fail: ``rst_n`` and ``ring_rst_n`` in capture mode
     - test mode bypasses the reset synchronizers; capture now has an entry of
       its own
   * - sdc
     - fail: capture-mode ports without a budget entry
     - this checkout's configuration predates the capture port entry
   * - slack, func and ring
     - setup -46.124 ns at ss, -15.933 at tt, -2.310 at ff; hold -0.142 ns at
       ss, -0.137 at ff (scan input of ``u_acc_xbar/bank[1].u_fetch``)
     - routing detours on the Gram write and read buses
   * - slack, shift and capture
     - hold -1.593 ns at ss, -0.660 at ff, on removal from ``ring_rst_n`` and
       hold from ``ring_din`` into the ring registers
     - the ring registers sit 1.1 ns behind the core's in test mode, and the
       flow cuts these port paths, so no hold repair reaches them
   * - electrical, clocks
     - 3,244 slew and 736 capacitance misses at ss (worst 32.6 ns, and
       851 fF on ``gram_sram[2]`` ``dout1``); clock slew 198.7 ps at tt on
       60 pins (limit 150)
     - the same detours, with no repair after routing
   * - routing, antenna, drc, lvs
     - 18,136 router markers, 83 nets over the antenna rule, 8,703 DRC
       markers (5,693 of them m1.2), 85 opens and 1,641 shorts
     - one pass of the detailed router
   * - grid
     - 120 VDD and 119 VSS pins cut off
     - placement repair used ``probec_p_8`` as a buffer; the flow's
       placement stages do not bar it
   * - record
     - fail
     - no ``runs/signoff.csv`` yet

The clock tree, on extracted parasitics: mean arrival of ``clk`` at ss
3.497 ns, skew 1.101 ns and port skew 0.744 ns as sign-off measures them over
every mode.

Sign-off took 46 minutes, the rule deck 41 of them.

Sign-off, run B
---------------

Run B is ``make signoff`` in this checkout at commit 35afad1 (with the
configuration of commit d9ceab1 onwards and the capture crossing entry).

::

   SIGNOFF FAIL burgee_smg (not signed off): 20 passed; failed: grid, routing, antenna, ir,
   drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Run B by class
   :header-rows: 1

   * - class
     - result
   * - function, logic (design, bench, coverage, mutants, size, structure,
       equiv, rtl, gatesim, crossings, goals)
     - pass; rtl proves all but 362 of 19,950 compare points, which rest on
       20,000 random cycles (multiplier registers)
   * - constraints (sdc, constrained, exceptions, corners, parasitics)
     - pass, ``capture`` included
   * - power
     - pass (the SRAMs' power is Liberty's and the limits file's, so power
       is an estimate)
   * - slack, func and ring
     - setup -23.927 ns at ss (894 of 13,559 endpoints, -2,866 ns in all),
       -4.302 at tt, -1.181 at ff; hold -0.537 ns at ss and -0.359 at tt, on
       scan inputs
   * - slack, shift and capture
     - hold misses only from ``ring_rst_n`` and ``ring_din`` into the ring
       registers; the capture paths between the core and ring registers meet
       hold at both corners
   * - electrical
     - 3,309 slew and 743 capacitance misses at ss (worst 18.6 ns, and
       802.6 fF on ``gram_sram[2]`` ``dout1``)
   * - clocks
     - clock slew 294.7 ps at tt on 61 pins (limit 150); port skew 0.948 ns
       at ss on 33 of 1,088 port registers (limit 0.5)
   * - routing, antenna, lvs, drc
     - 18,467 router markers (6,220 of them met1 spacing), 85 nets over the
       antenna rule, 8,895 rule-deck markers, 82 opens and 1,601 shorts
   * - grid, ir
     - 120 VDD and 119 VSS pins cut off (``probec_p_8`` used as a buffer by
       placement repair), so IR drop is not judged
   * - record
     - no ``runs/signoff.csv``

The project's own checks after the sign-off run:

::

   fourstate PASSED: every control output known in every sampled cycle
   rule check on build/flow/final.odb, full mode
   reserved     pass                0
   trunk        FAIL             2652
   padding      pass                0
   power_layer  pass                0
   macro_lane   pass                0
   clock clk on build/flow/final.odb, propagated clocks, SPEF build/flow/final.spef
   insertion delay             4.475      4.000
   skew                        1.141      0.700
   utilization check passed: 44.07% at the floorplan, target 44% within 1 point, 45.97% at the end
   scan: 8 chains passed, 0 failed
   floorplan checks passed on build/flow/7_placed.odb
   failed: signoff check-rules check-clock

The trunk rule fails on short met2 pieces of trunk nets beside their
inverters and at the ``clk`` port (2,652 shapes), which the one detailed-route
pass left and the rule's 1 um of pin access does not cover. The clock figures
on the extracted layout are over both limits, where the placement estimate
gave 3.947 and 0.271 ns: the leaf and gated-branch nets are detoured with the
rest. Power on the workload is 131.8 mW, against 60 mW planned, with the
detoured wires (741 pF of wire capacitance at ss in run A) and the clock tree
in it.

What failed is listed in ``signoff/pending``. The next steps follow from the
causes above: clear the global-route overflow on met4 (the bottom edges of
the Gram macros lie 3.5 um into their routing cell, where the machine's notes
say 3.6 um overflowed), run the detailed router to the end, bar the probe
cells in the placement stages, repair timing on the routed layout by a
scripted ECO, and let hold repair see the ring ports in test mode.
