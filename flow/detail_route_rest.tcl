source flow/corners.tcl
source flow/trunk.tcl
open_corners 11_trunks
apply_routing_rules
apply_padding

set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
route_around_trunks -droute_end_iter $end_iteration -output_drc $build_dir/reports/11_route_drc.rpt \
    -output_maze $build_dir/reports/11_maze.log -drc_report_iter_step 5 -verbose 1
utl::info FLW 81 "detailed route: [drt::detailed_route_num_drvs] violations left"

check_antennas -report_file $build_dir/reports/11_antennas.rpt
save_stage 11_routed
