Burgee-SMG scan
===============

The 6,549 flip-flops of ``burgee_smg`` form eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``. The chains shift at 20 MHz on ``clk`` with
``test_mode`` and ``scan_en`` high. The floorplan stage replaces every flop by
the scan flop of the same drive and reset, with its scan enable on
``scan_en``, and each scan input takes the flop's own output until the chains
are stitched. ``scan_en`` reaches the flops and clock gates through a buffer
tree that the floorplan stage builds in netlist order (14 branches and 211
leaves) and the stitch stage builds again by place: at most 32 loads to a
leaf, within 250 um each way, and at most 16 loads to a branch. The buffers
that design repair put into the tree before stitching stay in place and count
among the loads of a branch. In run Y of run record "Revision 2.1" the stitch
stage left 8 branches and 195 leaves, the farthest load 300 um from its leaf.
The chains are stitched after detailed placement by ``flow/stitch.tcl``
(``make stitch``), which starts from ``7_placed.odb`` and writes
``8_stitched.odb`` and the chain list ``8_stitched.chains``, both under
``build/flow``.

Chains
------

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - ports
     - flip-flops
     - lockup latches
     - wire between cells (um)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 819
     - 0
     - 17,679
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 819
     - 0
     - 19,243
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 819
     - 0
     - 16,644
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 819
     - 0
     - 15,832
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 819
     - 2
     - 15,506
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 818
     - 0
     - 14,458
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 818
     - 0
     - 17,624
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 818
     - 0
     - 28,071

The table gives the chains of run Y of run record "Revision 2.1". The wire
column is the Manhattan distance from cell to cell along the chain, port ends
included, 145.1 mm in all or 22 um a link. The chain list gives one line for
each chain, ``chain`` with its index, ports and number of flip-flops,
followed by its flip-flops and latches in shift order from the input port.

Order
~~~~~

The chains are ordered by placement, in polar coordinates about the middle of
the scan ports on the south edge. Sorted by angle from west to east, the
flip-flops are cut into eight sectors of equal count, one chain each, and the
first five chains take the one flip-flop left over. A chain walks the west
half of its sector outward and the east half back in, each in bands of 16 um
of radius taken in alternate directions, so it leaves its input port and
returns to its output port. In run Y the nearest flip-flop lies 0.32 mm from
the middle of the ports, and the chain ends are 0.37 to 1.38 mm from their
ports, measured as the wire column is.

A synchronizer's second stage always follows its first stage on the chain. A
first stage therefore drives its own second stage and nothing else, and no
chain ends on a first stage. No first stage takes its scan input across a
change of clock either. Every chain ends on a flip-flop with a reset, so that
``scan_out`` is known after reset in functional mode. Of the candidates in the
chain, the one whose move to the end adds the least wire is moved there.

Lockup latches
~~~~~~~~~~~~~~

In test mode all registers run on ``clk``. The 34 ring registers take it
through the ring clock multiplexer, on a branch of their own whose insertion
delay is not balanced against the core tree. They are kept together, with a
lockup latch (``sky130_fd_sc_hd__dlxtn_1`` as inserted, which the stage's
design repair can size up) at each boundary between them and the core
registers. In run Y they are flip-flops 410 to 443 of chain 4, entries 411 to
444 of its chain list with the first latch counted. Each latch is clocked by
the clock of the register before it and is transparent while that clock is
low, so the register after it takes the bit half a shift period later. This
gives 25 ns of hold margin at both boundaries whatever the skew between the
two branches. Registers behind clock gates are on the core tree and need no
latch, because ``scan_en`` opens every gate. A latch after such a register
takes the gated clock, which follows ``clk`` during shift.

.. list-table:: Lockup latches
   :header-rows: 1

   * - latch
     - after
     - before
     - clocked by
     - cell in run Y
   * - ``scan_lockup_0``
     - ``chain[4].u_pe/u_mul/value[91]`` (core)
     - ``u_cfg_ring/status_seen`` (ring)
     - ``chain[4].u_pe/u_mul/gated_clock``, ``clk`` through the clock gate
       ``chain[4].u_pe/u_mul/gate/gate``
     - ``dlxtn_2``
   * - ``scan_lockup_1``
     - ``u_cfg_ring/update_toggle`` (ring)
     - ``u_cfg_ring/status_toggle`` (core)
     - ``u_cfg_ring/ring_clock``, from
       ``u_cfg_ring/ring_clock_select/select_mux``
     - ``dlxtn_1``

