source flow/corners.tcl
source flow/extract.tcl
source flow/trunk.tcl
source flow/antennas.tcl

# One ECO round reads ECO_IN and writes ECO_OUT, 11_routed to 12_eco by default. The make stages
# run two rounds, the second on the routed result of the first.
set eco_in 11_routed
set eco_out 12_eco
if {[info exists ::env(ECO_IN)]} {
    set eco_in $::env(ECO_IN)
}
if {[info exists ::env(ECO_OUT)]} {
    set eco_out $::env(ECO_OUT)
}
open_corners $eco_in
rename_driver_nets
apply_routing_rules
apply_padding

set block [ord::get_db_block]

# Extraction runs in a session of its own, because it drops the router's patches from the
# wires in memory, and the detailed router then reads the wires it left as non-orthogonal.
# Each corner takes the kit's rules that sign-off takes for it, maximum at ss and minimum at ff:
# with the flow's nominal rules at both, run D's final stage read -0.377 ns of setup at ss where
# sign-off read -0.651 ns.
#
# Leaf-balance cells were set on placement estimates. Where the registers behind a chain of them
# come late on the extracted wires, delay units of the chain are taken out, one for each 0.25 ns by
# which the latest of those registers stands more than 0.15 ns after the mean arrival, and only
# where it stands 0.3 ns or more after it. In run G's routed database the convolver's output
# registers came 0.42 ns after the mean and set the insertion delay. The extraction session
# chooses the cells and extracts without them, and the round takes out the same ones before
# it routes or estimates anything: taken out by the resizer inside the incremental global
# route, they stopped the tool (signal 11 in GlobalRouter::removeNet).
set takeout_file $build_dir/reports/${eco_out}_clock_takeout.rpt

proc clock_arrival_ss {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 6.0} {
        return {}
    }
    return $arrival
}

proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {([string match clk_* [$inst getName]] || [$master findMTerm GCLK] ne "NULL") && ![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# delay units of the leaf-balance cells, about 0.25 ns each at ss
# (the tree stage sizes a one-unit clkbuf_8 with a short load to a clkbuf_4)
set balance_units [dict create sky130_fd_sc_hd__clkbuf_4 1 sky130_fd_sc_hd__clkbuf_8 1 sky130_fd_sc_hd__clkdlybuf4s18_2 2 \
    sky130_fd_sc_hd__clkdlybuf4s25_2 3 sky130_fd_sc_hd__clkdlybuf4s50_2 4]

proc balance_buffer {inst} {
    global balance_units
    return [expr {[string match clk_delay_* [$inst getName]] && [dict exists $balance_units [[$inst getMaster] getName]]}]
}

proc cell_units {inst} {
    global balance_units
    return [dict get $balance_units [[$inst getMaster] getName]]
}

# chains of leaf-balance buffers, each from its first buffer down
proc balance_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![balance_buffer $inst]} continue
        set first 1
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [balance_buffer [$iterm getInst]]} {
                set first 0
            }
        }
        if {!$first} continue
        set chain [list $inst]
        while 1 {
            set loads {}
            foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![balance_buffer [[lindex $loads 0] getInst]]} break
            lappend chain [[lindex $loads 0] getInst]
        }
        lappend chains $chain
    }
    return $chains
}

proc chain_units {chain} {
    set units 0
    foreach cell $chain {
        incr units [cell_units $cell]
    }
    return $units
}

# Units come out of a chain from its first cell. A cell worth more than the units left is
# resized to the delay cell of the difference instead.
proc takeout_plan {chain units} {
    global balance_units
    set plan {}
    foreach cell $chain {
        if {$units <= 0} break
        set own [cell_units $cell]
        if {$own <= $units} {
            lappend plan [list [$cell getName] {}]
            incr units -$own
            continue
        }
        dict for {master value} $balance_units {
            if {$value == $own - $units} {
                lappend plan [list [$cell getName] $master]
                break
            }
        }
        break
    }
    return $plan
}

