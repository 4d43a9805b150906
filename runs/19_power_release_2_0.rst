Power of release 2.0
====================

Release 2.0's final database was measured before any change for revision
2.1. The database is the one built by the clean-checkout release run of
8bf9ba7 (``make signoff SIGNOFF_ARGS=--release``, run record "Revision 2.0",
section Release bars). The workload figures are that run's own sign-off
figures. The timeslot, idle and first-pass figures come from the sign-off
command's power check alone, run on the same build with the ``timeslot``
bench case and the three window configurations, each with its own output
folder:

.. code-block:: text

   signoff run signoff/burgee_smg_timeslot.toml --only power -j 4 --out build/signoff/ts20
   signoff run signoff/burgee_smg_idle.toml --only power -j 4 --out build/signoff/idle20
   signoff run signoff/burgee_smg_firstpass.toml --only power,ir -j 4 --out build/signoff/fp20
   scripts/power_breakdown.py --instances build/signoff/NAME/power/instances.tsv \
       --netlist build/flow/final.v --activity build/signoff/NAME/activity/activity.tcl

Every figure is an estimate at tt_025C_1v80. The macros have only a typical
Liberty view, and their power is what that view states plus the fixed
figure of the specification's limits (3.0 mW for each 256 x 32 macro and 4.0
mW for each 512 x 32 macro, 32.0 mW for the ten). Activity comes from a
zero-delay simulation of the final netlist, so glitches are not counted.

Windows
-------

The ``timeslot`` case sends one slot job of sixteen SF 16 codes with its
estimate set, reads the slot's Gram page over the Gram port as the workload
does and releases it, and then waits with both clocks running. A timeslot is
864 chips of 60 cycles, 51,840 cycles or 674.96 us at 13.02 ns, and the run
lasts 676.9 us. The window times were read from a simulation of the RTL
with the same case, which the final netlist follows cycle for cycle. The
case has since gained the next timeslot's job, which starts after the
windows end, so the runs above are those of the case without it.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - window (ns)
     - from
   * - workload power
     - ``workload``
     - whole run, 326,080.89
     - the sign-off default
   * - timeslot power
     - ``timeslot``
     - 618.45 to 675,575.25
     - the edge that launches the job's first word, then 51,840 cycles
   * - idle power
     - ``timeslot``
     - 59,546.97 to 675,575.25
     - the edge that takes the page's release
   * - first pass
     - ``timeslot``
     - 1,139.25 to 14,146.23
     - the cycle after the slot start to the end of the first pass, while
       the convolver, the elements and the crossbar all run

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - workload
     - timeslot
     - idle
     - first pass
   * - ``power_mw``
     - 132.59
     - 85.02
     - 80.77
     - 143.03
   * - clock
     - 22.54
     - 14.42
     - 13.71
     - 24.60
   * - sequential
     - 11.83
     - 2.46
     - 1.63
     - 13.99
   * - combinational
     - 33.88
     - 3.96
     - 1.27
     - 40.09
   * - macro
     - 64.34
     - 64.18
     - 64.16
     - 64.35
   * - leakage
     - 0.11
     - 0.11
     - 0.11
     - 0.11
   * - internal
     - 63.96
     - 42.11
     - 40.16
     - 68.73
   * - switching
     - 36.52
     - 10.80
     - 8.50
     - 42.19
   * - ``workload_energy_nj``
     - 43,236
     - 57,384
     - 49,756
     - 1,860

A slot takes 4,079 cycles (53.11 us) in the workload, so the workload's
power gives 7.04 uJ a slot. Over a timeslot with one slot the block draws
57.4 uJ, of which the 616 us after the page's release take 49.8 uJ. Static
IR drop over the first pass is 0.041% (0.737 mV), the same to the last digit
as in the workload. The macros' power does not change with the window in
release 2.0, since their clock pins see every edge, and the worst drop point
is next to a macro.

The idle figure is 60.9% of the workload's. Of its 80.77 mW, 64.16 mW is the
macros': 32.0 mW from the fixed figures and 32.2 mW from their Liberty
internal power on the clock pins, which the view charges on every edge of
each clock pin whatever the chip select is (9.59 pJ an edge for a 256 x 32
pin, 13.81 pJ for a 512 x 32 pin).

By unit
-------