Flip-flops off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The stitched database of run Y holds 6,594 scan flip-flops. The 6,549 on the
chains and the two lockup latches make up the chain list, and the rest are
the spare flip-flops.

.. list-table::
   :header-rows: 1

   * - instances
     - cell
     - count
     - reason
   * - ``spare_00_flop`` to ``spare_44_flop``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - 45
     - spare cells for metal-only changes. Every input, clock and scan pins
       included, is tied low by the cluster's tie cell, and the stitching
       leaves out every instance named ``spare_*``.

No other flip-flop or latch is off the chains. A search for the cells named
``*df*`` and ``*dl*`` also finds the 196 clock gates and 3 delay buffers
(``dlymetal6s2s_1``), which are not scan cells.

Stitching
~~~~~~~~~

Each ``scan_in[i]`` gets a ``buf_4`` (``scan_in_buffer_i``) on the core's
first row above its port. Each ``scan_out[i]`` keeps the buffer that port
buffering gave it, now driven from the last flip-flop of its chain, and the
tie cell that held ``scan_out`` low is removed. The stage adds 10 cells (8
input buffers and 2 lockup latches) and removes 1, and legalizes them with
the placement padding of the other stages.

Each flip-flop output now also carries the wire to the next scan input, and
the chain ends are long. The stage therefore repairs the design rules with a
10% margin and then setup, as detailed placement does.

.. list-table:: Stitching in run Y, ``func`` at ss
   :header-rows: 1

   * - quantity
     - before
     - after
   * - instances, macros and taps included
     - 88,440
     - 88,472
   * - design area (um2)
     - 2,637,116
     - 2,637,958
   * - WNS (ns)
     - +0.016
     - +0.031
   * - TNS (ns)
     - 0.000
     - 0.000

Besides the 10 cells that the stitching adds and the 1 it removes, the
instance count takes in the 45 buffers of design repair and loses 22
scan-enable buffers to the regrouping (211 leaves and 14 branches before, 195
and 8 after).

Before repair the stitched design had 67 slew violations and 1 capacitance
violation. Design repair resized 63 cells and inserted 45 buffers on 47 nets.
Timing repair then found 2 endpoints with setup violations, the worst at
-0.085 ns on ``chain[3].u_pe/u_mul/value[23]``, and resized 2 cells, after
which every endpoint met setup (+0.031 ns worst, on
``chain[2].u_pe/u_mul/value[23]``). The legalization after repair moved
cells by 176.5 um at most.

Test mode
---------

``test_mode`` changes the clock of the ring registers, both resets and the
SRAM selects. ``scan_en`` controls the scan inputs and the clock gates.

.. list-table:: Test-mode control
   :header-rows: 1
   :widths: 22 34 44

   * - item
     - ``test_mode`` low
     - ``test_mode`` high
   * - clock of the 34 ring registers
     - ``ring_clk``
     - ``clk``, through ``u_cfg_ring/ring_clock_select/select_mux``
       (``mux2_2``, select on ``test_mode``)
   * - core reset
     - ``rst_n`` through the two-stage synchronizer ``u_reset_sync`` on
       ``clk``
     - ``rst_n`` directly, through ``u_reset_sync/bypass``
   * - ring reset
     - ``ring_rst_n`` through the two-stage synchronizer
       ``u_cfg_ring/ring_reset_sync`` on the ring clock
     - ``ring_rst_n`` directly, through ``u_cfg_ring/ring_reset_sync/bypass``
   * - SRAMs
     - selected by the logic
     - deselected on both ports
   * - clock gates
     - open when enabled or when ``scan_en`` is high
     - the same

Each reset bypass is a multiplexer behind its synchronizer, which stays in
place and on its chain. In test mode the reset ports therefore reach the
reset pins of the registers directly, and both resets must be held high
during shift so that the registers are not cleared.

Clock gates
~~~~~~~~~~~

The 196 clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells, all
``sdlclkp_2`` in the stitched database. In run Y the clock tree stage sized
176 of them to ``sdlclkp_4``.
Each gate's GATE pin takes its register group's enable and its SCE pin takes
``scan_en`` through the scan enable buffers. With ``scan_en`` high every gate
is open and its registers shift on every clock. In a capture cycle
(``scan_en`` low) each gate follows its functional enable.

