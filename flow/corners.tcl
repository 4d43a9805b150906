source flow/open.tcl

# The SRAMs have a typical view only, which serves both corners.
proc open_corners {name {tree_built 1}} {
    global platform_slow_lib platform_fast_lib platform_sram_libs platform_rc build_dir
    # trial runs read and write elsewhere
    if {[info exists ::env(BUILD_IN)]} {
        read_db $::env(BUILD_IN)/$name.odb
    } else {
        read_db $build_dir/$name.odb
    }
    if {[info exists ::env(BUILD_OUT)]} {
        set build_dir $::env(BUILD_OUT)
        file mkdir $build_dir/reports
    }
    define_corners ss ff
    read_liberty -corner ss $platform_slow_lib
    read_liberty -corner ff $platform_fast_lib
    foreach lib $platform_sram_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
    set ::clock_tree_built $tree_built
    if {$tree_built} {
        set ::flow_test_hold 1
    }
    read_sdc constraints/func.sdc
    data_limits
    if {$tree_built} {
        free_test_controls
    }
    source $platform_rc
    apply_layer_rc ss {-corner ss}
    apply_layer_rc ff {-corner ff}
    bar_cells
}

# Repair after the tree also covers scan shift and capture, where the ring registers run on clk
# and the configuration and status crossings become same-clock paths, so the test controls are
# left free. Sign-off holds them by case analysis in each mode. The ring controls are freed too:
# held at 0, ring_en closes the ring registers' input mux, and run C's hold repair never saw
# ring_din, which missed hold by 0.914 ns at ss in shift and capture.
# In shift and capture the tester drives the ring's inputs and ring_rst_n against clk, and the ring
# registers see clk late through the ring clock mux, so those ports also get capture mode's hold
# budget on clk for hold repair. Their setup stays on ring_clk's budgets, which the tester's
# 50 ns period covers. rst_n gets the same hold budget: test mode bypasses the reset
# synchronizer, and its flops then check removal from rst_n against their late clock (run C:
# -0.538 ns at ss in shift and capture, with no repair in the flow).
proc free_test_controls {} {
    unset_case_analysis [get_ports {test_mode scan_en ring_en ring_upd}]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [get_ports {ring_din[*] ring_en ring_upd ring_rst_n rst_n}]
    set_false_path -setup -from [get_ports {ring_din[*] ring_en ring_upd}] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -to [get_ports {ring_dout[*]}]
}

# Setup and hold at both corners in func, with whatever parasitics the stage has loaded.
proc report_corners {name} {
    global build_dir
    set report $build_dir/reports/$name.rpt
    set handle [open $report w]
    set line {}
    foreach corner {ss ff} {
        set figures {}
        foreach side {max min} check {setup hold} {
            set wns [sta::worst_slack -corner $corner -$side]
            set tns [sta::total_negative_slack -corner $corner -$side]
            puts $handle [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
            lappend figures [format "%s %.3f/%.3f" $check $wns $tns]
        }
        lappend line "$corner [join $figures {, }]"
    }
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    close $handle
    foreach corner {ss ff} {
        tee -append -file $report -quiet [list report_checks -path_delay max -corner $corner -group_path_count 10 -format end]
        tee -append -file $report -quiet [list report_checks -path_delay min -corner $corner -group_path_count 10 -format end]
    }
    tee -append -file $report -quiet {report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 3}
    tee -append -file $report -quiet {report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 3}
    tee -append -file $report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -append -file $report -quiet {report_design_area}
    utl::info FLW 40 "$name: WNS/TNS (ns) [join $line {; }]"
}
