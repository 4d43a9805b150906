read_liberty $::env(RING_LIBERTY)
read_verilog $::env(RING_NETLIST)
link_design cfg_ring

# No clocks are defined, so the clock pins see the slew of the clock multiplexer and the input
# transition rather than an ideal edge. There are no parasitics: every interconnect is zero.
set_input_transition 0.1 [all_inputs]
write_sdf -divider . -digits 4 -include_typ -no_timestamp $::env(RING_SDF)
