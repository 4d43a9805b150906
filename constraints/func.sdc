# clocks
create_clock -name clk -period 13.02 [get_ports clk]
create_clock -name ring_clk -period 52.08 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the derate of the cells
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# functional mode holds test, scan shift and the ring controls, which only the ring mode exercises
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports ring_en]
set_case_analysis 0 [get_ports ring_upd]

# board environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# slot job, estimates and response stream
set stream_inputs [get_ports {job_valid job_data[*] job_last est_valid est_data[*] est_tag[*] est_last resp_ready}]
set_input_delay {*}$outside -max 5.2 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set stream_outputs [get_ports {job_ready job_err est_ready resp_valid resp_data[*] resp_last resp_tag[*]}]
set_output_delay {*}$outside -max 6.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# gram read port
set gram_inputs [get_ports {gram_req gram_addr[*] gram_release}]
set_input_delay {*}$outside -max 6.5 $gram_inputs
set_input_delay {*}$outside -min 0.0 $gram_inputs
set gram_outputs [get_ports {gram_ack gram_data[*] gram_valid gram_page gram_tag[*]}]
set_output_delay {*}$outside -max 7.0 $gram_outputs
set_output_delay {*}$outside -min 0.0 $gram_outputs

# scan chain ends
set_input_delay {*}$outside -max 5.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# configuration ring
set_input_delay {*}$ring_outside -max 23.0 [get_ports {ring_din[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_din[*]}]
set_output_delay {*}$ring_outside -max 23.0 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_dout[*]}]

# both resets assert asynchronously and release through two-stage synchronizers, so only the
# path to the synchronizers and reset pins is bounded, and removal is left to the synchronizers
set_max_delay 13.02 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
if {![info exists ::flow_test_hold]} {
    # The layout flow leaves these out, so that its hold repair sees the removal that test mode
    # times against clk: rst_n into the reset synchronizer, which test mode bypasses, and
    # ring_rst_n into the ring registers, which test mode clocks from clk.
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# clk and ring_clk are asynchronous and meet only at the toggle synchronizers and the
# configuration and status words that those toggles qualify, so the crossings are bounded to
# one core period and have no hold relation
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# slew limit
# The SRAM Liberty asks for 0.04 ns on the address and mask pins, which no cell meets at ss. The
# run-time copy of that view holds them to 0.5 ns, its limit for every other macro input, and the
# rest of the design keeps the 1.5 ns of the cell library.
set_max_transition 1.5 [current_design]
