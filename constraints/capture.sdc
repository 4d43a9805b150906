# clocks
create_clock -name clk -period 50.0 [get_ports clk]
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

# scan capture: test mode puts the ring registers on clk and bypasses the reset synchronizers,
# and with scan_en low every flop takes its functional input, so the configuration and status
# crossings become same-clock paths through the ring clock mux and are timed like any other
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# tester environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, on the tester's budget
# Test mode bypasses both reset synchronizers, so the tester drives the resets like any other
# input and they are timed against clk, recovery and removal included.
set tester_inputs [get_ports {rst_n job_valid job_data[*] job_last est_valid est_data[*] est_tag[*] est_last resp_ready gram_req gram_addr[*] gram_release ring_rst_n ring_en ring_upd ring_din[*] scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set tester_outputs [all_outputs]
set_output_delay {*}$outside -max 20.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# slew limit
# The SRAM Liberty asks for 0.04 ns on the address and mask pins, which no cell meets at ss. The
# run-time copy of that view holds them to 0.5 ns, its limit for every other macro input, and the
# rest of the design keeps the 1.5 ns of the cell library.
set_max_transition 1.5 [current_design]
