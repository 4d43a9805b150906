source flow/corners.tcl
source flow/trunk.tcl
open_corners 14_trunks
apply_routing_rules
apply_padding

route_around_trunks -droute_end_iter 30 -output_drc $build_dir/reports/14_route_drc.rpt -verbose 1
utl::info FLW 154 "nets around the rerouted trunks: [drt::detailed_route_num_drvs] violations left"

check_antennas -report_file $build_dir/reports/14_routed_antennas.rpt
save_stage 14_routed
