set design burgee_smg
set threads 8
set supply_net VDD
set ground_net VSS

# outline
set target_utilization 0.44
set utilization_tolerance 0.005
set aspect_ratio 1.5
set aspect_tolerance 0.01
set core_margin_x 11.04
set core_margin_y 10.88
# The outline is frozen for the closure work at the core that the sizing rounds gave in run C
# (die 2,963.32 x 1,982.88 um). Rows added in the Gram channels bring taps that would otherwise
# grow it. An empty list sizes the core from the target utilization again.
set core_outline {2941.24 1961.12}

# macros
set response_master sky130_sram_2kbyte_1rw1r_32x512_8
set gram_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_halo 10.0
set west_strip 240.0
set response_channel 80.0
set gram_row_gap_min 60.0
# The two Gram columns stand 160 um apart, and the channel between them keeps its rows for the
# banks' read-modify-write logic (revision 2.0). With the west column mirrored, both macros'
# write and read pins face that channel. An empty edge band spaces the rows evenly; candidate B
# of revision 2.0 set it to 40 um to widen the row channels.
set gram_column_gap 160.0
set gram_edge_band {}
set east_strip 120.0
set gram_route_strip 30.0

# Top edges sit 0.8 um above a multiple of the 6.9 um routing cell, which routed cleanly where
# 2.5 and 3.6 um overflowed at the macro pins.
set gcell_pitch 6.9
set macro_top_offset 0.8

# The lower response macro's read pins face up into the channel. With its top edge 0.96 um above
# a routing-cell boundary global routing overflowed by 54 along the edge, and by 27 at 1.18 um
# below one; at 0.8 um below it routed with none. The macro may rise by up to one routing cell
# to find such a place on the met3 track grid.
set response_top_gap 0.6

# orientation of each macro, by its place in the floorplan
set response_orients {R0 MX}
set gram_orients {MY R0}

# ports, edge by edge, in the order of the interface table
set pin_edges {
    west {clk rst_n job_valid job_ready job_data job_last job_err est_valid est_ready est_data est_tag est_last}
    east {resp_valid resp_ready resp_data resp_last resp_tag gram_req gram_addr gram_ack gram_data gram_valid gram_page gram_tag gram_release}
    north {ring_clk ring_rst_n ring_en ring_upd ring_din ring_dout}
    south {test_mode scan_en scan_in scan_out}
}
set pin_layers {west met3 east met3 north met2 south met2}
set clock_pins {clk ring_clk}
# A clock port on met2 leaves its via below met3, the trunk layers. ring_clk takes met4, which runs
# to the north edge, on the nearest met4 track outside the reserved groups.
set clock_pin_layers {ring_clk met4}
set pin_pitch_tracks 12

# placement
set place_density 0.30
set tap_distance 14

# Cells that no stage may insert or resize to: the probe cells' and low-power cells' supply
# pins are not on the row rails, and enable flops become the slow sedfxtp at scan replacement.
set dont_use_cells {sky130_fd_sc_hd__*lpflow* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf*}
