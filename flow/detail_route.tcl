source flow/corners.tcl
open_corners 10_grouted

# Antennas are repaired once, after global routing, and only checked here.
apply_routing_rules
detailed_route -output_drc $build_dir/reports/11_route_drc.rpt -output_maze $build_dir/reports/11_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/11_antennas.rpt
save_stage 11_routed
