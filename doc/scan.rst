Scan chains
-----------

The 6,427 scan flip-flops form eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains shift at 20 MHz on
``clk`` with ``test_mode`` and ``scan_en`` high. They are stitched after
detailed placement by ``flow/stitch.tcl`` (``make stitch``), which starts from
``7_placed.odb`` and writes ``8_stitched.odb`` and the chain list
``8_stitched.chains``, both under ``build/flow``.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - wire between cells (um)
   * - 0
     - 804
     - 0
     - 14,621
   * - 1
     - 804
     - 0
     - 14,258
   * - 2
     - 804
     - 0
     - 14,026
   * - 3
     - 803
     - 0
     - 14,407
   * - 4
     - 803
     - 2
     - 13,909
   * - 5
     - 803
     - 0
     - 12,636
   * - 6
     - 803
     - 0
     - 14,643
   * - 7
     - 803
     - 0
     - 19,248

The wire column is the Manhattan distance from cell to cell along the chain,
port ends included, 118 mm in all or 18 um a link.

Order
~~~~~

The chains are ordered by placement, in polar coordinates about the middle of
the scan ports on the south edge. Sorted by angle from west to east, the
flip-flops are cut into eight sectors of equal count, one chain each. A chain
walks the west half of its sector outward and the east half back in, each in
bands of 16 um of radius taken in alternate directions, so it leaves its input
port and returns to its output port. No flip-flop lies within 0.6 mm of the
ports, because the middle of the south half of the core holds no logic, so
the chain ends are 0.7 to 2.1 mm from their ports.

A synchronizer's second stage always follows its first stage on the chain. A
first stage therefore drives its own second stage and nothing else, and no
chain ends on a first stage. No first stage takes its scan input across a
change of clock either. Every chain ends on a flip-flop with a reset, so
that ``scan_out`` is known after reset in functional mode. Of the candidates
in the chain, the one whose move to the end adds the least wire is moved
there, which costs 3.5 mm in all.

Clocks in shift mode
~~~~~~~~~~~~~~~~~~~~

In test mode all registers run on ``clk``. The 33 ring registers take it
through the clock multiplexer, on a branch of their own whose insertion delay
is not balanced against the core tree. They are kept together in chain 4,
with a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) at each boundary between
them and the core registers. Each latch is clocked by the clock of the
register before it and is transparent while that clock is low, so the
register after it takes the bit half a shift period later. This gives 25 ns
of hold margin at both boundaries whatever the skew between the two branches.
Registers behind clock gates are on the core tree and need no latch, because
``scan_en`` opens every gate.

In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the ring registers stay
on ``clk``, about 1.1 ns behind the core registers around them, and take their
functional inputs. The configuration and status crossings are then paths of
one clock, so they are timed and repaired like any other: the sign-off run
has a mode ``capture`` at both corners, and the flow repairs hold after the
tree with both test controls free. The ring ports keep their ``ring_clk``
budgets in the flow, so their paths into the ring registers on ``clk`` get no
hold repair there, and sign-off times them against the tester's budget in
``shift`` and ``capture``.

.. list-table:: Lockup latches
   :header-rows: 1

   * - latch
     - between
     - clocked by
   * - ``scan_lockup_0``
     - core and ring registers
     - ``clk``
   * - ``scan_lockup_1``
     - ring and core registers
     - ``u_cfg_ring/ring_clock``

Ports and repair
~~~~~~~~~~~~~~~~

Each ``scan_in[i]`` gets a ``buf_4`` at its port. Each ``scan_out[i]`` keeps
the buffer that port buffering gave it, now driven from the last flip-flop of
its chain, and the tie cell that held ``scan_out`` low is removed. The new
cells are legalized with the placement padding of the other stages.

Each flip-flop output now also carries the wire to the next scan input, and
the chain ends are long. The stage therefore repairs the design rules with a
10% margin and then setup, as detailed placement does.

