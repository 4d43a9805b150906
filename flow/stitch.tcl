source flow/open.tcl
open_stage 7_placed

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set band_width 16.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Clock domain in shift mode: the clock source behind buffers and clock gates, which is the clk
# port for the core registers and the clock multiplexer for the ring registers.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {__(clk)?buf|__sdlclkp} $master]} {
            set net [[$source findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]] getNet]
            continue
        }
        return [$source getName]
    }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]

# chain ends
set port_x 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
        set box [[$block findBTerm $port] getBBox]
        set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
}
set port_x [expr {$port_x / (2 * $chain_count)}]
set port_y [expr {[[$block getDieArea] yMin] / double($units)}]

# Every synchronizer's second stage follows its first on the chain, so that a first stage
# drives nothing but its own second stage.
set second_stage {}
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)/stage1\$} $name -> cell]} {
        set partner [$block findInst [regsub {/stage1\$} $name {/stage2$}]]
        if {$partner eq "NULL" || [[$inst findITerm Q] getNet] ne [[$partner findITerm D] getNet]} {
            utl::error FLW 70 "synchronizer $cell has no second stage on its first stage's output"
        }
        dict set second_stage $name $partner
    }
}
set followers [lmap partner [dict values $second_stage] {$partner getName}]

# Units of the ordering, each {instances x y}. The ring registers form one unit, since they
# take their clock through the multiplexer and every boundary between them and the core
# registers needs a lockup latch.
set domains {}
set ring_members {}
set units_list {}
foreach inst $flops {
    set domain [clock_domain $inst]
    dict set domains [$inst getName] $domain
    if {[$inst getName] in $followers} continue
    set members [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        lappend members [dict get $second_stage [$inst getName]]
    }
    lassign [location_of $inst] x y
    if {$domain ne "clk"} {
        dict lappend ring_members $domain [list $members $x $y]
        continue
    }
    lappend units_list [list $members $x $y]
}

proc swap {items from to} {
    set item [lindex $items $from]
    lset items $from [lindex $items $to]
    lset items $to $item
    return $items
}

