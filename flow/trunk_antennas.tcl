source flow/corners.tcl
source flow/trunk.tcl
source flow/antennas.tcl

# One antenna round a session. Rounds run after the trunk stage's route in its own session
# (7e5cc2b) left two nets sharing met4 shapes on a reserved group, 137 trunk shapes below met3
# and an unrouted trunk net, so each round's route is the first of its session here.
foreach variable {ANTENNA_IN ANTENNA_ROUND} {
    if {![info exists ::env($variable)]} {
        utl::error FLW 155 "$variable is not set"
    }
}
set round $::env(ANTENNA_ROUND)
set out 14_antennas_$round
open_corners $::env(ANTENNA_IN)
apply_routing_rules
apply_padding

# Only nets over the rule get diodes here. With the ECO's ratio margin of 30% two trunk nets
# of run I under the rule got one too, which took up their wires, and the router then took
# them from met1.
# The trunk nets that have wires are held in this session's route from before the repair, so a
# trunk net whose wires the repair takes up stays unrouted here, and the next two sessions route
# it from met3 (flow/antenna_trunks.tcl) and the nets over its cells around it
# (flow/antenna_trunks_rest.tcl). Held from after the repair (run N), clk_tap_west_1, which took
# diodes in the first round, was routed with the rest from met1 and kept 6 shapes below met3.
set held_trunks {}
foreach net [trunk_nets] {
    if {[$net getWire] ne "NULL"} {
        lappend held_trunks [$net getName]
    }
}
forget_access_points
set left 0
if {[antenna_round $out 0 -droute_end_iter 30 -output_drc $build_dir/reports/${out}_drc.rpt -verbose 1]} {
    set left [check_antennas -report_file $build_dir/reports/$out.rpt]
}
set unrouted {}
foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set handle [open $build_dir/reports/$out.trunks w]
foreach name $unrouted {
    puts $handle $name
}
close $handle
utl::info FLW 345 "$out: [llength $unrouted] trunk nets left unrouted for the route from met3"
set handle [open $build_dir/reports/$out.left w]
puts $handle $left
close $handle
utl::info FLW 156 "$out: $left nets over the antenna rule"
save_stage $out
