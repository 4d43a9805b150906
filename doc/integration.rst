Burgee-SMG integration
======================

``burgee_smg`` is one flat hard block for the modem's top level, laid out in
sky130hd with ten SRAM macros and closed at 76.8 MHz. This manual gives what
chip integration needs beyond the Burgee-SMG interface manual. Coordinates
are in um from the die's southwest corner, in the block's R0 orientation.

Hand-off
--------

The block is handed over to chip integration as these items:

- the GDS,
- the LEF abstract, with the reserved met4 tracks left open and the pins in
  the order of the Burgee-SMG interface manual, section Ports,
- the timing models, Liberty views at ss, tt and ff,
- the rule script ``scripts/check_rules.tcl``,
- the netlist, the SPEF of each corner and the SDC of each mode.

The LEF abstract, the Liberty views and the SDCs are committed in ``views/``,
and the rule script in ``scripts/``. The GDS, the netlist and the three SPEFs
are built and not committed. ``make views`` (``flow/views.mk``) builds every
view from the final database (``build/flow/final.odb``) and the files of the
final stage, the committed ones into ``views/`` and the others into
``build/views``. With ``VIEWS_DIR=build/views`` it writes all of them to
``build/views`` and leaves ``views/`` as it is, which is how ``make signoff``
builds them. The target needs the final database, netlist and GDS, so in a
fresh checkout it runs the whole flow first. Each text view begins with a
line that names its source and the script that wrote it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - item
     - file
     - folder
     - built by
   * - GDS
     - ``burgee_smg.gds``
     - ``build/views/``, built
     - ``make views``, a copy of ``build/flow/final.gds``, which ``make gds``
       (``flow/route.mk``) streams by KLayout from the final DEF with the
       cell GDS of the kit and the GDS of both SRAMs merged in
   * - LEF abstract
     - ``burgee_smg.lef``
     - ``views/``, committed
     - ``make views``, ``flow/views_lef.tcl``
   * - Liberty, ss_100C_1v60
     - ``burgee_smg_ss_100C_1v60.lib``
     - ``views/``, committed
     - ``make views``, ``flow/views_liberty.tcl`` with the SPEF of the same
       corner
   * - Liberty, tt_025C_1v80
     - ``burgee_smg_tt_025C_1v80.lib``
     - ``views/``, committed
     - ``make views``, ``flow/views_liberty.tcl`` with the SPEF of the same
       corner
   * - Liberty, ff_n40C_1v95
     - ``burgee_smg_ff_n40C_1v95.lib``
     - ``views/``, committed
     - ``make views``, ``flow/views_liberty.tcl`` with the SPEF of the same
       corner
   * - rule script
     - ``check_rules.tcl``
     - ``scripts/``, committed
     - not built, run by ``make check-rules`` (``scripts/checks.mk``)
   * - netlist
     - ``burgee_smg.v``
     - ``build/views/``, built
     - ``make views``, a copy of ``build/flow/final.v``, which ``make final``
       writes without fill and tap cells
   * - SPEF, ss_100C_1v60
     - ``burgee_smg_ss_100C_1v60.spef``
     - ``build/views/``, built
     - ``make views``, ``flow/views_spef.tcl``, OpenRCX with the kit's
       ``rules.openrcx.sky130A.max.calibre``
   * - SPEF, tt_025C_1v80
     - ``burgee_smg_tt_025C_1v80.spef``
     - ``build/views/``, built
     - ``make views``, ``flow/views_spef.tcl``, OpenRCX with the kit's
       ``rules.openrcx.sky130A.nom.calibre``
   * - SPEF, ff_n40C_1v95
     - ``burgee_smg_ff_n40C_1v95.spef``
     - ``build/views/``, built
     - ``make views``, ``flow/views_spef.tcl``, OpenRCX with the kit's
       ``rules.openrcx.sky130A.min.calibre``
   * - SDC, modes ``func``, ``ring``, ``shift`` and ``capture``
     - ``burgee_smg_func.sdc``, ``burgee_smg_ring.sdc``,
       ``burgee_smg_shift.sdc``, ``burgee_smg_capture.sdc``
     - ``views/``, committed
     - ``make views``, copies of the mode constraints in ``constraints/``

Rule script
~~~~~~~~~~~

