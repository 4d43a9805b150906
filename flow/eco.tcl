source flow/corners.tcl
open_corners 11_routed
apply_routing_rules
apply_padding

set block [ord::get_db_block]
set spef $build_dir/12_eco_before.spef

# Extraction runs in a session of its own, because it drops the router's patches from the
# wires in memory, and the detailed router then reads the wires it left as non-orthogonal.
if {[info exists ::env(ECO_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $spef
    exit
}

# timing on the routed wires
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
read_spef -corner ff $spef
report_corners 12_eco_before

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
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70
# A resized cell keeps its place and its lock, so it is unlocked here and legalized around the
# others. Left locked, 17 resized cells of run D's first ECO overlapped their neighbours.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && \
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
legalize 12_eco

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
set handle [open $build_dir/reports/12_eco_changes.rpt w]
puts $handle $summary
close $handle

set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
detailed_route -droute_end_iter $end_iteration -output_drc $build_dir/reports/12_eco_drc.rpt -verbose 1
utl::info FLW 96 "ECO route: [drt::detailed_route_num_drvs] violations left"

# Rerouted long nets can break the antenna rule again, so diodes are added on the routed wires
# and the touched nets routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $build_dir/reports/12_eco_antennas.rpt] == 0} break
    # The new diodes are placed without the padding: they alone are legalized, around the
    # cells that were there before, which are locked.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    legalize 12_eco_antennas_$round
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_route -droute_end_iter $end_iteration -output_drc $build_dir/reports/12_eco_drc.rpt -verbose 1
    utl::info FLW 97 "ECO antenna round $round: [drt::detailed_route_num_drvs] violations left"
}
check_antennas -report_file $build_dir/reports/12_eco_antennas.rpt
save_stage 12_eco
