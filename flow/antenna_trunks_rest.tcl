source flow/corners.tcl
source flow/trunk.tcl

# The signal nets that flow/antenna_trunks.tcl took up are routed around the held trunk nets in a
# session of their own, and the antenna rule is counted again for the round.
if {![info exists ::env(ANTENNA_IN)]} {
    utl::error FLW 347 "ANTENNA_IN is not set"
}
set in $::env(ANTENNA_IN)
open_corners ${in}_trunks
apply_routing_rules
apply_padding

route_around_trunks -droute_end_iter 30 -output_drc $build_dir/reports/${in}_rest_drc.rpt -verbose 1
utl::info FLW 348 "${in}_rest: nets around the rerouted trunks, [drt::detailed_route_num_drvs] violations left"
set unrouted 0
foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    utl::error FLW 349 "${in}_rest: $unrouted trunk nets unrouted"
}
set left [check_antennas -report_file $build_dir/reports/${in}_rest.rpt]
set handle [open $build_dir/reports/${in}_rest.left w]
puts $handle $left
close $handle
utl::info FLW 350 "${in}_rest: $left nets over the antenna rule"
save_stage ${in}_rest
