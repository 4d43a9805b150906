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
set left 0
if {[antenna_round $out 0 -droute_end_iter 30 -output_drc $build_dir/reports/${out}_drc.rpt -verbose 1]} {
    set left [check_antennas -report_file $build_dir/reports/$out.rpt]
}
set handle [open $build_dir/reports/$out.left w]
puts $handle $left
close $handle
utl::info FLW 156 "$out: $left nets over the antenna rule"
save_stage $out
