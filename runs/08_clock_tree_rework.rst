Clock tree within its insertion limit
=====================================

The clock tree of the previous records missed its insertion limit of 4.0 ns
at ss. These runs reworked the tree stage (``flow/cts.tcl``) on the stitched
database of the placement blockage run, each run on 4 threads from the same
``8_stitched.odb`` into a scratch folder, and judged it on the tree stage's own
report (placement estimate at ss, ``FLW-0055``). The last row is the flow's
own run on the floorplan with the routing strip (run record "Routed design").

Cause
-----

The tree stage prints, for each tap, its arrival and the earliest and latest
of its registers. The first tree on this placement gave:

::

   [INFO FLW-0055] tree as built: insertion 4.086 ns, skew 1.968 ns at ss
     west_1        3 stages,  1548 um, tap 2.392, sinks  739 from 2.791 to 4.086 ns
     centre_6      1 stages,   428 um, tap 1.797, sinks  532 from 2.118 to 3.289 ns

Two causes stood out. The west strip lies 240 um from the port, yet its taps
were reached from the hub in the middle of the core, after 4,000 um of trunk.
And a few large clock gates were 1.6 to 1.8 ns behind their tap. The path to
one of them, after the first changes:

::

     6    0.06    0.11    0.28    2.73 ^ clk_leaf_195/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.01    0.09    0.35    3.08 ^ u_gram_port/u_result/gate/gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     6    0.28    0.43    0.53    3.61 ^ clk_delay_67/X (sky130_fd_sc_hd__clkbuf_16)
    16    0.16    0.26    0.58    4.19 ^ clk_leaf_500/X (sky130_fd_sc_hd__clkbuf_16)

Balancing with inverter pairs rounded to the nearest count also crept up by
0.15 ns over its three rounds.

Runs
----

.. list-table:: Insertion delay at ss, placement estimate (ns)
   :header-rows: 1

   * - tree
     - as built
     - after balance
   * - hub chosen for the root and branch together
     - 4.086
     - 4.170
   * - and taps of at most 400 registers, gates sized to ``sdlclkp_4``
     - 4.090
     - 4.246
   * - and clock gates on their tap's net (rejected, see below)
     - 3.777
     - 3.853
   * - and a ``clkbuf_16`` beside a large gate for each cluster of three leaf
       buffers, balance rounded down
     - 4.062
     - 4.059
   * - and west taps fed off the root's first inverter net
     - 4.111
     - 4.128
   * - and west taps fed by their own inverter at the port
     - 4.088
     - 4.114
   * - and west taps fed by one inverter after the root's first
     - 3.918
     - 3.934
   * - the same on the floorplan with the routing strip (flow run)
     - 3.935
     - 3.947

Feeding the west branches from the root's first net loaded it with five
branches and delayed every other tap by 0.18 ns, and an inverter of their own
at the port loaded the port. One inverter after the root's first costs the
root one load.

Clock gates hung directly on their tap's net gave the lowest insertion delay,
but the global router takes a net that reaches a clock gate for a leaf net and
routes it on met1 and met2, which would put the tap's net, a trunk net, below
met3. The gates therefore stay behind a leaf buffer.

Result
------

The project's clock check on the flow's ``9_cts.odb``:

::

   insertion delay             3.947      4.000
   skew                        0.271      0.700
   latest at u_gram_port/u_result/value[1]$_DFF_P_/CLK
   6441 clock pins, 20 of them on SRAMs, and 34 pins left out that only other clocks reach
   clock check passed on build/flow/9_cts.odb

The margin is 0.05 ns on the placement estimate. The figures on extracted
parasitics are in the run record "Routed design".
