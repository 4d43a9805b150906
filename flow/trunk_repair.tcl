source flow/corners.tcl
source flow/trunk.tcl
open_corners 13_eco
apply_routing_rules
apply_padding

# The trunk nets are routed again from met3 around the rest, which covers those that the ECO
# rounds changed or left unrouted.
route_trunks_alone 14_trunks -droute_end_iter 30 -output_drc $build_dir/reports/14_trunks_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/14_trunks_antennas.rpt
save_stage 14_trunks
