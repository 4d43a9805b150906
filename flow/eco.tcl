source flow/corners.tcl
source flow/extract.tcl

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
if {[info exists ::env(ECO_EXTRACT)]} {
    foreach corner {ss ff} rules [corner_rules] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/${eco_out}_before_$corner.spef
    }
    exit
}

# timing on the routed wires
set_propagated_clock [all_clocks]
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

# The cells that stay are locked, so that legalization moves only new and resized cells.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin 5 -cap_margin 5

# The resizer does not buffer a net that an SRAM output drives (RSZ-2008), and in run D 39 Gram
# read pins drove up to 140 fF against their limit of 27.56 fF. Each SRAM output pin over its
# capacitance limit gets a buffer beside it, which legalization puts in the channel's rows.
set report $build_dir/reports/${eco_out}_macro_capacitance.rpt
tee -file $report -quiet {report_check_types -max_capacitance -violators}
set handle [open $report]
set macro_pins {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+/u_macro/dout\d\[\d+\])\s+\S+\s+\S+\s+-} $line -> name]} {
        lappend macro_pins $name
    }
}
close $handle
set macro_buffers 0
foreach name [lsort -unique $macro_pins] {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -location [list $x $y] \
        -buffer_name eco_${eco_out}_macro_[incr macro_buffers] -net_name eco_${eco_out}_macro_${macro_buffers}_net
}
utl::info FLW 94 "$macro_buffers SRAM output pins over their capacitance limit given a buffer"
# The setup margin covers what the new routes and the moves of resized cells take back: run D's
# first round repaired to -0.021 ns on its estimate and routed to -0.377 ns.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70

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
    set pin [get_pins $name]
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
# A resized cell keeps its place and its lock, so it is unlocked here and legalized around the
# others. Left locked, 17 resized cells of run D's first ECO overlapped their neighbours.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && \
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
legalize $eco_out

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
set summary [format "%d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
    $added $resized $moved $removed [dict size $touched]]
utl::info FLW 95 "ECO: $summary"
set handle [open $build_dir/reports/${eco_out}_changes.rpt w]
puts $handle $summary
close $handle

set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
detailed_route -droute_end_iter $end_iteration -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
utl::info FLW 96 "ECO route: [drt::detailed_route_num_drvs] violations left"

# Rerouted long nets can break the antenna rule again, so diodes are added on the routed wires
# and the touched nets routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $build_dir/reports/${eco_out}_antennas.rpt] == 0} break
    # The new diodes are placed without the padding: they alone are legalized, around the
    # cells that were there before, which are locked.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    # On a routed database the new diodes come FIRM, which legalization passes over: in run D
    # the rule check found 96 padding violations beside them.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            $inst setPlacementStatus PLACED
        }
    }
    # A diode that legalization moves takes its net's wires with it, and the net is routed
    # again. Without the incremental global route around the move, the router stopped with
    # DRT-0352 (congested guides) in run E's first attempt.
    set placed [snapshot]
    global_route -start_incremental -allow_congestion
    legalize ${eco_out}_antennas_$round
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental -allow_congestion
    utl::info FLW 93 "ECO antenna round $round: $rerouted nets of moved diodes routed again"
    detailed_route -droute_end_iter $end_iteration -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
    utl::info FLW 97 "ECO antenna round $round: [drt::detailed_route_num_drvs] violations left"
}
check_antennas -report_file $build_dir/reports/${eco_out}_antennas.rpt
save_stage $eco_out