# Where the registers behind a chain come early on the extracted wires, by 0.3 ns or more before
# the mean arrival, the first round puts delay units into the chain, one for each 0.25 ns that its
# earliest register stands more than 0.15 ns before the mean, as far as its latest register stays
# 0.1 ns before the latest of all. Its cells are resized to longer delay cells, from its first
# cell, so that no cell is added. The tree is balanced on placement estimates, and on run Q2's
# routing stage the east strip's registers, behind the longest branches, came 0.14 to 0.28 ns
# earlier on the extracted wires than there (their taps' means), and set the skew at 0.731 ns.
proc putin_plan {chain units} {
    global balance_units
    set plan {}
    set added 0
    foreach cell $chain {
        if {$units <= 0} break
        set own [cell_units $cell]
        set wanted [expr {min(4, $own + $units)}]
        if {$wanted <= $own} continue
        dict for {master value} $balance_units {
            if {$value == $wanted && ![string match *clkbuf_* $master]} {
                lappend plan [list [$cell getName] $master]
                incr units [expr {$own - $wanted}]
                incr added [expr {$wanted - $own}]
                break
            }
        }
    }
    return [list $plan $added]
}

# The loads of each cell taken out go over to its input net, whose wires are taken up so that it
# is routed again whole. A resized cell's nets lose their wires too.
set resized_cells {}
proc take_out {plan} {
    global resized_cells
    set block [ord::get_db_block]
    set nets {}
    foreach entry $plan {
        lassign $entry name master
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            utl::error FLW 145 "leaf-balance cell $name not found"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        if {$master ne {}} {
            lappend resized_cells [list $name [[$buffer getMaster] getName]]
            $buffer swapMaster [[ord::get_db] findMaster $master]
            foreach net [list $input $output] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend nets [$net getName]
            }
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        lappend nets [$input getName]
    }
    return [lsort -unique $nets]
}

# In the second round, whose timing follows the first round's repair, registers that launch
# paths still missing setup are clocked earlier by taking delay units out of their chain, as far as
# the setup slack of the paths that they capture, the hold slack of the paths that they launch
# (at ff, about 0.12 ns a unit) and a skew of 0.65 ns against the latest register allow. Their
# chain may hold no SRAM clock pin, whose read data the clock also launches. In run G bank 2's
# add stage launched the Gram write data 0.255 ns short, one cell after its clock gate, while
# the write clocks had reached the 3.95 ns that their delay cells may bring them to.
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e6
    }
    return $slack
}