Capture mode
~~~~~~~~~~~~

In a capture cycle (``test_mode`` 1, ``scan_en`` 0) every flip-flop takes its
functional input on ``clk``, at the tester's 50 ns period. The ring registers
stay on ``clk`` through the multiplexer, behind the core registers around
them, so the configuration and status crossings are paths of one clock and
are timed like any other. ``ring_clk`` is not used.

.. list-table:: Capture mode timing
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 50 ns, 0.4 ns setup and 0.05 ns hold uncertainty
   * - case analysis
     - ``test_mode`` 1, ``scan_en`` 0
   * - inputs (``rst_n``, ``ring_rst_n``, ``scan_in`` and every data and
       control input)
     - 0 to 20 ns after the mean clock arrival at the registers
   * - outputs
     - 0 to 20 ns
   * - resets
     - timed against ``clk`` as inputs, recovery and removal included
   * - environment
     - ``buf_4`` driver, 20 fF load, 1.5 ns transition limit

Shift mode has the same budgets, with ``scan_en`` held at 1.

After the clock tree the flow repairs setup and hold with ``test_mode`` and
``scan_en`` free, so that repair sees the shift and capture paths. The
tester drives ``ring_din`` and ``ring_rst_n`` against ``clk`` in test mode,
so they also get a minimum input delay of 0 ns on ``clk`` for hold repair,
and their setup stays on the ``ring_clk`` budgets, which the 50 ns period
covers. The paths from ``ring_en`` and ``ring_upd`` into the ``clk``
registers and from ``clk`` to ``ring_dout`` are cut in the flow. Sign-off
times ``shift`` and ``capture`` against the tester's budgets.

Scan shift simulation
---------------------

``make check-scan`` runs ``scripts/scan_sim.sh``. Given a database, the
script writes its netlist without taps, fill and decap cells, and given a
netlist it uses that. It simulates the netlist with Icarus Verilog, together
with the SRAM models in ``tb/models`` and the cell models of the PDK, built
with ``FUNCTIONAL`` and a unit delay of 1 ns. In these models only the
flip-flops carry the delay, so clock gates, the clock multiplexer and clock
buffers never race the data that they clock. The testbench
``tests/cases/scan_shift_tb.v`` holds ``test_mode`` and ``scan_en`` high,
both resets high and every other input low, and runs ``clk`` at 50 ns. Each
chain gets its own sequence from a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 +
1), one bit at each falling edge.

.. list-table:: Scan shift simulation
   :header-rows: 1

   * - item
     - value
   * - inputs
     - a database or netlist (``SCAN_DB``, default
       ``build/flow/8_stitched.odb``) and its chain list (``SCAN_CHAINS``,
       default ``build/flow/8_stitched.chains``)
   * - judged
     - ``scan_out[i]`` at every falling edge of ``clk``, which must equal
       the bit that entered ``scan_in[i]`` as many edges earlier as the chain
       has flip-flops, for 256 bits after the chain has filled
   * - pass
     - every chain, with the closing line ``scan: 8 chains passed, 0 failed``
   * - fail
     - a wrong or unknown bit on any chain, a chain list without eight
       chains, a compile error, no closing line or a simulator time-out
   * - spoiled input
     - ``make check-scan-spoiled`` connects the scan input of the 401st cell
       of chain 5 to that of the 400th in a copy of the database, so that the
       400th is skipped, and expects chain 5 alone to fail. In run Y's chains
       the 400th is ``u_cfg_ring/update_seen``, a register of the ring unit
       on ``clk``, and chain 5 holds no lockup latch

The flip-flops start unknown, so a chain one flip-flop longer than its list
shows X at its first judged edge, and one shorter shows the sequence one bit
early. The chain list stays valid on a later database or netlist as long as
no stage adds or removes a flip-flop.

The simulation is run on the final netlist, with ``SCAN_DB`` set on the make
command line (``make check-scan SCAN_DB=build/flow/final.odb``, as ``make signoff`` does) and the chain
list of the stitched database. On the final database of run Y in run record
"Revision 2.1", in ``make signoff``, it passed every chain (``scan: 8 chains
passed, 0 failed``). In run Y sign-off also finds the shift and capture
modes' hold and removal met at every corner (+0.050 ns worst, at ff), with
the test-mode budgets of ``rst_n``, ``ring_din``, ``ring_en`` and
``ring_upd`` in the flow's hold repair (design review R30).