The rule script checks a database of the block against the manufacturability
rules: no wire on a reserved met4 track, no clock-trunk shape below met3
apart from pin access, padding kept beside every padded cell, no signal or
clock wire on met5, and open met5 lanes over the macros. The Burgee-SMG
project checks manual, section Manufacturability rules, gives each check.
The script reads the floorplan settings (``flow/settings.tcl``), the clocks
of ``constraints/func.sdc`` and the run-time platform rules, so it runs in a
checkout of this repository with the kit under ``$PDK_ROOT``. An integrator
checks an OpenROAD database of the block with:

::

   make platform
   make check-rules RULES_DB=path/to/burgee_smg.odb

``make platform`` writes the platform rules to
``build/platform/sky130hd/rules.tcl``. ``make check-rules`` then runs
``CHECK_DB=path/to/burgee_smg.odb RULES_MODE=full openroad -no_init -threads
4 -exit scripts/check_rules.tcl`` and writes its report to
``build/checks/rules.log``. The report ends with ``rule checks passed on``
and the database's path, or with error ``CHK-0010``, which fails the make
target. ``RULES_MODE=placement`` judges a placed database without wires on
padding and macro lanes only. Without ``RULES_DB`` the target checks
``build/flow/final.odb``.

Views
~~~~~

The committed views in ``views/`` are revision 2.0's, built by ``make
signoff`` from run P's final database (run record "Revision 2.0"): the
LEF abstract is the same as run N's, and the three Liberty views differ from
run N's by the moved read buffer of stage 15_nets. The record run of 4556bef
and the release run of 8bf9ba7 repeated run P's flow, built the views again
and found them equal to the committed ones. Release 1.2's views are at its
commit, and revision 1.3's Liberty views stay in ``views/eco1``. The
final stage takes the checkout's folder out of the 24 net names that
synthesis took from the RTL file's path, so the views are the same from any
checkout. ``make signoff`` builds every view again into ``build/views``, and
the sign-off command compares each committed view with the one just built.
The GDS carries the time at which it was streamed, so two builds of it never
match byte for byte.

