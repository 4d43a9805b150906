source flow/corners.tcl
source flow/trunk.tcl
source flow/extract.tcl

# Clock balance on the second ECO round's routed database, ahead of the trunk stage, which routes
# the changed trunk nets again from met3 and the nets over their cells around them.
#
# The tree is balanced on placement estimates. On the extracted wires some branches come early,
# most of all the Gram banks and the Gram port's result on the east strip, whose trunk is faster
# extracted than estimated (0.709 ns of skew at ss on run Y's second-round database, 0.701 ns in
# the clock check of its final database, against 0.7 ns). The stage slows each early subtree by
# stepping its topmost clock buffer through smaller drives and then delay cells, until the
# subtree's earliest register is within the aimed skew of the latest register of all, and keeps
# a step only while the subtree stays below the latest and the paths at its registers keep their
# setup and hold margins.
#
# The stage runs twice. With CLOCK_BALANCE_EXTRACT=1 it extracts the wires at both corners and
# writes them; the second session reads them and makes the edits. Extraction drops the router's
# patches from the wires in memory, and a database saved after it in the same session left
# non-orthogonal wires that stopped the trunk stage's second session with DRT-1010.
set stage_in [expr {[info exists ::env(CLOCK_BALANCE_IN)] ? $::env(CLOCK_BALANCE_IN) : "13_eco"}]
open_corners $stage_in
rename_driver_nets
apply_routing_rules
apply_padding
set block [ord::get_db_block]

if {[info exists ::env(CLOCK_BALANCE_EXTRACT)] && $::env(CLOCK_BALANCE_EXTRACT) eq "1"} {
    foreach corner {ss ff} rules [corner_rules] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/13_clock_before_$corner.spef
    }
    utl::info FLW 191 "clock balance: wires of $stage_in extracted at ss and ff"
    exit
}

set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    set spef $build_dir/13_clock_before_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 192 "clock balance: $spef not found; run the stage with CLOCK_BALANCE_EXTRACT=1 first"
    }
    read_spef -corner $corner $spef
}

# func mode arrivals, as the clock check takes them
set_case_analysis 0 [get_ports test_mode]

proc clock_arrival_ss {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 6.0} {
        return {}
    }
    return $arrival
}

proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e6
    }
    return $slack
}

# register and SRAM clock pins below a clock net, through the tree's buffers and gates
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {([string match clk_* [$inst getName]] || [$master findMTerm GCLK] ne "NULL") && ![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        } else {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [dict exists $::sink_names [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc span {pins} {
    set earliest {}
    set latest {}
    foreach pin $pins {
        set arrival [clock_arrival_ss $pin]
        if {$arrival eq {}} continue
        if {$earliest eq {} || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq {} || $arrival > $latest} {
            set latest $arrival
        }
    }
    return [list $earliest $latest]
}

# worst setup of the paths that the registers launch and capture, and worst hold of those they
# capture and launch
proc margins {pins} {
    set setup 1e6
    set hold 1e6
    foreach pin $pins {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_full_name $other] eq [get_full_name $pin]} continue
            set setup [expr {min($setup, [pin_slack $other slack_max])}]
            set hold [expr {min($hold, [pin_slack $other slack_min])}]
        }
    }
    return [list $setup $hold]
}

# Registers that func mode clocks from ring_clk, behind the ring's clock multiplexer, are left out,
# as the clock check leaves them out.
set all_sinks {}
set sink_names [dict create]
set candidates [all_registers -clock clk -clock_pins]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"] {
    lappend candidates $pin
}
foreach pin $candidates {
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    lappend all_sinks $pin
    dict set sink_names [get_full_name $pin] 1
}
lassign [span $all_sinks] first_arrival last_arrival
set skew_before [expr {$last_arrival - $first_arrival}]
set aimed_skew 0.6

# buffers of the tree, then its delay cells, from fastest to slowest, and the clock gates
set buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}

# Largest load in fF for each size, so that its own output stays under about 0.125 ns at tt
# against the 150 ps clock slew limit, as in the tree stage's sizing. Run Z's first balance made
# leaves of up to 11 registers delay cells, whose registers then had 182.7 ps at tt in sign-off.
set size_loads {sky130_fd_sc_hd__clkbuf_8 65.0 sky130_fd_sc_hd__clkbuf_4 35.0 sky130_fd_sc_hd__clkdlybuf4s18_2 20.0
    sky130_fd_sc_hd__clkdlybuf4s25_2 20.0 sky130_fd_sc_hd__clkdlybuf4s50_2 20.0
    sky130_fd_sc_hd__sdlclkp_2 20.0 sky130_fd_sc_hd__sdlclkp_1 12.0}

# sizes after a cell's own, and its output pin
proc smaller_sizes {inst} {
    set master [[$inst getMaster] getName]
    foreach sizes [list $::buffer_sizes $::gate_sizes] {
        set index [lsearch -exact $sizes $master]
        if {$index >= 0} {
            return [lrange $sizes [expr {$index + 1}] end]
        }
    }
    return {}
}

proc output_pin {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "GCLK" : "X"}]
}

