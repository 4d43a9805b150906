source flow/corners.tcl
open_corners 10_grouted

# Antennas are repaired once, after global routing, and only checked here. The router stops
# after its fourth pass. With the overflow that global routing leaves, its first pass left
# 11,553 violations at half way and took about 25 minutes, and the later passes clear them
# slowly, so the stage is bounded in time.
apply_routing_rules
detailed_route -droute_end_iter 4 -output_drc $build_dir/reports/11_route_drc.rpt -output_maze $build_dir/reports/11_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/11_antennas.rpt
save_stage 11_routed
