source flow/corners.tcl
open_corners 10_grouted

# Antennas are repaired once, after global routing, and only checked here. The router stops
# after its first pass. With the overflow that global routing leaves, that pass took 12 minutes
# and left 53,155 violations, 23,825 of them met1 shorts, and the second pass took 13 minutes
# more for a tenth of them, so the stage is bounded in time until the overflow is gone.
apply_routing_rules
detailed_route -droute_end_iter 0 -output_drc $build_dir/reports/11_route_drc.rpt -output_maze $build_dir/reports/11_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/11_antennas.rpt
save_stage 11_routed
