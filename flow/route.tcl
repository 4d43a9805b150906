source flow/corners.tcl
open_corners 9_cts
apply_routing_rules
apply_padding

# Capacity kept back for the detailed router on the two lower layers, which the cell pins and
# the rails already crowd. met4 has a quarter of its tracks reserved and met3 carries the Gram
# buses through the row channels, so both keep their full capacity. These settings routed the
# placed design with no overflow.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/10_congestion.rpt \
    -allow_congestion -verbose

# No repair here. The overflow left after the congestion iterations sends some nets on long
# detours (0.6 to 1.0 pF), and repair on those parasitics ran for 16 minutes and then stopped the
# incremental route on congestion. Timing is repaired after detailed routing instead.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners 10_grouted_first

# antennas
# The diodes are legalized without the padding, so the cells are legalized again and the nets
# that moved are routed again.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental -allow_congestion
apply_padding
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $build_dir/reports/10_antennas.rpt

estimate_parasitics -global_routing
report_corners 10_grouted
save_stage 10_grouted