if {[info exists ::env(ECO_EXTRACT)]} {
    foreach corner {ss ff} rules [corner_rules] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/${eco_out}_clock_$corner.spef
    }
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/${eco_out}_clock_$corner.spef
    }
    # The arrivals are those of the func mode, as the clock check takes them: with test_mode free,
    # clk also reaches the ring registers through their clock multiplexer, 0.65 ns after the mean.
    set_case_analysis 0 [get_ports test_mode]
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [clock_arrival_ss $pin]
        if {$arrival ne {}} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set last_arrival [tcl::mathfunc::max {*}$arrivals]
    set chains [balance_chains]
    set taken {}
    set units 0
    set added 0
    set launching 0
    foreach chain $chains {
        set latest {}
        set earliest {}
        set sinks {}
        set macro 0
        foreach iterm [sinks_below [[[lindex $chain end] findITerm X] getNet]] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend sinks $pin
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
            set arrival [clock_arrival_ss $pin]
            if {$arrival eq {}} continue
            if {$latest eq {} || $arrival > $latest} {
                set latest $arrival
            }
            if {$earliest eq {} || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$latest eq {}} continue
        if {$latest - $mean >= 0.3} {
            set count [expr {min([chain_units $chain], round(($latest - $mean - 0.15) / 0.25))}]
        } elseif {$eco_in eq "11_routed" && $mean - $earliest >= 0.3 && !$macro} {
            set count [expr {min(round(($mean - 0.15 - $earliest) / 0.25), \
                int(floor(($last_arrival - 0.1 - $latest) / 0.27)))}]
            if {$count <= 0} continue
            set plan [putin_plan $chain $count]
            lappend taken {*}[lindex $plan 0]
            incr added [lindex $plan 1]
            continue
        } elseif {$eco_in ne "11_routed" && !$macro} {
            set launch_setup 1e6
            set launch_hold 1e6
            set capture_setup 1e6
            foreach pin $sinks {
                foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
                    if {[get_property $other direction] eq "output"} {
                        set launch_setup [expr {min($launch_setup, [pin_slack $other slack_max])}]
                        set launch_hold [expr {min($launch_hold, [pin_slack $other slack_min])}]
                    } elseif {[get_full_name $other] ne [get_full_name $pin]} {
                        set capture_setup [expr {min($capture_setup, [pin_slack $other slack_max])}]
                    }
                }
            }
            if {$launch_setup >= 0} continue
            set count [expr {min([chain_units $chain], int(ceil(-$launch_setup / 0.25)), \
                int(floor(($capture_setup - 0.3) / 0.27)), int(floor(($launch_hold - 0.1) / 0.12)), \
                int(floor(($earliest - $last_arrival + 0.65) / 0.27)))}]
            if {$count > 0} {
                incr launching $count
            }
        } else {
            continue
        }
        if {$count <= 0} continue
        lappend taken {*}[takeout_plan $chain $count]
        incr units $count
    }
    set handle [open $takeout_file w]
    puts $handle $taken
    close $handle
    utl::info FLW 146 [format "%d units of leaf-balance delay to take out of %d chains and %d to put in (%d cells), %d of them ahead of registers that launch setup misses, mean clock arrival %.3f ns at ss" \
        $units [llength $chains] $added [llength $taken] $launching $mean]
    take_out $taken

    foreach corner {ss ff} rules [corner_rules] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/${eco_out}_before_$corner.spef
    }
    exit
}

set handle [open $takeout_file]
set taken [read $handle]
close $handle
set rewired [take_out $taken]
utl::info FLW 147 "[llength $taken] leaf-balance cells taken out or resized"

# timing on the routed wires
# Every net keeps its extracted parasitics, and a net that the repairs make or change gets the
# global router's estimate. Without a source of estimates the resizer saw such nets without
# wire: in run E each round repaired to about +0.10 ns on its own figures and routed to
# -0.272 ns, and a trial of this stage put a clkbuf_1 before 0.44 pF of wire (8.1 ns of slew).
# A round that starts from another round's routing estimates by placement instead: there the
# resizer could not follow the guides of some nets (RSZ-0074 on u_acc_xbar/_02873_ in run F's
# second round).
set_propagated_clock [all_clocks]
global_route -start_incremental -allow_congestion
if {$eco_in eq "11_routed"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_spef -corner ss $build_dir/${eco_out}_before_ss.spef
read_spef -corner ff $build_dir/${eco_out}_before_ff.spef
report_corners ${eco_out}_before

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}
set before [snapshot]
# resized balance cells are legalized and routed again like the resizer's
foreach entry $resized_cells {
    lassign $entry name master
    dict set before $name [list $master [lindex [dict get $before $name] 1]]
}


