source flow/corners.tcl
source flow/trunk.tcl

# After an antenna round whose repair took up a trunk net's wires, those trunk nets and the trunk
# nets beside their cells are routed again alone from met3, with the signal nets over the cells
# of all of them taken up. The route is the only one of its session (flow/trunk.tcl,
# route_trunks_alone). The trunk stage after the ECO rounds follows trunk neighbours to the end
# (flow/trunk.tcl, reroute_trunks), which took up all 1,450 trunk nets and 8,727 signal nets for
# the one trunk net of the first antenna round in a trial of this session on run O's database:
# the route of those signal nets then broke the antenna rule on 16 nets, and the next round's
# diodes took another trunk net's wires. Here the neighbours are followed one step.
if {![info exists ::env(ANTENNA_IN)]} {
    utl::error FLW 346 "ANTENNA_IN is not set"
}
set in $::env(ANTENNA_IN)
open_corners $in
apply_routing_rules
apply_padding

set block [ord::get_db_block]
set handle [open $build_dir/reports/$in.trunks]
set names [split [string trim [read $handle]] "\n"]
close $handle
set trunk_names [dict create]
foreach net [trunk_nets] {
    dict set trunk_names [$net getName] 1
}
set chosen {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $trunk_names $name]} {
        utl::error FLW 361 "$name of $in.trunks is not a trunk net"
    }
    lappend chosen $net
}
foreach net [neighbour_nets $chosen 1.0] {
    if {[dict exists $trunk_names [$net getName]] && [lsearch -exact $chosen $net] < 0} {
        lappend chosen $net
    }
}
set taken {}
foreach net [neighbour_nets $chosen 1.0] {
    if {![dict exists $trunk_names [$net getName]]} {
        lappend taken $net
    }
}
foreach net [concat $chosen $taken] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 362 "${in}_trunks: [llength $chosen] trunk nets to route again from met3 ([llength $names] without wires), [llength $taken] signal nets over their cells taken up"
route_trunks_alone ${in}_trunks $chosen -droute_end_iter 30 -output_drc $build_dir/reports/${in}_trunks_drc.rpt -verbose 1
set low 0
foreach net [trunk_nets] {
    incr low [low_shapes $net]
}
utl::info FLW 363 "${in}_trunks: $low trunk shapes below met3 outside their cells"
save_stage ${in}_trunks
