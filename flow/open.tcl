source flow/settings.tcl
source build/platform/sky130hd/rules.tcl
set_thread_count $threads
set build_dir build/flow
file mkdir $build_dir/reports

proc read_views {} {
    global platform_tech_lef platform_cell_lef platform_sram_lefs platform_slow_lib platform_sram_libs
    read_lef $platform_tech_lef
    read_lef $platform_cell_lef
    foreach lef $platform_sram_lefs {
        read_lef $lef
    }
    read_liberty $platform_slow_lib
    foreach lib $platform_sram_libs {
        read_liberty $lib
    }
}

proc read_timing_setup {} {
    global platform_rc
    read_sdc constraints/func.sdc
    data_limits
    source $platform_rc
    apply_layer_rc ss
    bar_cells
}

# The platform's layer parasitics are typical values; sign-off extracts with the kit's rules for
# each corner, and at those values run J lost 0.31 ns of setup at ss from global route to its
# first extraction. The estimates take each corner's own values, fitted to that extraction.
source flow/layer_rc.tcl

# On run M's routed database the extraction gave 0.857 of the estimator's wire capacitance over
# 3,869 sampled nets (scripts/estimate_check.tcl), so the fitted capacitance is scaled by that
# ratio. With the fit alone, setup at ss read 0.38 ns better at the first extraction than at the
# routing stage's global route; with the scale (run N) 0.04 ns worse.
set estimate_capacitance_scale 0.857

proc apply_layer_rc {corner {scope {}}} {
    global layer_rc estimate_capacitance_scale
    dict for {layer values} [dict get $layer_rc $corner] {
        lassign $values capacitance resistance
        set capacitance [expr {$capacitance * $estimate_capacitance_scale}]
        set_layer_rc {*}$scope -layer $layer -capacitance $capacitance -resistance $resistance
    }
    set_wire_rc {*}$scope -signal -layer met1
    set_wire_rc {*}$scope -clock -layer met3
}

# Repair holds data nets to 0.8 ns of transition, a sixteenth of the 13.02 ns period, and to
# 32 loads, where the sign-off constraints keep the library's 1.5 ns. Run G's worst setup paths
# at ss held single stages of 1.670 and 1.365 ns and a 0.93 ns transition at a clock-gate enable.
proc data_limits {} {
    set_max_transition 0.8 [current_design]
    set_max_fanout 32 [current_design]
}

# Every stage that inserts or resizes cells reads the library through here or open_corners.
proc bar_cells {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

proc open_stage {name} {
    global platform_slow_lib platform_sram_libs build_dir
    read_db $build_dir/$name.odb
    read_liberty $platform_slow_lib
    foreach lib $platform_sram_libs {
        read_liberty $lib
    }
    read_timing_setup
}

# New buffers and resized cells take their supplies here.
proc save_stage {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
}

# Timing at ss with the SRAMs' run-time view, func mode, placement parasitics where cells are placed.
proc report_stage {name} {
    global build_dir
    estimate_parasitics -placement
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set report $build_dir/reports/$name.rpt
    set handle [open $report w]
    puts $handle [format "wns %.3f\ntns %.3f" $wns $tns]
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    close $handle
    tee -append -file $report -quiet {report_checks -path_delay max -group_path_count 20 -format end}
    tee -append -file $report -quiet {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
    tee -append -file $report -quiet {report_design_area}
    utl::info FLW 1 [format "%s: func at ss, WNS %.3f ns, TNS %.3f ns" $name $wns $tns]
}

# Legalization with its displacement logged, largest and mean over the cells that moved.
proc legalize {name args} {
    global build_dir
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement {*}$args
    set units [$block getDbUnitsPerMicron]
    set moved 0
    set total 0.0
    set largest 0.0
    set worst {}
    dict for {inst location} $before {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
        if {$distance == 0.0} continue
        incr moved
        set total [expr {$total + $distance}]
        if {$distance > $largest} {
            set largest $distance
            set worst [$inst getName]
        }
    }
    set mean [expr {$moved ? $total / $moved : 0.0}]
    set line [format "%s: %d cells moved, mean %.2f um, largest %.2f um (%s)" $name $moved $mean $largest $worst]
    set handle [open $build_dir/reports/legalize_$name.rpt w]
    puts $handle $line
    close $handle
    utl::info FLW 2 $line
}