Cells that the layout flow added at the top level are given to the unit that
owns most of the loads behind them, through buffers and inverters, so a
leaf buffer counts with the registers it clocks. Trunk cells whose loads lie
in several units are shown apart. The totals are those of the instance
table, without the 32.0 mW of fixed macro figures.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - cells
     - workload
     - timeslot
     - idle
   * - intake
     - 2,706
     - 2.994
     - 3.276
     - 3.276
   * - code generator
     - 396
     - 0.019
     - 0.002
     - 0.000
   * - convolver
     - 5,128
     - 2.456
     - 1.006
     - 0.878
   * - response fetch
     - 217
     - 0.736
     - 0.176
     - 0.127
   * - sequencer
     - 716
     - 1.268
     - 0.934
     - 0.905
   * - element 0
     - 4,236
     - 6.114
     - 0.630
     - 0.140
   * - element 1
     - 4,189
     - 5.523
     - 0.648
     - 0.214
   * - element 2
     - 4,166
     - 5.509
     - 0.820
     - 0.404
   * - element 3
     - 4,167
     - 5.168
     - 0.591
     - 0.186
   * - element 4
     - 4,186
     - 5.253
     - 0.757
     - 0.356
   * - crossbar
     - 11,217
     - 18.711
     - 3.290
     - 1.934
   * - Gram port
     - 468
     - 1.533
     - 0.780
     - 0.712
   * - ring
     - 201
     - 0.288
     - 0.283
     - 0.282
   * - reset synchronizer
     - 7
     - 0.007
     - 0.007
     - 0.007
   * - SRAM macros
     - 171
     - 33.635
     - 33.236
     - 33.201
   * - SRAM wrappers
     - 1,939
     - 5.509
     - 0.921
     - 0.514
   * - clock trunk, shared
     - 169
     - 5.181
     - 5.181
     - 5.181
   * - port buffers
     - 374
     - 0.688
     - 0.482
     - 0.454
   * - total
     -
     - 100.592
     - 53.019
     - 48.770

The code generator is ``u_convolver/chips`` and the response fetches are
``u_gram_seq/u_bcast_fetch`` and ``u_ahead_fetch``; each has its own row.
The SRAM macros' row holds the ten macros and the clock and repair buffers
whose loads are macro pins. One buffer, ``wire4286``, drives no load.

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - class (mW)
     - cells
     - workload
     - timeslot
     - idle
   * - clock trunk and taps
     - 275
     - 7.840
     - 7.840
     - 7.840
   * - leaf buffers
     - 925
     - 8.047
     - 3.490
     - 3.091
   * - leaf-balance cells
     - 950
     - 5.872
     - 2.715
     - 2.438
   * - clock gates
     - 162
     - 0.782
     - 0.378
     - 0.342
   * - flops and latches
     - 6,524
     - 11.832
     - 2.458
     - 1.625
   * - hold buffers
     - 311
     - 0.100
     - 0.097
     - 0.095
   * - repair buffers
     - 4,808
     - 11.358
     - 1.363
     - 0.473
   * - port buffers
     - 200
     - 0.374
     - 0.456
     - 0.454
   * - macros
     - 10
     - 32.344
     - 32.179
     - 32.165
   * - other logic
     - 30,274
     - 22.045
     - 2.044
     - 0.247

Hold buffers are the ``dlygate4sd3`` cells of hold repair (``hold*`` and
the ECO rounds' ``eco_*``). Repair buffers are the placement, timing and ECO
repair's other buffers. Scan buffers (215) and fill, taps, spares and
diodes draw no measurable power. Every leaf buffer is a ``clkbuf_16``; the
balance cells are 519 ``clkbuf_8`` (1.75 mW), 270 ``clkbuf_16`` (3.19 mW)
and 161 ``clkdlybuf4s`` cells (0.93 mW) in the workload.

Clock gating
------------

Of 6,522 flops, 6,110 (93.7%) are behind one of the 162 clock gates. A
gate's enabled share is the toggle rate of its output over that of ``clk``.
In the workload 366 gated flops (6.0%) are behind a gate enabled in more than
90% of the cycles, the 108 multiplier registers of element 0 (96.5%) and
the 258 others of the 90% to 100% bin. In the timeslot run every gated flop
is behind a gate enabled in under 10% of the cycles.

.. list-table:: Gated flops by enabled share, workload
   :header-rows: 1

   * - enabled
     - 0-10%
     - 10-20%
     - 20-30%
     - 30-40%
     - 40-50%
     - 50-60%
     - 60-70%
     - 70-80%
     - 80-90%
     - 90-100%
   * - flops
     - 1,716
     - 1,115
     - 320
     - 452
     - 1,709
     - 0
     - 108
     - 324
     - 0
     - 366

What the measurement shows
--------------------------

The macros' clock pins are the largest share in every window, 32.2 mW of
Liberty power whether or not a port is selected. In the workload the Gram
macros are selected on 48% of the cycles on each port and the response
macros on 18% (write port) and 48% (read port), by the chip selects'
activity, so a gate on each pin enabled by its chip select leaves about half
of that power in the workload and almost none of it in idle.

The clock network comes next: 21.8 mW of trunk, leaf and balance cells in
the workload and 13.4 mW in idle. The leaf buffers drive 29 fF at the median
and 100 fF at most (placement estimate on the tree stage's database), loads
for which a ``clkbuf_16`` is oversized. The balance cells exist because,
within each tap, registers without a clock gate arrive about 1 ns before the
gated ones (2.26 to 2.82 ns against 3.5 to 3.8 ns before leaf balance, on the
tree stage's log).

The units' own logic draws little in idle (the elements 0.14 to 0.40 mW, the
crossbar 1.9 mW), because 93.7% of the flops are already gated by their data
enables. The intake (3.3 mW in idle) keeps its port logic and 68 check
registers clocked on every cycle.

Not measured here: power at ss or ff, and the IR drop with a current map
other than the sign-off check's own.