.. list-table:: Stitching
   :header-rows: 1

   * - quantity
     - before
     - after
   * - cells (macros and taps excluded)
     - 38,672
     - 38,695
   * - cell area (um2)
     - 422,015
     - 422,535
   * - utilization
     - 44.53%
     - 44.54%
   * - WNS in ``func`` (ns)
     - +0.012
     - 0.000
   * - TNS in ``func`` (ns)
     - 0.000
     - 0.000

The 23 cells are 8 input buffers, 2 lockup latches and 16 buffers from design
repair, less 2 buffers that timing repair removed and the tie cell. Before
repair the stitched design had 30 slew violations and 1 capacitance
violation, all on nets that the stitching lengthened (the eight chain ends
and flip-flops with a long link), and 15 setup violations down to
-0.195 ns, in the element multipliers, in bank 2 of the crossbar and at one
Gram SRAM data input. Design repair resized 29 cells and left 9 setup
violations, which timing repair closed by resizing 5 more. No violation is
left. The floorplan check passes on the stitched database.

The chain list gives one line for each chain, ``chain`` with its index, ports
and number of flip-flops, followed by its flip-flops and latches in shift
order, from the input port.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make check-scan`` runs ``scripts/scan_sim.sh``, which writes the netlist of
the stitched database without taps and fill and simulates it with Icarus
Verilog, together with the SRAM models in ``tb/models`` and the cell models
of the PDK, built with ``FUNCTIONAL`` and a unit delay of 1 ns. In these
models only the flip-flops carry the delay, so clock gates, the clock
multiplexer and clock buffers never race the data that they clock. The
testbench ``tests/cases/scan_shift_tb.v`` holds ``test_mode`` and
``scan_en`` high, both resets high and every other input low, and runs
``clk`` at 50 ns. Each chain gets its own sequence from a 16-bit LFSR
(x^16 + x^14 + x^13 + x^11 + 1), one bit at each falling edge.

.. list-table:: Scan shift simulation
   :header-rows: 1

   * - Item
     - Value
   * - Inputs
     - a database or netlist (``SCAN_DB``, default
       ``build/flow/8_stitched.odb``) and its chain list (``SCAN_CHAINS``)
   * - Judged
     - ``scan_out[i]`` at every falling edge of ``clk``, which must equal
       the bit that entered ``scan_in[i]`` as many edges earlier as the chain
       has flip-flops, for 256 bits after the chain has filled
   * - Pass
     - every chain, with the closing line ``scan: 8 chains passed, 0 failed``
   * - Fail
     - a wrong or unknown bit on any chain, a chain list without eight
       chains, a compile error, no closing line or a simulator time-out
   * - Spoiled input
     - ``make check-scan-spoiled`` cuts the 400th flip-flop out of chain 5
       in a copy of the database, so that the next one takes its scan input
       from the one before, and expects chain 5 alone to fail

The flip-flops start unknown, so a chain one flip-flop longer than its list
shows X at its first judged edge, and one shorter shows the sequence one bit
early. The same script runs on a later database, such as the routed one, with
``SCAN_DB`` set on the make command line, since the chain list stays valid as
long as no stage adds or removes a flip-flop.

On the stitched database all eight chains pass in 80 s, and the spoiled copy
fails on chain 5 alone (119 of its 256 bits wrong). The self-checking
testbench passes its ``pages``, ``ring`` and ``core_reset`` runs on the
stitched netlist with the same models. ``scan_en`` is low throughout, and
the ``ring`` run raises ``test_mode`` once to shift the ring on ``clk``. The
other runs were not repeated on the netlist. The four-state simulation
passes on the stitched netlist as well, ``scan_out`` included.

The chain links have been timed in ``shift`` with ideal clocks only. There
the registers after the two lockup latches show 25.96 and 26.23 ns of hold
slack. Hold on links between different branches of the clock tree is left to
hold repair after clock tree synthesis, in ``shift`` and ``func`` alike,
since the scan inputs are timed in both modes.