# The group begins and ends on a single register, so that no synchronizer's first stage takes
# its scan input across a change of clock.
foreach {domain members} $ring_members {
    set entries [lsort -real -index 1 $members]
    set singles [lsearch -all [lmap entry $entries {llength [lindex $entry 0]}] 1]
    if {[llength $singles] < 2} {
        utl::error FLW 89 "$domain clocks fewer than two registers outside synchronizers"
    }
    set entries [swap $entries 0 [lindex $singles 0]]
    set entries [swap $entries end [lindex $singles end]]
    set instances {}
    set x_sum 0.0
    set y_sum 0.0
    foreach entry $entries {
        lassign $entry unit_members x y
        lappend instances {*}$unit_members
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    lappend units_list [list $instances [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
    utl::info FLW 71 "[llength $instances] registers on $domain kept together"
}

# Polar position about the middle of the scan ports, so that every chain leaves its input port
# for a sector of the die and comes back to its output port.
set ordered {}
foreach unit $units_list {
    lassign $unit members x y
    set angle [expr {atan2($y - $port_y, $x - $port_x)}]
    set radius [expr {hypot($x - $port_x, $y - $port_y)}]
    lappend ordered [list $members $angle $radius $x $y]
}
set ordered [lsort -real -decreasing -index 1 $ordered]

# sectors of equal length, west to east
set base_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set taken [lrepeat [llength $ordered] 0]
set sectors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {$base_length + ($chain < $long_chains)}]
    set sector {}
    for {set position 0} {$room > 0 && $position < [llength $ordered]} {incr position} {
        if {[lindex $taken $position]} continue
        set size [llength [lindex $ordered $position 0]]
        if {$size > $room} continue
        lappend sector [lindex $ordered $position]
        lset taken $position 1
        incr room -$size
    }
    if {$room != 0} {
        utl::error FLW 82 "chain $chain left $room flops short"
    }
    lappend sectors $sector
}

# Within a sector the west half is walked outward and the east half back in, each in bands of
# equal radius taken in alternate directions.
proc walk {entries outward} {
    global band_width
    set bands {}
    foreach unit $entries {
        dict lappend bands [expr {int([lindex $unit 2] / $band_width)}] $unit
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set band_order [lreverse $band_order]
    }
    set path {}
    set westward [expr {!$outward}]
    foreach band $band_order {
        set row [lsort -real -decreasing -index 1 [dict get $bands $band]]
        if {$westward} {
            set row [lreverse $row]
        }
        lappend path {*}$row
        set westward [expr {!$westward}]
    }
    return $path
}

proc has_reset {inst} {
    expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}

proc gap {from to} {
    expr {abs([lindex $from 3] - [lindex $to 3]) + abs([lindex $from 4] - [lindex $to 4])}
}

set chains {}
set port_unit [list {} 0 0 $port_x $port_y]
foreach sector $sectors {
    set sector [lsort -real -decreasing -index 1 $sector]
    set half 0
    set split 0
    foreach unit $sector {
        if {2 * $half >= $base_length} break
        incr half [llength [lindex $unit 0]]
        incr split
    }
    set path [concat [walk [lrange $sector 0 [expr {$split - 1}]] 1] [walk [lrange $sector $split end] 0]]

    # The chain ends on a flop with a reset, so that scan_out is known after reset in
    # functional mode. Of the candidates, the one whose move to the end adds the least wire
    # is taken.
    set last [lindex $path end]
    set best -1
    for {set position 0} {$position < [llength $path]} {incr position} {
        set unit [lindex $path $position]
        set members [lindex $unit 0]
        if {[llength $members] > 2 || ![has_reset [lindex $members end]]} continue
        if {$position == [llength $path] - 1} {
            set best $position
            break
        }
        set before [expr {$position > 0 ? [lindex $path $position-1] : $port_unit}]
        set after [lindex $path $position+1]
        set cost [expr {[gap $before $after] - [gap $before $unit] - [gap $unit $after] \
            + [gap $last $unit] + [gap $unit $port_unit] - [gap $last $port_unit]}]
        if {$best < 0 || $cost < $best_cost} {
            set best $position
            set best_cost $cost
        }
    }
    if {$best < 0} {
        utl::error FLW 92 "no flop with a reset for the end of chain [llength $chains]"
    }
    set path [concat [lreplace $path $best $best] [list [lindex $path $best]]]

    # the unit after the ring registers must not begin with a synchronizer either
    set sizes [lmap unit $path {llength [lindex $unit 0]}]
    for {set position 0} {$position < [llength $path] - 1} {incr position} {
        if {[lindex $sizes $position] <= 2 || [lindex $sizes $position+1] != 2} continue
        set single [lsearch -integer -exact -start [expr {$position + 2}] [lrange $sizes 0 end-1] 1]
        if {$single < 0} {
            utl::error FLW 91 "no single register left to follow the ring registers"
        }
        set path [swap $path [expr {$position + 1}] $single]
        set sizes [swap $sizes [expr {$position + 1}] $single]
    }
    set elements {}
    foreach unit $path {
        lappend elements {*}[lindex $unit 0]
    }
    lappend chains $elements
}

# stitching
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set added 0
set latches 0

proc place_at {inst x y} {
    global units
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set report [open $build_dir/8_stitched.chains w]
set row_y [expr {[[$block getCoreArea] yMin] / double($units)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set input_port [$block findBTerm scan_in\[$chain\]]
    set output_port [$block findBTerm scan_out\[$chain\]]
    set input_box [$input_port getBBox]
    set input_at [list [expr {[$input_box xMin] / double($units)}] $port_y]

    # input buffer on the core's first row, above its port
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_at $buffer [lindex $input_at 0] $row_y
    [$buffer findITerm A] connect [$input_port getNet]
    set link [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $link
    incr added

    set names {}
    set wire 0.0
    set previous_at $input_at
    set previous_domain clk
    set previous_clock NULL
    foreach inst $elements {
        set domain [dict get $domains [$inst getName]]
        set here [location_of $inst]

        # Lockup latch on the clock of the segment before, open while that clock is low, so
        # that the next segment takes each bit half a shift cycle later whatever the skew.
        if {$domain ne $previous_domain && $previous_clock ne "NULL"} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            place_at $latch [expr {([lindex $previous_at 0] + [lindex $here 0]) / 2.0}] \
                [expr {([lindex $previous_at 1] + [lindex $here 1]) / 2.0}]
            [$latch findITerm D] connect $link
            [$latch findITerm GATE_N] connect $previous_clock
            set link [odb::dbNet_create $block scan_lockup_${latches}_q]
            [$latch findITerm Q] connect $link
            lappend names "latch [$latch getName]"
            incr latches
            incr added
        }

        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm Q] getNet]
        lappend names "flop [$inst getName]"
        set wire [expr {$wire + [distance $previous_at $here]}]
        set previous_at $here
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }
    if {[dict exists $second_stage [$inst getName]] || ![has_reset $inst]} {
        utl::error FLW 83 "chain $chain ends on [$inst getName], a synchronizer's first stage or a flop without reset"
    }

    # The output port keeps the buffer that port buffering gave it, now on the last flop.
    set port_buffer [driver_of [$output_port getNet]]
    if {$port_buffer eq "NULL"} {
        utl::error FLW 84 "scan_out\[$chain\] has no port buffer"
    }
    set tie_net [[[$port_buffer getInst] findITerm A] getNet]
    [[$port_buffer getInst] findITerm A] disconnect
    [[$port_buffer getInst] findITerm A] connect $link
    set wire [expr {$wire + [distance $previous_at [location_of [$port_buffer getInst]]]}]

    set length [llength [lsearch -all $names flop*]]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach name $names {
        puts $report "  $name"
    }
    utl::info FLW 85 [format "chain %d: %d flops, %d lockup latches, %.0f um between cells" \
        $chain $length [llength [lsearch -all $names latch*]] $wire]
}
close $report

# The tie cell that held scan_out low is left without loads.
set removed 0
if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne $tie_net} {
            utl::error FLW 86 "tie cell [$tie getName] still drives [[$iterm getNet] getName]"
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed
}

