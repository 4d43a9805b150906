# One round of diodes on routed wires, returning 0 when no net breaks the rule. New diodes come
# FIRM on a routed database and legalization passes over those (96 padding faults in run D), so
# they are made PLACED and legalized alone among locked cells. A moved diode takes its net's
# wires with it; without the incremental global route the router stopped with DRT-0352 (run E).
# The repair takes up the wires of every net that it gives a diode.
proc antenna_round {label margin args} {
    global build_dir
    set block [ord::get_db_block]
    if {[check_antennas -report_file $build_dir/reports/${label}_before.rpt] == 0} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $margin
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            $inst setPlacementStatus PLACED
        }
    }
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental -allow_congestion
    legalize $label
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                # the antenna repair may have taken the wires already
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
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
    utl::info FLW 93 "$label: $rerouted nets of moved diodes routed again"
    route_around_trunks {*}$args
    utl::info FLW 97 "$label: [drt::detailed_route_num_drvs] violations left"
    return 1
}