Each Liberty view is a timing model written by OpenROAD at its corner from
the ``func`` constraints with the tree built and clocks propagated, so its
arcs include the clock tree. Each corner's view is written in a session of
its own, with only that corner's cell library and parasitics loaded, so the
fast view carries the fast corner's clock-to-output delays: in the committed
views (run P's), ``est_ready`` rises 1.62 ns after ``clk`` at ff and 4.21 ns
after it at ss, at the smallest load of the table. The SRAMs have a typical view only, which serves
every corner. The SPEF date line is left blank, so that a view built again
from the same layout is the same file.

The abstract has the signal pins in the order of the ports table of the
Burgee-SMG interface manual (section Ports) and the met5 straps, as cut back over the macros, as the supply pins.
li1 to met4 are obstructed over the whole die except for a clearance beside
each pin and a corridor over each reserved met4 group (see `Reserved tracks
and macros`_). A corridor is the group's band widened by the wide-metal
spacing, and it runs on to the die edge where the block has no met4 between
the core and the die edge. met5 carries the supply pins and no obstruction.
``make check-abstract`` compares the abstract with the final DEF in KLayout:
pins, edges and order, obstruction cover, open reserved groups, straps and
macro lanes.

Revision 1.3, the metal revision of change request C1 (section `Spare
cells`_), has its own Liberty views in ``views/eco1``, built from the ECO's
final database. Its LEF abstract and SDCs are release 1.2's: release 1.3's
release run built them again from the ECO's database, and its sign-off found
them equal to the committed ones in ``views/``. ``make eco-views`` builds the
revision's views into ``build/eco1/views``.

The SDC views take their port budgets from ``at_mean_arrival``, which they
source from the sign-off tool's SDC procedures (``/opt/signoff/sdc.tcl``).
A top level that reads them needs that file or its own version of the
procedure.

Changes from release 2.0 (revision 2.1, in progress)
----------------------------------------------------

Revision 2.1 is meant to drop into release 2.0's place: the outline, the
ports and their order, the supplies, the reserved tracks, the LEF abstract
and the four SDCs stay release 2.0's, and sign-off's rebuilt check compares
the ones that its runs build with the committed ones. What changes for the
integrator is the Liberty views, rebuilt from the new layout, and the power
figures. The views in ``views/`` are those of revision 2.1's record run
(run X, run record "Revision 2.1"), whose rebuilt check found its LEF
abstract and SDCs equal to release 2.0's. On its final database the
sustained workload drew 113.45 mW against release 2.0's 132.59 mW, a
timeslot with one slot job 49.94 mW against 85.02 mW, and the idle part of it
44.30 mW against 80.77 mW, each with the fixed 32.0 mW of the macros'
figures; static IR drop over a slot's first pass, when every unit runs, was
0.036% (0.64 mV). These are estimates at tt. Revision 2.1 is not released,
so release 2.0's views (at 8bf9ba7) and figures stand for a chip that needs
a signed-off release.

The configuration ring behaves as before for updates spaced by more than a
STATUS return, which takes up to four ring edges. Captures closer together
now show the latest capture's STATUS later, from the sixth ring edge after
the previous return began, where release 2.0 could lose it or load a mixed
byte, and a core reset no longer changes what RING1 shows until the status
of its own capture arrives. A rejection counts in STATUS two ``clk`` cycles
later than in release 2.0. The interface manual, section Configuration ring,
gives the edges.

Changes from release 1.2
------------------------

Revision 2.0 is a new mask set with the outline, the ports and their order,
the supplies, the reserved met4 groups' period and the timing budgets of
release 1.2. What changes for the integrator:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 and revision 1.3
     - revision 2.0
   * - ``ring_clk`` pin
     - met2 at (1429.45, 1982.38)
     - met4 at (1431.98, 1982.38), 2.53 um east (section Outline and pins)
   * - other pins
     - as listed
     - unchanged
   * - LEF abstract
     - release 1.2's
     - new: the ``ring_clk`` pin on met4, and the open reserved groups and
       met5 lanes of the moved west Gram column (section Reserved tracks and
       macros)
   * - STATUS bits 7:3
     - 1.2 counts rejections modulo 32; 1.3 holds the count at 31
     - holds the count at 31, in the RTL (interface manual, section STATUS)
   * - timing views
     - release 1.2's, and revision 1.3's Liberty views in ``views/eco1``
     - new Liberty views from revision 2.0's final database (run P), one
       corner a session, and release 1.2's SDCs with its budgets and modes
   * - spare cells
     - 45 clusters, cluster 33 partly used in 1.3
     - 45 clusters, all free (section Spare cells)

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 2,963.32 x 1,982.88 um
   * - core
     - 2,941.24 x 1,961.12 um, from (11.04, 10.88) to (2952.28, 1972.00)
   * - core margins, x and y
     - 11.04 um and 10.88 um

Pins stand on their interface's edge in the order of the interface manual's
ports table (section Ports), bus bits from 0 up. West and east edges run from south to north,
north and south edges from west to east. ``clk`` and ``rst_n`` start at the
southwest corner, and each other edge group is centred on its edge. West and
east pins are met3 shapes of 1.00 x 0.30 um, north and south pins met2 shapes
of 0.30 x 1.00 um (``ring_clk`` on met4 from revision 2.0), each reaching
1.00 um in from the die edge. Pins are 12
tracks apart (8.16 um on met3, 5.52 um on met2), each rounded to the nearest
track, so a step of 11 or 13 tracks appears now and then. The table gives the
centre of the first and last bit of each port. The LEF abstract holds the
position of every bit.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 9 8 21 21 11

   * - port
     - edge
     - layer
     - first bit (x, y)
     - last bit (x, y)
     - pitch (um)
   * - ``clk``
     - west
     - met3
     - 0.50, 18.70
     -
     -
   * - ``rst_n``
     - west
     - met3
     - 0.50, 27.54
     -
     -
   * - ``job_valid``
     - west
     - met3
     - 0.50, 722.50
     -
     -
   * - ``job_ready``
     - west
     - met3
     - 0.50, 730.66
     -
     -
   * - ``job_data[31:0]``
     - west
     - met3
     - 0.50, 738.82
     - 0.50, 991.78
     - 8.16
   * - ``job_last``
     - west
     - met3
     - 0.50, 999.94
     -
     -
   * - ``job_err``
     - west
     - met3
     - 0.50, 1008.10
     -
     -
   * - ``est_valid``
     - west
     - met3
     - 0.50, 1016.26
     -
     -
   * - ``est_ready``
     - west
     - met3
     - 0.50, 1024.42
     -
     -
   * - ``est_data[23:0]``
     - west
     - met3
     - 0.50, 1032.58
     - 0.50, 1220.26
     - 8.16
   * - ``est_tag[3:0]``
     - west
     - met3
     - 0.50, 1228.42
     - 0.50, 1252.90
     - 8.16
   * - ``est_last``
     - west
     - met3
     - 0.50, 1261.06
     -
     -
   * - ``resp_valid``
     - east
     - met3
     - 2962.82, 530.74
     -
     -
   * - ``resp_ready``
     - east
     - met3
     - 2962.82, 538.90
     -
     -
   * - ``resp_data[23:0]``
     - east
     - met3
     - 2962.82, 547.06
     - 2962.82, 734.74
     - 8.16
   * - ``resp_last``
     - east
     - met3
     - 2962.82, 742.90
     -
     -
   * - ``resp_tag[3:0]``
     - east
     - met3
     - 2962.82, 751.06
     - 2962.82, 775.54
     - 8.16
   * - ``gram_req``
     - east
     - met3
     - 2962.82, 783.70
     -
     -
   * - ``gram_addr[9:0]``
     - east
     - met3
     - 2962.82, 791.86
     - 2962.82, 865.30
     - 8.16
   * - ``gram_ack``
     - east
     - met3
     - 2962.82, 873.46
     -
     -
   * - ``gram_data[63:0]``
     - east
     - met3
     - 2962.82, 881.62
     - 2962.82, 1395.70
     - 8.16
   * - ``gram_valid``
     - east
     - met3
     - 2962.82, 1403.86
     -
     -
   * - ``gram_page``
     - east
     - met3
     - 2962.82, 1412.02
     -
     -
   * - ``gram_tag[3:0]``
     - east
     - met3
     - 2962.82, 1420.18
     - 2962.82, 1444.66
     - 8.16
   * - ``gram_release``
     - east
     - met3
     - 2962.82, 1452.82
     -
     -
   * - ``ring_clk``
     - north
     - met4
     - 1431.98, 1982.38
     -
     -
   * - ``ring_rst_n``
     - north
     - met2
     - 1434.97, 1982.38
     -
     -
   * - ``ring_en``
     - north
     - met2
     - 1440.49, 1982.38
     -
     -
   * - ``ring_upd``
     - north
     - met2
     - 1445.55, 1982.38
     -
     -
   * - ``ring_din[7:0]``
     - north
     - met2
     - 1451.07, 1982.38
     - 1490.17, 1982.38
     - 5.52
   * - ``ring_dout[7:0]``
     - north
     - met2
     - 1495.69, 1982.38
     - 1534.33, 1982.38
     - 5.52
   * - ``test_mode``
     - south
     - met2
     - 1434.97, 0.50
     -
     -
   * - ``scan_en``
     - south
     - met2
     - 1440.49, 0.50
     -
     -
   * - ``scan_in[7:0]``
     - south
     - met2
     - 1445.55, 0.50
     - 1484.65, 0.50
     - 5.52
   * - ``scan_out[7:0]``
     - south
     - met2
     - 1490.17, 0.50
     - 1528.35, 0.50
     - 5.52

Supplies
--------

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its met5
straps, which run east to west across the core from x = 11.04 to 2952.28 um.
The top level feeds them from its own met5 or from above.

.. list-table:: met5 straps
   :header-rows: 1

   * - quantity
     - value
   * - width
     - 1.60 um
   * - pitch of each net
     - 27.20 um, ``VDD`` and ``VSS`` alternating 13.60 um apart
   * - first ``VSS`` strap
     - y = 23.68 to 25.28 um
   * - first ``VDD`` strap
     - y = 37.28 to 38.88 um
   * - last strap (``VDD``)
     - y = 1968.48 to 1970.08 um
   * - straps
     - 72 ``VDD`` and 72 ``VSS``
   * - strap rows cut back over the SRAMs
     - 120

Over each SRAM the straps are cut back 6.5 um inside the macro's east and west
edges, where they drop onto the macro's met4 supply ring, and met5 is free in
between. The lanes that the cuts leave are given with the macros in `Reserved
tracks and macros`_. The database's own supply pin shapes span the lanes,
because the power grid stage made them before the cut, so the abstract takes
its supply pins from the cut straps.

The static drop limit of 3% a rail is shared with the top level, whose grid
drop adds to the block's. The IR-drop figure and the workload power below are
release 2.0's.

Power and IR drop
~~~~~~~~~~~~~~~~~

In the record run of 4556bef (run record "Revision 2.0", section Release
run), the block draws 132.6 mW in the sign-off workload. ``runs/signoff.csv``
holds that figure, and the release run of 8bf9ba7 repeated it within its
record check. With
that activity and ideal supplies on the 72 strap pins of each net, the worst
static drop in run P's sign-off is 0.04%, well within the block's share of
the 3% limit. The macros' power is only what their Liberty views state, so
the figure is an estimate.

Reserved tracks and macros
--------------------------

A quarter of the met4 tracks is kept for the modem's nets that cross the
block: eight adjacent tracks in every 32. met4 runs north to south at a pitch
of 0.92 um, so a group is 7.36 um in every 29.44 um. The database holds each
group as a met4 obstruction over the wire width of its eight tracks (6.74 um),
from the core's first met4 track on.

.. list-table:: Reserved met4 groups
   :header-rows: 1

   * - quantity
     - value
   * - first group, obstruction
     - x = 11.35 to 18.09 um (track centres 11.50 to 17.94 um)
   * - period
     - 29.44 um (32 tracks)
   * - groups
     - 100, the last at x = 2925.91 to 2932.65 um
   * - segments
     - 288

A group runs the height of the core (y = 10.88 to 1972.00 um) and stops at
each SRAM's 10 um halo. The table gives the groups by the left edge of their
obstruction.

.. list-table:: Group spans
   :header-rows: 1
   :widths: 30 10 60

   * - groups (left edge, um)
     - count
     - spans in y (um)
   * - 11.35 to 217.43
     - 8
     - 10.88 to 1972.00
   * - 246.87 to 923.99
     - 24
     - 10.88 to 525.16, 961.70 to 1022.92, 1459.46 to 1972.00
   * - 953.43 to 1689.43
     - 26
     - 10.88 to 1972.00
   * - 1718.87 to 2189.91
     - 17
     - 10.88 to 76.36, 493.86 to 552.36, 969.86 to 1021.56,
       1439.06 to 1490.76, 1908.26 to 1972.00
   * - 2219.35 to 2307.67
     - 4
     - 10.88 to 1972.00
   * - 2337.11 to 2837.59
     - 18
     - 10.88 to 76.36, 493.86 to 552.36, 969.86 to 1021.56,
       1439.06 to 1490.76, 1908.26 to 1972.00
   * - 2867.03 to 2925.91
     - 3
     - 10.88 to 1972.00

The block routes signals and clocks on met1 to met4 and uses met5 for power
only. Routing keeps the groups' obstructions, and the abstract fails to build
if a met4 shape of the block lies in a corridor.

.. list-table:: SRAMs, met5 lanes and the nearest full straps
   :header-rows: 1
   :widths: 24 6 30 16 12 12

   * - macro
     - orient
     - box (um)
     - met5 lane, x (um)
     - full strap south, y (um)
     - full strap north, y (um)
   * - ``resp[0].u_resp/u_macro``
     - R0
     - (250.70, 535.16) to (933.80, 951.70)
     - 257.20 to 927.30
     - 513.28
     - 962.08
   * - ``resp[1].u_resp/u_macro``
     - MX
     - (250.70, 1032.92) to (933.80, 1449.46)
     - 257.20 to 927.30
     - 1016.48
     - 1465.28
   * - ``gram_sram[0].u_gram/u_macro``
     - MY
     - (1712.58, 86.36) to (2192.36, 483.86)
     - 1719.08 to 2185.86
     - 64.48
     - 499.68
   * - ``gram_sram[1].u_gram/u_macro``
     - R0
     - (2352.44, 86.36) to (2832.22, 483.86)
     - 2358.94 to 2825.72
     - 64.48
     - 499.68
   * - ``gram_sram[2].u_gram/u_macro``
     - MY
     - (1712.58, 562.36) to (2192.36, 959.86)
     - 1719.08 to 2185.86
     - 540.48
     - 975.68
   * - ``gram_sram[3].u_gram/u_macro``
     - R0
     - (2352.44, 562.36) to (2832.22, 959.86)
     - 2358.94 to 2825.72
     - 540.48
     - 975.68
   * - ``gram_sram[4].u_gram/u_macro``
     - MY
     - (1712.58, 1031.56) to (2192.36, 1429.06)
     - 1719.08 to 2185.86
     - 1016.48
     - 1451.68
   * - ``gram_sram[5].u_gram/u_macro``
     - R0
     - (2352.44, 1031.56) to (2832.22, 1429.06)
     - 2358.94 to 2825.72
     - 1016.48
     - 1451.68
   * - ``gram_sram[6].u_gram/u_macro``
     - MY
     - (1712.58, 1500.76) to (2192.36, 1898.26)
     - 1719.08 to 2185.86
     - 1478.88
     - 1914.08
   * - ``gram_sram[7].u_gram/u_macro``
     - R0
     - (2352.44, 1500.76) to (2832.22, 1898.26)
     - 2358.94 to 2825.72
     - 1478.88
     - 1914.08

The strap columns give the lower edge of the nearest strap that runs past the
macro uncut. Each strap is 1.60 um wide.

A modem net can run north to south on any reserved group for the full core
height in the 41 groups outside the macro columns, four of them in the channel
between the Gram columns. In the other 59 it can use
the group between the core edge and a halo and in the channels between the
macros. Over an SRAM it has no met4, since the macro blocks met1 to met4, and
the met5 lane over the macro is free of straps. The lane takes in the halos
above and below the macro: the straps are cut back over the macro and over
both halos, so the nearest full strap lies outside the halo on each side, as
the table gives. A net that leaves a reserved group at a halo can therefore
rise to met5 inside the halo, cross the macro in the lane and drop back to
the group in the halo on the far side. In run C the straps were cut over the
macro's own height only, and a full strap inside a halo closed every lane
(design review R28). The table's figures come from the power-grid stage of
run D, with the west Gram column's from the floorplan of revision 2.0 (run L
of run record "Revision 2.0").

