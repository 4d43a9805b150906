source flow/corners.tcl
open_corners 9_cts
apply_routing_rules
apply_padding

# Clock nets keep the default rule. Double spacing on met3 and met4 overflowed global routing
# whether it was given to every clock net, to the 536 trunk nets alone or to the 1,378 leaf and
# branch nets alone, and the router then dropped the rule net by net; without it the tree
# stage's database routed with no overflow.

# Capacity kept back for the detailed router on the two lower layers, which the cell pins and
# the rails already crowd. met4 has a quarter of its tracks reserved and met3 carries the Gram
# buses through the row channels, so both keep their full capacity.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/10_congestion.rpt \
    -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners 10_grouted_first

# timing on global-route parasitics
# The repairs run outside an incremental session. Inside one, repair_design ran for over 25
# minutes without finishing its first pass; the resizer routes the nets it changes itself.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_utilization 70
global_route -start_incremental -allow_congestion
apply_padding
legalize 10_repair
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners 10_grouted_repair

# antennas
# The diodes are legalized without the padding, so the cells are legalized again and the nets
# that moved are routed again. After antenna repair the resizer stops with EST-0104 in this
# session, whatever the order, so the diodes' load is repaired at the start of the next stage.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental -allow_congestion
apply_padding
legalize 10_antennas
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $build_dir/reports/10_antennas.rpt

estimate_parasitics -global_routing
report_corners 10_grouted
save_stage 10_grouted
