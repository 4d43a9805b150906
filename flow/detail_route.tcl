source flow/corners.tcl
open_corners 10_grouted
apply_routing_rules
apply_padding

# timing with the diodes
# The antenna diodes load the long nets, and the Gram read data's half-cycle paths from the
# macros' falling edge lost 0.75 ns to them. The design is routed globally again in this
# session and timing repaired once more, so that routing starts close to closure.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/11_congestion.rpt -allow_congestion \
    -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# Rebuffering from the Gram macros' read pins stops the resizer here with RSZ-2008 (no wire step
# options), so this pass sizes and clones only.
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffering
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_utilization 70
global_route -start_incremental -allow_congestion
legalize 11_repair
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners 11_before_route

# antennas on this session's routes
# The global route above is not the one that the routing stage placed its diodes for: in run C
# 280 nets broke the antenna rule after detailed routing. Diodes are added once more for the
# routes that the detailed router follows. No resizer command follows in this session.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental -allow_congestion
legalize 11_antennas
global_route -end_incremental -allow_congestion
check_antennas -report_file $build_dir/reports/11_antennas_before.rpt

# The clock trunks are routed here, alone, and the rest in a session of its own.
# One call, bounded at 30 iterations. The router logs its violations after every iteration;
# a second call in the same session starts its schedule again from the first iteration's rip-up,
# so the bound is the stop, and the counts go to the stage report. DR_END_ITER sets a lower
# bound for a run that must end in a given time.
source flow/trunk.tcl
set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
route_trunks_alone 11_trunks [trunk_nets] -droute_end_iter $end_iteration -output_drc $build_dir/reports/11_trunks_drc.rpt -verbose 1
save_stage 11_trunks