Clocks
------

``clk`` enters on the west edge at (0.50, 18.70), 18.70 um above the die's
southwest corner, and is driven from the modem's clock generator there. The
block's insertion delay must be balanced with the data detector next to it.
The limit is 4.0 ns of insertion delay and 0.7 ns of skew at ss. The Liberty
views carry the measured latency in their arcs.

In the release run of 8bf9ba7 (run record "Revision 2.0", section Release
bars), the project's clock check on the final layout, extracted with the
kit's maximum rules, gives an insertion delay of 3.827 ns at ss and a skew of
0.669 ns, within the limits, as in the record run of 4556bef and in run P.
That check runs at ss only. Sign-off's clocks check, with the port skew at
every corner and the clock slew at tt, passes in the release run.

``ring_clk`` enters on the north edge on met4 at (1431.98, 1982.38), the
nearest met4 track outside the reserved groups to its place in the order of
the north pins, so that its first via lies on a clock-trunk layer. It is
asynchronous to ``clk``, so it is not balanced with it, and reaches the 33
ring registers through the ring clock multiplexer.

Resets
------

``rst_n`` enters on the west edge at (0.50, 27.54), next to ``clk``, and
``ring_rst_n`` on the north edge at (1434.97, 1982.38). Both resets are
asserted asynchronously and released inside the block by two-stage
synchronizers on their own clock, so the top level needs no reset
synchronization. Each reset must be held low for at least two cycles of its
own clock. A reset of one domain leaves the other running. The interface
manual, section Resets, gives what each does.