proc output_load {inst} {
    set net [get_nets -of_objects [get_pins "[$inst getName]/[output_pin $inst]"]]
    return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# A clock gate's own enable is timed at its clock pin, so a gate's margins count its other pins.
proc own_pins {inst} {
    if {[output_pin $inst] ne "GCLK"} {
        return {}
    }
    return [get_pins "[$inst getName]/CLK"]
}

# Early subtrees under the tree's buffers and gates, earliest first, and of two with the same
# earliest register the larger first, so that a subtree is slowed at its top rather than leaf by
# leaf. A gate comes in where slowing one of its buffers alone brings the other's registers
# earlier, as the Gram port's result gate with its two buffers did.
set subtrees {}
foreach inst [$block getInsts] {
    if {![llength [smaller_sizes $inst]]} continue
    if {[output_pin $inst] eq "X" && ![string match clk_* [$inst getName]]} continue
    set output [[$inst findITerm [output_pin $inst]] getNet]
    if {$output eq "NULL"} continue
    set pins [sinks_below $output]
    lassign [span $pins] earliest latest
    if {$earliest eq {} || $earliest >= $last_arrival - $aimed_skew || $latest >= $last_arrival - 0.25} continue
    lappend subtrees [list $inst $pins $earliest [llength $pins]]
}
set subtrees [lsort -real -index 2 [lsort -integer -decreasing -index 3 $subtrees]]

set report [open $build_dir/reports/13_clock.rpt w]
puts $report [format "clock at ss before: %.3f to %.3f ns, skew %.3f ns; aimed skew %.2f ns" \
    $first_arrival $last_arrival $skew_before $aimed_skew]
# A smaller buffer also loads its own driver less, which can bring the subtree earlier, so a size
# is kept only where it brings the subtree's earliest register later and the clock's span shrinks.
set covered [dict create]
set changed {}
foreach entry $subtrees {
    lassign $entry inst pins
    set inside 0
    foreach pin $pins {
        if {[dict exists $covered [get_full_name $pin]]} {
            set inside 1
            break
        }
    }
    if {$inside} continue
    set original [[$inst getMaster] getName]
    lassign [span $pins] earliest latest
    if {$earliest >= $last_arrival - $aimed_skew} continue
    lassign [margins [concat $pins [own_pins $inst]]] setup hold
    lassign [span $all_sinks] first last
    set kept $original
    set load [output_load $inst]
    foreach size [smaller_sizes $inst] {
        if {$load > [dict get $size_loads $size]} break
        $inst swapMaster [[ord::get_db] findMaster $size]
        lassign [span $pins] step_earliest step_latest
        lassign [margins [concat $pins [own_pins $inst]]] step_setup step_hold
        lassign [span $all_sinks] step_first step_last
        if {$step_latest > $last_arrival - 0.1 || $step_last > $last + 0.002
                || $step_last - $step_first > $last - $first + 0.002
                || $step_setup < min($setup, 0.1) || $step_hold < min($hold, 0.05)} {
            break
        }

        # a size that gains less than 5 ps is passed over for the next
        if {$step_earliest < $earliest + 0.005} continue
        set kept $size
        set earliest $step_earliest
        set latest $step_latest
        set first $step_first
        set last $step_last
        if {$earliest >= $last_arrival - $aimed_skew} break
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    if {$kept eq $original} continue
    foreach pin $pins {
        dict set covered [get_full_name $pin] 1
    }
    lappend changed $inst
    puts $report [format "%s (%d clock pins): %s to %s, %.3f to %.3f ns" [$inst getName] [llength $pins] $original $kept \
        $earliest $latest]
}
# The latest leaves are then sped up, one size a step, while the clock's latest register comes
# earlier and the setup and hold margins at their registers hold. In run Y eleven registers of
# chain[3].u_pe/u_mul on one clkbuf_4 leaf came 0.04 ns after every other register.
set faster {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
while 1 {
    lassign [span $all_sinks] first last
    set leaf {}
    foreach pin $all_sinks {
        if {[clock_arrival_ss $pin] < $last - 0.001} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq {}} break
        set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        break
    }
    if {$leaf eq {} || ![string match clk_leaf_* [$leaf getName]] || $leaf in $changed} break
    set original [[$leaf getMaster] getName]
    set index [lsearch -exact $faster $original]
    if {$index < 0 || $index == [llength $faster] - 1} break
    set pins [sinks_below [[$leaf findITerm X] getNet]]
    lassign [margins $pins] setup hold
    set size [lindex $faster [expr {$index + 1}]]
    $leaf swapMaster [[ord::get_db] findMaster $size]
    lassign [span $all_sinks] step_first step_last
    lassign [margins $pins] step_setup step_hold
    if {$step_last > $last - 0.005 || $step_first < $first - 0.002
            || $step_setup < min($setup, 0.1) || $step_hold < min($hold, 0.05)} {
        $leaf swapMaster [[ord::get_db] findMaster $original]
        break
    }
    lappend changed $leaf
    puts $report [format "%s (%d clock pins): %s to %s, latest of all %.3f to %.3f ns" [$leaf getName] [llength $pins] \
        $original $size $last $step_last]
}

lassign [span $all_sinks] first_after last_after
puts $report [format "clock at ss after, on the same wires: %.3f to %.3f ns, skew %.3f ns" \
    $first_after $last_after [expr {$last_after - $first_after}]]
close $report

# The resized cells are legalized with every other cell locked, and their nets lose their wires.
global_route -start_incremental -allow_congestion
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $changed && ![[$inst getMaster] isBlock]} {
        lappend placed [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
legalize 13_clock
foreach entry $placed {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
global_connect
set nets 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
    }
}
global_route -end_incremental -allow_congestion
utl::info FLW 190 [format "clock balance: %d buffers resized, %d nets lose their wires; skew at ss %.3f ns before, %.3f ns estimated after" \
    [llength $changed] $nets $skew_before [expr {$last_after - $first_after}]]
save_stage 13_clock