# With the global router's estimates the resizer legalizes each buffer that it inserts, and the
# legalizer's grid must be built first: without it insert_buffer stopped the tool (signal 8 in
# dpl::Opendp::pointOffMacro). The detailed placement here builds the grid and moves nothing,
# every cell being locked for it, fixed or firm. The cells are unlocked again for the repairs,
# which may move a cell that they resize or buffer: locked, input76 stopped repair_design
# (ODB-0359) in a trial of this stage.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
# The checks below read the extracted wires, all before the first edit.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets over their slew limit on the extracted wires whose far loads lie more than 400 um from the
# driver get a buffer halfway to those loads. In run E a scan-enable leaf at x = 1,341 um drove
# three Gram port flops at x = 2,868 um (1.889 ns against 1.5 ns), and the resizer's repair
# left that wire alone; the stitch stage now groups those leaves by place, and this catches any
# other such net. The SRAM pins' 0.04 ns limit is sign-off's macro pin entry and left out here.
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set far_plan [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    if {[string match */u_macro/* $name]} continue
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    dict set far_plan [[$db_pin getNet] getName] [$db_pin getNet]
}

# SRAM outputs: the resizer does not buffer a net that an SRAM output drives (RSZ-2008), and in
# run D 39 Gram read pins drove up to 140 fF against their limit of 27.56 fF. Each SRAM output
# over 80% of that limit gets a buffer beside it, which legalization puts in the channel's rows:
# in run E two read pins that had stayed under the limit in the ECO ended at 28.7 and 29.2 fF
# once their nets were routed again and took a diode.
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    set net [get_nets -of_objects $pin]
    tee -variable net_report -quiet [list report_net -digits 5 [get_full_name $net]]
    if {[regexp {Total capacitance: ([\d.]+)} $net_report -> capacitance] && $capacitance > 0.8 * 0.02756} {
        lappend macro_pins [get_full_name $pin]
    }
}

# Gram write clocks
# The write data reaches each Gram macro at the end of the cycle, after the crossbar's forward
# multiplexers and bank adder. Where a bank's write pins miss setup on the extracted wires, the
# leaf buffer of its write clocks gets clkbuf_8 delay cells ahead of it, one for each 0.18 ns
# missing, as far as the write pins' hold slack and an arrival of 3.95 ns at the macros allow.
# Hold binds at ff, where a cell adds about 0.1 ns, and 0.1 ns of it is kept. The macros' write
# port captures only, so no path starts from these clock pins. In run G's second round bank 2's
# pins missed setup by 0.277 ns with their clock at 3.706 ns, and kept 0.269 ns of hold at ff
# and 0.89 ns at ss.
# From revision 2.1 each write clock pin is driven by its own clock gate, and the cells ahead of
# the gates (the bank's leaf, or a balance cell ahead of one gate) take the delay.
proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

set write_leaves [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $gram_master"] -filter "lib_pin_name == clk0"] {
    set gate [driver_of $pin]
    if {![string match *sdlclkp* [get_property $gate ref_name]]} {
        utl::error FLW 149 "[get_full_name $pin] is not driven by a clock gate"
    }
    dict lappend write_leaves [get_full_name [driver_of [get_pins [get_full_name $gate]/CLK]]] $pin
}
set write_pins [concat {*}[dict values $write_leaves]]
if {[llength $write_pins] != 8} {
    utl::error FLW 150 "expected 8 Gram write clock pins behind gates, found [llength $write_pins]"
}
utl::info FLW 151 "[llength $write_pins] Gram write clock pins behind [dict size $write_leaves] cells ahead of their gates"
set write_plan {}
dict for {leaf leaf_pins} $write_leaves {
    set setup 1e9
    set hold 1e9
    set arrival 0.0
    foreach clock_pin $leaf_pins {
        set macro [get_full_name [get_cells -of_objects $clock_pin]]
        set arrival [expr {max($arrival, [get_property $clock_pin arrival_max_rise])}]
        foreach pin [get_pins [list $macro/din0* $macro/addr0* $macro/csb0]] {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
    }
    if {$setup >= 0} continue
    set count [expr {min(int(ceil(-$setup / 0.18)), int(floor(($hold - 0.1) / 0.12)), int(floor((3.95 - $arrival) / 0.2)))}]
    utl::info FLW 148 [format "write clocks on %s: setup %.3f ns, hold %.3f ns, arrival %.3f ns, %d delay cells" \
        $leaf $setup $hold $arrival [expr {max($count, 0)}]]
    if {$count > 0} {
        lappend write_plan [list $leaf $count]
    }
}

# edits
set far_buffers 0
dict for {name net} $far_plan {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu 400]} {
            lappend far [sta_pin $iterm]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {![llength $far]} continue
    set x [expr {round(($dx + $sum_x / [llength $far]) / 2.0)}]
    set y [expr {round(($dy + $sum_y / [llength $far]) / 2.0)}]
    set buffer eco_${eco_out}_far_[incr far_buffers]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
}
utl::info FLW 142 "$far_buffers buffers halfway to far loads of nets over their slew limit"

# A buffer under one of the met4 bands that the reserved-track rule keeps free from a macro's halo
# up through the channel cannot be reached from above on met4, so it goes beside the band on the
# pin's side, 1 um clear. In release 2.0 the second round put gram_sram[2]'s dout1[20] buffer
# under a band, and the round's incremental route reached it with 523 um of met1 round the
# macro's corner.
set band_layer [[ord::get_db_tech] findLayer $rule_reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $band_layer} continue
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {![llength $bands]} {
    utl::error FLW 152 "no $rule_reserved_layer band obstruction in the database"
}
set buffer_width [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] getWidth]

set macro_buffers 0
set beside_bands 0
foreach name [lsort -unique $macro_pins] {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [ord::dbu_to_microns $buffer_width]
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {$x + $width + 1.0 <= $x0 || $x - 1.0 >= $x1 || $y < $y0 - 10.0 || $y > $y1 + 10.0} continue
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 - $width : $x1 + 1.0}]
        incr beside_bands
        break
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -location [list $x $y] \
        -buffer_name eco_${eco_out}_macro_[incr macro_buffers] -net_name eco_${eco_out}_macro_${macro_buffers}_net
}
utl::info FLW 94 "$macro_buffers SRAM output pins over 80% of their capacitance limit given a buffer, $beside_bands of them beside a reserved band"

set write_cells 0
foreach entry $write_plan {
    lassign $entry leaf count
    lassign [[$block findInst $leaf] getLocation] x y
    set load [get_pins $leaf/A]
    for {set cell 0} {$cell < $count} {incr cell} {
        set name eco_${eco_out}_write_clock_[incr write_cells]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list $load] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
        set load [get_pins $name/A]
    }
}

# The antenna diodes that come after this repair add to the loads of long nets: in run E they
# took 12 nets from under the slew limit to 1.553 and 1.638 ns against 1.5 ns, so the repair
# keeps a margin of 20% on slew and capacitance.
# The resizer can find a net whose global route misses one of its pins (RSZ-0074: run T's first
# round stopped on net2786, a reset fanout of 32 flops that the round's edits had not touched).
# Such a net's driver pin is connected again, which marks the net for the incremental global
# route to route again, the estimates and the extracted wires are read again, and the repair is
# run again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    set repair_log {}
    if {![catch {tee -variable repair_log {repair_design -slew_margin 20 -cap_margin 20}} message]} {
        puts -nonewline $repair_log
        break
    }
    puts -nonewline $repair_log
    if {$attempt > 3 || ![regexp {RSZ-0074[^\n]* net '([^']+)'} "$message $repair_log" -> bad_net]} {
        error $message
    }
    set net [$block findNet $bad_net]
    if {$net eq "NULL"} {
        set net [sta::sta_to_db_net [get_nets $bad_net]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error $message
    }
    $driver disconnect
    $driver connect $net
    utl::warn FLW 161 "design repair, attempt $attempt: net $bad_net routed again for its missing pin"
    estimate_parasitics -global_routing
    read_spef -corner ss $build_dir/${eco_out}_before_ss.spef
    read_spef -corner ff $build_dir/${eco_out}_before_ff.spef
}

# The setup margin covers what the new routes and the moves of resized cells take back: run D's
# first round repaired to -0.021 ns on its estimate and routed to -0.377 ns. A later round
# estimates its new nets by placement, and in runs F and G the second round routed 0.13 to
# 0.16 ns worse than it claimed, so it keeps that gap on top.
set setup_margin [expr {$eco_in eq "11_routed" ? 0.1 : 0.25}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
# Hold repair keeps 0.2 ns of setup slack on the paths it delays. Without it, release 1.2's worst
# setup path at ss (+0.003 ns) had a 1.176 ns hold buffer of the first round as its slowest stage.
repair_timing -hold -hold_margin 0.03 -setup_margin 0.2 -max_utilization 70

# Hold repair can leave a few endpoints (RSZ-0064). Each that is within 0.1 ns of a hold miss and
# has 1 ns of setup slack or more gets a delay cell of its own beside it, at most 50 a corner. The
# margin covers the port budgets, which sign-off counts from each mode's own mean clock arrival:
# scan_in[0] had +0.036 ns of hold at ss in the flow and -0.066 ns in sign-off (run D).
# The endpoints are all chosen before the first insertion, which leaves the timing paths that
# were found behind (a crash in run E's first attempt).
set hold_pins {}
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.1 \
            -group_path_count 50 -endpoint_path_count 1] {
        lappend hold_pins [get_full_name [get_property $path_end endpoint]]
    }
}
set chosen {}
foreach name [lsort -unique $hold_pins] {
    # An output port as an endpoint (gram_data[18] in run F's first attempt) is left to hold
    # repair, which buffers before the port.
    set pin [get_pins -quiet $name]
    if {$pin eq {}} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    # a delay cell takes up to 1 ns of setup at ss
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 1.0} continue
    lassign [[$db_pin getInst] getLocation] x y
    lappend chosen [list $name $x $y]
}
set left_hold 0
foreach entry $chosen {
    lassign $entry name x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list [get_pins $name]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_${eco_out}_hold_[incr left_hold] -net_name eco_${eco_out}_hold_${left_hold}_net
}
utl::info FLW 98 "$left_hold hold endpoints given a delay cell after hold repair"
# The cells that stay as they were are locked, so that legalization moves only new, resized and
# moved cells around them. A resized cell keeps its place and is legalized with the new ones:
# left locked, resized cells of run D's first ECO overlapped their neighbours 18 times.
# The router leaves its cells FIRM, which legalization passes over, so they are made PLACED
# first: in run N a buffer that the second round resized in place stayed FIRM over a tap cell,
# and the final stage's placement check failed.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
legalize $eco_out
report_corners ${eco_out}_claimed

# Every net on a new, resized or moved cell loses its wires and is routed again.
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        incr resized
    } elseif {[lindex [dict get $before $name] 1] ne [lindex $now 1]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -allow_congestion
set summary [format "%d cells added, %d resized, %d moved, %d removed, %d nets routed again, %d leaf-balance cells taken out or resized" \
    $added $resized $moved $removed [dict size $touched] [llength $taken]]
utl::info FLW 95 "ECO: $summary"
set handle [open $build_dir/reports/${eco_out}_changes.rpt w]
puts $handle $summary
close $handle

set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
# A route can stop with DRT-1231 on a pin of a net that the round did not touch. The stage then
# runs the round again with the pins that it named in ECO_TAKE_UP, whose nets lose their wires
# here and are routed with the rest.
if {[info exists ::env(ECO_TAKE_UP)]} {
    foreach pin [split [string trim $::env(ECO_TAKE_UP)] "\n"] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            utl::error FLW 157 "pin $pin of ECO_TAKE_UP not found"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            utl::info FLW 158 "[$net getName] of $pin taken up"
        }
    }
}

# The trunks' wiring is held. Trunk nets that this round changed are routed with the rest, and
# the trunk stage after the last round routes them again from met3.
# Trunk nets that an earlier round routed with the rest have wires below met3, which would be held
# too, so they lose their wires and are routed with the rest again. Held, they took 103 met1 shorts
# and spacing faults against the second round's cells and routes in run W, after 30 iterations.
set low_trunks 0
foreach net [trunk_nets] {
    if {[$net getWire] ne "NULL" && [low_shapes $net]} {
        odb::dbWire_destroy [$net getWire]
        incr low_trunks
    }
}
utl::info FLW 162 "$low_trunks trunk nets with wires below met3 from an earlier round taken up"
route_around_trunks -droute_end_iter $end_iteration -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
utl::info FLW 96 "ECO route: [drt::detailed_route_num_drvs] violations left"

# Rerouted long nets can break the antenna rule again: up to three rounds of diodes on the routed
# wires, with the nets of moved diodes routed again.
for {set round 1} {$round <= 3} {incr round} {
    if {![antenna_round ${eco_out}_antennas_$round 30 -droute_end_iter $end_iteration \
            -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1]} break
}
check_antennas -report_file $build_dir/reports/${eco_out}_antennas.rpt
save_stage $eco_out