In ``func`` and ``ring`` the path from each reset port is bounded by a maximum
delay of 13.02 ns and has no hold check. With ``test_mode`` high both
synchronizers are bypassed, and the tester drives the resets like any other
input against ``clk``.

Port budgets
------------

The budgets are the delay allowed outside the block, in ns, with a minimum of
0 ns on every port. They count from the mean clock arrival at the block's
registers, so the top level sees them as ideal-clock budgets once its clock
arrives at the block's insertion delay. ``clk`` is 13.02 ns in ``func`` and
``ring`` and 50 ns in ``shift`` and ``capture``. ``ring_clk`` is 52.08 ns and
is not used in test mode.

.. list-table:: Budgets by mode
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - ``func``
     - ``ring``
     - ``shift``
     - ``capture``
   * - ``job_valid``, ``job_data``, ``job_last``, ``est_valid``,
       ``est_data``, ``est_tag``, ``est_last``, ``resp_ready``
     - 5.2
     - 5.2
     - 20.0
     - 20.0
   * - ``job_ready``, ``job_err``, ``est_ready``, ``resp_valid``,
       ``resp_data``, ``resp_last``, ``resp_tag``
     - 6.5
     - 6.5
     - 20.0
     - 20.0
   * - ``gram_req``, ``gram_addr``, ``gram_release``
     - 6.5
     - 6.5
     - 20.0
     - 20.0
   * - ``gram_ack``, ``gram_data``, ``gram_valid``, ``gram_page``,
       ``gram_tag``
     - 7.0
     - 7.0
     - 20.0
     - 20.0
   * - ``scan_in``
     - 5.2
     - 5.2
     - 20.0
     - 20.0
   * - ``scan_out``
     - 6.5
     - 6.5
     - 20.0
     - 20.0
   * - ``ring_din``, ``ring_dout``
     - 23.0 on ``ring_clk``
     - 23.0 on ``ring_clk``
     - 20.0
     - 20.0
   * - ``ring_en``, ``ring_upd``
     - held at 0
     - 23.0 on ``ring_clk``
     - 20.0
     - 20.0
   * - ``rst_n``, ``ring_rst_n``
     - 13.02 maximum delay
     - 13.02 maximum delay
     - 20.0, with recovery and removal
     - 20.0, with recovery and removal
   * - ``test_mode``, ``scan_en``
     - held at 0, 0
     - held at 0, 0
     - held at 1, 1
     - held at 1, 0