utl::info FLW 87 "$flop_count flops on $chain_count chains, $added cells added, $removed removed"

# Scan-enable leaves by place. The scan stage grouped the scan-enable loads 32 to a leaf in
# netlist order, before placement, and in run E one leaf at x = 1,341 um drove three Gram port
# flops at x = 2,868 um (1.889 ns of slew at sign-off against 1.5 ns). The loads are grouped
# again by place, halving a group across its longer side until it holds at most 32 and spans at
# most 250 um each way, and each group gets a leaf buffer at its centre; the leaves are grouped
# the same way, by count alone, under branches of at most 16.
proc split_by_place {items limit span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && max($width, $height) <= $span)} {
        return [list $items]
    }
    set wide [expr {$width >= $height}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]]
}

# Rebuilds one level: the loads of the nets named PREFIX_N, grouped by place (at most LIMIT
# loads and SPAN um each way), each group on a
# buffer named PREFIX_buffer_N at its centre, whose input joins INPUT_NET. Returns the buffers.
proc regroup_level {prefix limit span input_net} {
    global block buffer_master
    set loads {}
    set buffers {}
    foreach net [$block getNets] {
        if {![regexp "^${prefix}_(\\d+)\$" [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend buffers [$driver getInst]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [location_of [$iterm getInst]] x y
                lappend loads [list $iterm $x $y]
            }
        }
    }
    set groups [split_by_place $loads $limit $span]
    set kept {}
    set index 0
    foreach group $groups {
        set name ${prefix}_buffer_$index
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block $buffer_master $name]
            [$buffer findITerm A] connect $input_net
        }
        set net [$block findNet ${prefix}_$index]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${prefix}_$index]
        }
        [$buffer findITerm X] connect $net
        set x 0.0
        set y 0.0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        place_at $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        lappend kept $buffer
        incr index
    }
    # buffers left without loads
    foreach buffer $buffers {
        if {[lsearch -exact $kept $buffer] >= 0} continue
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $kept
}

set leaves [regroup_level scan_en_leaf 32 250.0 [$block findNet scan_en_branch_0]]
set branches [regroup_level scan_en_branch 16 1e9 [[[$block findInst scan_en_branch_buffer_0] findITerm A] getNet]]
set widest 0.0
foreach leaf $leaves {
    set net [[$leaf findITerm X] getNet]
    set origin [location_of $leaf]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set widest [expr {max($widest, [distance $origin [location_of [$iterm getInst]]])}]
        }
    }
}
utl::info FLW 143 [format "scan_en regrouped by place: %d branches, %d leaves, farthest load %.0f um from its leaf" \
    [llength $branches] [llength $leaves] $widest]

apply_padding
detailed_placement -max_displacement {1100 300}

# No flop lies within 0.6 mm of the scan ports, and every flop's output now carries the wire to
# the next scan input. The design rules are repaired for the long chain ends and links, and
# setup where the extra load pushed the slowest element products past the period.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement -max_displacement {1100 300}
check_placement -verbose
report_stage 8_stitched

save_stage 8_stitched
