source flow/corners.tcl
source flow/trunk.tcl
open_corners 13_clock
apply_routing_rules
apply_padding

reroute_trunks 14_trunks $build_dir/reports/13_eco_drc.rpt -droute_end_iter 30 \
    -output_drc $build_dir/reports/14_trunks_drc.rpt -verbose 1
save_stage 14_trunks