In ``func`` and ``ring`` the crossings between ``clk`` and ``ring_clk`` are
bounded to 13.02 ns and have no hold relation. Every mode takes a
``buf_4`` as the driver of each input, a load of 20 fF on each output, 0.4 ns
of setup and 0.05 ns of hold uncertainty, a derate of 5% on cells and nets
(10% on the SRAMs, which have a typical view only) and a transition limit of
1.5 ns.

Slot tags
---------

The block does not number slots itself. The slot sequencer and the midamble
estimator must number their jobs and estimate sets consecutively modulo 16,
one number for each slot, because the block pairs a job with its set by that
number. The job's tag comes back as ``resp_tag`` on every response word and
as ``gram_tag`` with the offered page. A core reset cuts the slot in progress,
so its responses end without ``resp_last`` and its page is never offered. The
data detector must drop the words it holds of a slot whose ``resp_last`` had
not arrived when the core reset was applied. The next word after the reset is
the first of a new slot.

Configuration ring
------------------

The ring is a byte-wide daisy chain that holds two registers in this block,
RING0 and RING1, on ``ring_clk``. ``ring_din`` enters RING0 and ``ring_dout``
is RING1. In a chain of blocks, ``ring_dout`` of one block drives ``ring_din``
of the next, and every block shifts on the same ``ring_en`` and copies on the
same ``ring_upd``. What the block does at each ``ring_clk`` edge is given by
the table "Ring action at each ``ring_clk`` edge, ring domain outside reset"
of the Burgee-SMG interface manual, section Configuration ring, which also
gives the register fields, the reset values and the captures at reset.

