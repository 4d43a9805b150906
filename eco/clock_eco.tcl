source flow/corners.tcl
source flow/trunk.tcl

# Clock ECO on the second ECO round's routed database, ahead of the trunk stage, which routes the
# changed trunk nets again from met3 and the nets over their cells around them.
#
# The tree is balanced on placement estimates, and two groups of registers end far from the
# others on the extracted wires. Run W (41c830c, flow of 591a025) read 3.927 ns of insertion and
# 0.853 ns of skew at ss in the clock check of its final database, with every other register
# between 3.17 and 3.76 ns:
# - Latest: twelve registers of crossbar bank 1's queue at 3.87 to 3.93 ns. The tap's driver
#   (clk_trunk_middle1_2) stands at x = 1,648 um, the bank's gates 550 um east of it, and the
#   balance buffer clk_delay_92 beside the queue's gate drives six leaves 620 to 970 um back to
#   the west, over 1,554 um of met3 and met4 (0.351 pF, 0.54 ns of slew at the far leaves). A copy
#   of the queue's gate beside the tap's driver, on the same enable and scan enable, now clocks
#   that buffer, which moves next to it, so the far leaves' clock no longer runs east and back.
#   With the buffer still a clkbuf_16 the far registers came at 3.13 to 3.18 ns (a trial on run
#   W's second-round database through the trunk stage and the final stage), the earliest of all,
#   and the scan hop from one of them kept 0.006 ns of hold at ff. As a clkbuf_4 on the same
#   extracted wires they come at 3.70 to 3.76 ns, with 0.082 ns of hold, so it becomes one.
#   The enable comes from a buffer at x = 1,945 um, west of the first gate, and had 0.42 ns of
#   setup slack there. Splitting the buffer's leaves between two buffers beside the gate, tried
#   first, left both wires as long and the registers 0.02 ns later.
# - Earliest: sixteen data registers of Gram bank 7 at 3.074 ns, two leaves below their gate, on
#   the east strip's tap east_3. That strip's six-inverter trunk is 0.44 ns faster on the
#   extracted wires than at the estimate. The clkbuf_16 after the gate (clk_delay_71, 0.037 pF of
#   load) becomes a clkbuf_2, about 0.12 ns slower, for its four leaves and balance cells.
# The paths of both groups have room for the move in run W's final database at ss: the far queue
# registers keep 1.95 ns of setup at their inputs and 0.89 ns of hold at their outputs, and bank
# 7's data registers 3.6 ns of setup and 0.80 ns of hold.
#
# The edits name cells of the tree stage, whose names repeat at a fixed thread count. Each cell
# must be found as described, or the stage stops.
open_corners 13_eco
apply_routing_rules
apply_padding
set block [ord::get_db_block]

proc eco_cell {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 170 "clock ECO: cell $name not found"
    }
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 171 "clock ECO: $name is a [[$inst getMaster] getName], expected $master"
    }
    return $inst
}

# the net on a cell's pin, which must be driven by the named cell
proc driven_net {inst pin driver} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 172 "clock ECO: [$inst getName]/$pin is not connected"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
            return $net
        }
    }
    utl::error FLW 173 "clock ECO: [$inst getName]/$pin is not driven by $driver"
}

global_route -start_incremental -allow_congestion

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Gram bank 7's data registers: a slower buffer after their gate
set slow [eco_cell clk_delay_71 sky130_fd_sc_hd__clkbuf_16]
touch [driven_net $slow A {gram_sram\[7\].u_gram/u_data/gate/gate}]
touch [[$slow findITerm X] getNet]
$slow swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

# Crossbar bank 1's queue: a second gate beside the tap's driver, with the first gate's enable and
# scan enable, clocks the far leaves' buffer, which moves next to it
set gate [eco_cell {u_acc_xbar/bank\[1\].u_queue/gate/gate} sky130_fd_sc_hd__sdlclkp_4]
set far [eco_cell clk_delay_92 sky130_fd_sc_hd__clkbuf_16]
set gated [driven_net $far A {u_acc_xbar/bank\[1\].u_queue/gate/gate}]
set tap [driven_net $gate CLK clk_trunk_middle1_2]
set tap_driver [eco_cell clk_trunk_middle1_2 sky130_fd_sc_hd__clkinv_16]
set far_leaves 0
foreach iterm [[[$far findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clk_leaf_* [[$iterm getInst] getName]]} {
        incr far_leaves
    }
}
if {$far_leaves != 6} {
    utl::error FLW 175 "clock ECO: clk_delay_92 drives $far_leaves leaves, expected 6"
}
set clone [odb::dbInst_create $block [$gate getMaster] clk_eco_gate_0]
set clone_net [odb::dbNet_create $block clk_eco_gate_0_net]
$clone_net setSigType CLOCK
foreach pin {CLK GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    [$clone findITerm $pin] connect $net
    touch $net
}
[$clone findITerm GCLK] connect $clone_net
touch $gated
set input [$far findITerm A]
$input disconnect
$input connect $clone_net
touch $clone_net
touch [[$far findITerm X] getNet]
lassign [$tap_driver getLocation] x y
$clone setLocation $x [expr {$y - [ord::microns_to_dbu 30.0]}]
$clone setPlacementStatus PLACED
$far setLocation $x [expr {$y - [ord::microns_to_dbu 40.0]}]
$far setPlacementStatus PLACED
$far swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set moving [list $clone $far]

# Only the new gate and the moved buffer move: every other cell is locked for the legalization.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $moving && ![[$inst getMaster] isBlock]} {
        lappend placed [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
legalize 13_clock
foreach entry $placed {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
global_connect

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
lassign [$clone getLocation] x y
lassign [$far getLocation] fx fy
utl::info FLW 174 [format "clock ECO: clk_delay_71 made a clkbuf_2; clk_eco_gate_0 at (%.1f, %.1f) um and clk_delay_92, a clkbuf_4, at (%.1f, %.1f) um for bank 1's far queue leaves; %d nets lose their wires" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] [dict size $touched]]
save_stage 13_clock
