source flow/corners.tcl
source flow/trunk.tcl

# The router's own check over the whole routed database, after the read-net stage, and a route
# of the signal nets that it names. Each route session counts only the faults of the nets that it
# routes, and the trunk and antenna sessions hold the others as fixed wiring: in run X a met3
# spacing fault between a signal net (net569) and a trunk net (crossbar bank 2's add-stage gate
# output) was left by a session that reported 0 violations, and only the sign-off command's
# routing check found it. The signal nets named here lose their wires and are routed again
# around the held trunk nets; a fault between two trunk nets, or one that the route leaves, stops
# the flow.
set in 15_nets
set out 15_checked
open_corners $in
apply_routing_rules
apply_padding
set block [ord::get_db_block]

# Faults between two nets, as the router's check names them. A marker on one net alone (a
# spacing or minimum-step fault among the shapes of one net and its pins, the "NS Metal" markers
# on li1 inside cells) is left out: run X's final database had 38 of them and no route changes
# them.
proc faulted_nets {report} {
    set nets [dict create]
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set named [dict create]
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} {
                dict set named [string range $source 4 end] 1
            }
        }
        if {[dict size $named] < 2} continue
        incr count
        foreach name [dict keys $named] {
            dict set nets $name 1
        }
    }
    close $handle
    return [list $count [dict keys $nets]]
}

set report $build_dir/reports/${out}_before.rpt
drt::check_drc -output_file $report
lassign [faulted_nets $report] count names
utl::info FLW 176 "$in: $count faults between nets in the router's check, on [llength $names] nets"

set trunk_names [dict create]
foreach net [trunk_nets] {
    dict set trunk_names [$net getName] 1
}
set taken {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 177 "$name of the router's check not found"
    }
    if {![dict exists $trunk_names $name] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend taken $net
    }
}
if {$count && ![llength $taken]} {
    utl::error FLW 178 "$in: $count faults between nets in the router's check and no signal net among them"
}

if {[llength $taken]} {
    global_route -start_incremental -allow_congestion
    foreach net $taken {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    route_around_trunks -droute_end_iter 30 -output_drc $build_dir/reports/${out}_drc.rpt -verbose 1
    utl::info FLW 179 "$out: [llength $taken] signal nets routed again ([join [lmap net $taken {$net getName}] {, }]), [drt::detailed_route_num_drvs] violations left"

    set report $build_dir/reports/${out}_after.rpt
    drt::check_drc -output_file $report
    lassign [faulted_nets $report] count names
    if {$count} {
        utl::error FLW 180 "$out: $count faults between nets left in the router's check, on [join $names {, }]"
    }
    set left [check_antennas -report_file $build_dir/reports/${out}_antennas.rpt]
    if {$left} {
        utl::error FLW 181 "$out: $left nets over the antenna rule after the route"
    }
}
utl::info FLW 182 "$out: 0 faults between nets in the router's check"
save_stage $out