A chain of n blocks is 2n bytes long, and the byte meant for a block's
configuration must stand in its RING0 when ``ring_upd`` is applied.
The core captures CFG within four ``clk`` cycles of the ``ring_upd`` edge and
returns its status, which RING1 shows from the third ``ring_clk`` edge after
a lone capture while ``ring_en`` and ``ring_upd`` are low. Shifting then moves
the status out on ``ring_dout``. The edges for captures close together are
in the same section of the interface manual.

Test
----

``test_mode`` puts the ring registers on ``clk``, bypasses both reset
synchronizers and deselects every SRAM. With ``scan_en`` high the eight
chains shift from ``scan_in`` to ``scan_out`` at 20 MHz, and every clock gate
is open. In run Y of run record "Revision 2.1" the chains are 819 and 818
flip-flops long, and the 34 registers behind the ring clock multiplexer sit
in chain 4 between two lockup latches. The SRAMs are not tested by scan and
need the modem's memory test. The chains and the test-mode timing are in the
Burgee-SMG scan manual, sections Chains and Test mode.

Spare cells
-----------

The block holds 45 spare clusters for metal-only changes, placed after global
placement at the centres of the busiest 50 um bins, chosen at least 172 um
apart, and legalized with the other cells.
Each cluster has a scan flip-flop, seven gates and a tie cell, named
``spare_NN_KIND`` and ``spare_NN_tie`` for cluster NN from 00 to 44. The tie
cell's LO output drives the net ``spare_NN_tie_lo``, which ties every input of
the cluster low, the flip-flop's clock and scan pins included.

.. list-table:: Cluster
   :header-rows: 1

   * - instance
     - cell
     - dont_touch
   * - ``spare_NN_flop``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - no
   * - ``spare_NN_nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - yes
   * - ``spare_NN_nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - yes
   * - ``spare_NN_inv``
     - ``sky130_fd_sc_hd__inv_2``
     - yes
   * - ``spare_NN_buf``
     - ``sky130_fd_sc_hd__buf_4``
     - yes
   * - ``spare_NN_mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - yes
   * - ``spare_NN_a21oi``
     - ``sky130_fd_sc_hd__a21oi_2``
     - yes
   * - ``spare_NN_o21ai``
     - ``sky130_fd_sc_hd__o21ai_2``
     - yes
   * - ``spare_NN_tie``
     - ``sky130_fd_sc_hd__conb_1``
     - yes, with its net ``spare_NN_tie_lo``

Every cluster is free in revision 2.0, whose RTL holds change request C1. In
revision 1.3 the reject-count ECO used five gates of cluster 33 (``nand2``,
``nor2``, ``inv``, ``a21oi`` and ``o21ai``) of release 1.2's layout; the places
below are revision 2.0's, from run N's final database (runs O and P place
the clusters alike: their ECO rounds are run N's), and differ from
release 1.2's.

The flip-flops are not dont_touch, because a dont_touch flip-flop stops the
clock tree builder. They are on no scan chain. The cells of a cluster stand
within 35 um in x and 10 rows in y of its tie cell, whose lower-left corner
the table gives.

.. list-table:: Spare clusters, tie cell position (um)
   :header-rows: 1

   * - cluster
     - x
     - y
   * - 00
     - 1223.14
     - 617.44
   * - 01
     - 1331.24
     - 775.20
   * - 02
     - 1168.40
     - 424.32
   * - 03
     - 1169.32
     - 1126.08
   * - 04
     - 1378.62
     - 1177.76
   * - 05
     - 1578.72
     - 1278.40
   * - 06
     - 1020.28
     - 723.52
   * - 07
     - 1568.60
     - 873.12
   * - 08
     - 2225.94
     - 1229.44
   * - 09
     - 1167.94
     - 924.80
   * - 10
     - 1468.78
     - 1425.28
   * - 11
     - 1520.30
     - 372.64
   * - 12
     - 923.22
     - 470.56
   * - 13
     - 1371.26
     - 976.48
   * - 14
     - 125.12
     - 1368.16
   * - 15
     - 2233.30
     - 1574.88
   * - 16
     - 221.26
     - 1621.12
   * - 17
     - 1024.88
     - 1030.88
   * - 18
     - 969.68
     - 1324.64
   * - 19
     - 1174.84
     - 1381.76
   * - 20
     - 128.80
     - 1028.16
   * - 21
     - 1473.38
     - 568.48
   * - 22
     - 2271.02
     - 720.80
   * - 23
     - 2269.64
     - 418.88
   * - 24
     - 2280.22
     - 231.20
   * - 25
     - 768.20
     - 375.36
   * - 26
     - 2315.18
     - 1071.68
   * - 27
     - 123.28
     - 769.76
   * - 28
     - 232.76
     - 1177.76
   * - 29
     - 319.70
     - 1474.24
   * - 30
     - 425.96
     - 1629.28
   * - 31
     - 1026.26
     - 329.12
   * - 32
     - 720.36
     - 981.92
   * - 33
     - 2327.60
     - 1370.88
   * - 34
     - 25.76
     - 1534.08
   * - 35
     - 1521.68
     - 1079.84
   * - 36
     - 12.42
     - 1172.32
   * - 37
     - 1267.30
     - 1525.92
   * - 38
     - 1470.62
     - 1928.48
   * - 39
     - 316.02
     - 973.76
   * - 40
     - 1628.86
     - 677.28
   * - 41
     - 2217.66
     - 911.20
   * - 42
     - 524.86
     - 979.20
   * - 43
     - 1322.96
     - 318.24
   * - 44
     - 2874.54
     - 886.72
