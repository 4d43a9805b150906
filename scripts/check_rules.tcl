source flow/settings.tcl
set rules_file build/platform/sky130hd/rules.tcl
if {![file exists $rules_file]} {
    utl::error CHK 1 "$rules_file not found, run make platform first"
}
source $rules_file

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    utl::error CHK 2 "CHECK_DB must name an existing database"
}
set database $::env(CHECK_DB)
set mode full
if {[info exists ::env(RULES_MODE)]} {
    set mode $::env(RULES_MODE)
}
if {$mode ni {full placement}} {
    utl::error CHK 3 "RULES_MODE is $mode, expected full or placement"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set report_limit 20

proc um {value} {
    global units
    return [format %.3f [expr {$value / double($units)}]]
}

# each check keeps its count and its first few messages
set checks {reserved trunk padding power_layer macro_lane}
foreach check $checks {
    set violations($check) 0
    set messages($check) {}
    set judged($check) 1
}
set notes {}

proc violation {check message} {
    global violations messages report_limit
    incr violations($check)
    if {$violations($check) <= $report_limit} {
        lappend messages($check) $message
    }
}

proc supply {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Shapes of one net as {layer x0 y0 x1 y1}, vias split into their layer boxes, special wires included.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]

proc via_boxes {shape} {
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc net_shapes {net} {
    global path path_shape iterator
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lappend shapes {*}[via_boxes $shape]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq "NULL"} continue
                    lappend shapes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# routing state
set signal_nets {}
set to_route 0
set routed 0
foreach net [$block getNets] {
    if {[supply $net]} continue
    lappend signal_nets $net
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set has_wire [expr {[$net getWire] ne "NULL" || [llength [$net getSWires]]}]
    if {$has_wire} {
        incr routed
    }
    if {$terminals >= 2} {
        incr to_route
    }
}
set wires_present [expr {$routed > 0}]
if {!$wires_present} {
    lappend notes "no signal or clock net has a wire yet, so the reserved-track, clock-layer and met5 checks cannot be judged"
    foreach check {reserved trunk power_layer} {
        set judged($check) 0
    }
} elseif {$routed < $to_route} {
    lappend notes "only $routed of $to_route connected signal and clock nets have wires, the rest cannot be judged"
}

# reserved met4 groups, clipped at every macro halo as the floorplan draws them
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($units) - $macro_halo}] [expr {[$box yMin] / double($units) - $macro_halo}] \
        [expr {[$box xMax] / double($units) + $macro_halo}] [expr {[$box yMax] / double($units) + $macro_halo}]]
}
set bands {}
foreach band [reserved_bands [expr {[$core xMin] / double($units)}] [expr {[$core xMax] / double($units)}]] {
    lassign $band left right
    set spans [list [list [expr {[$core yMin] / double($units)}] [expr {[$core yMax] / double($units)}]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right} continue
        set spans [clip_span $spans $y0 $y1]
    }
    set rounded {}
    foreach span $spans {
        lappend rounded [list [expr {round([lindex $span 0] * $units)}] [expr {round([lindex $span 1] * $units)}]]
    }
    lappend bands [list [expr {round($left * $units)}] [expr {round($right * $units)}] $rounded]
}
if {[llength $bands] < 2} {
    utl::error CHK 4 "[llength $bands] reserved bands across the core, the settings give no usable group geometry"
}
set band_origin [lindex $bands 0 0]
set band_stride [expr {[lindex $bands 1 0] - $band_origin}]

proc reserved_hit {x0 y0 x1 y1} {
    global bands band_origin band_stride
    set first [expr {int(floor(($x0 - $band_origin) / double($band_stride))) - 1}]
    for {set index [expr {max($first, 0)}]} {$index <= $first + 2 && $index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] left right spans
        if {$x1 <= $left || $x0 >= $right} continue
        foreach span $spans {
            lassign $span bottom top
            if {$y1 > $bottom && $y0 < $top} {
                return [list $left $right]
            }
        }
    }
    return {}
}

# clock trees, from the ports that the SDC clocks
set handle [open constraints/func.sdc]
set sdc [read $handle]
close $handle
set clock_ports [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $sdc]
set roots {}
foreach {line port} $clock_ports {
    lappend roots $port
}
if {![llength $roots]} {
    utl::error CHK 5 "no create_clock on a port in constraints/func.sdc"
}

# Loads that end a branch are register clock pins, macro pins and the tree builder's dummy loads,
# whose outputs are open. A clock gate (a master with a GCLK pin) has a clock pin too, but its
# output carries the tree on.
proc clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

set trunk_nets {}
set leaf_nets 0
set seen [dict create]
set queue {}
foreach root $roots {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error CHK 6 "clock port $root has no net"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![clock_gate $master]} continue
        set outputs {}
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        if {[llength $outputs]} {
            set leaf 0
            lappend queue {*}$outputs
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        lappend trunk_nets $net
    }
}

# Shapes below met3 that stay within this margin of a cell on the same net are taken as pin access.
set access_margin [expr {round(1.0 * $units)}]
set trunk_bottom [[$tech findLayer [lindex $rule_clock_trunk_layers 0]] getRoutingLevel]
set low_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $trunk_bottom} {
        lappend low_layers [$layer getName]
    }
}
set access_length 0

proc pin_access {net x0 y0 x1 y1} {
    global access_margin
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x0 >= [$box xMin] - $access_margin && $x1 <= [$box xMax] + $access_margin &&
            $y0 >= [$box yMin] - $access_margin && $y1 <= [$box yMax] + $access_margin} {
            return 1
        }
    }
    return 0
}

# Trunk shapes are also counted by the kind of net and by how far they leave the nearest cell.
proc trunk_class {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    set inst [$driver getInst]
    if {[clock_gate [$inst getMaster]]} {
        return gate
    }
    if {[string match clk_delay_* [$inst getName]] || [string match clk_drive_* [$inst getName]]} {
        return balance
    }
    return branch
}

proc cell_distance {net x0 y0 x1 y1} {
    set best {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set out [expr {max(0, [$box xMin] - $x0, $x1 - [$box xMax], [$box yMin] - $y0, $y1 - [$box yMax])}]
        if {$best eq {} || $out < $best} {
            set best $out
        }
    }
    return $best
}

set distance_bins {2 5 10}
set trunk_classes {port branch balance gate}
foreach class $trunk_classes {
    foreach bin [concat $distance_bins more] {
        set trunk_split($class,$bin) 0
    }
}
if {$wires_present} {
    foreach net $trunk_nets {
        foreach shape [net_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ni $low_layers} continue
            if {[pin_access $net $x0 $y0 $x1 $y1]} {
                incr access_length [expr {max($x1 - $x0, $y1 - $y0)}]
                continue
            }
            violation trunk "clock net [$net getName] has $layer at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
            set distance [expr {[cell_distance $net $x0 $y0 $x1 $y1] / double($units)}]
            set bin more
            foreach limit $distance_bins {
                if {$distance <= $limit} {
                    set bin $limit
                    break
                }
            }
            incr trunk_split([trunk_class $net],$bin)
        }
    }
}

# reserved tracks and met5, over every signal and clock net
if {$wires_present} {
    foreach net $signal_nets {
        foreach shape [net_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq $rule_reserved_layer} {
                set band [reserved_hit $x0 $y0 $x1 $y1]
                if {[llength $band]} {
                    violation reserved "net [$net getName] has $layer at ([um $x0] [um $y0]) ([um $x1] [um $y1]) on the group at x [um [lindex $band 0]] to [um [lindex $band 1]]"
                }
            }
            if {$layer in $rule_power_only_layers} {
                violation power_layer "net [$net getName] has $layer at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
            }
        }
    }
}

# met5 over the macros, kept open between each macro's east and west supply rings for the
# modem's nets, supply straps included
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set ring_reach 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set ring_reach [expr {max($ring_reach, min([$box xMax], [$master getWidth] - [$box xMin]))}]
            }
        }
    }
    if {!$ring_reach} {
        utl::error CHK 7 "macro [$inst getName] has no met4 supply ring"
    }
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [expr {[$box xMin] + $ring_reach}] [$box yMin] [expr {[$box xMax] - $ring_reach}] [$box yMax]]
}
foreach net [$block getNets] {
    if {![supply $net] && !$wires_present} continue
    foreach shape [net_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $rule_power_only_layers} continue
        foreach lane $lanes {
            lassign $lane name lane_x0 lane_y0 lane_x1 lane_y1
            if {$x1 > $lane_x0 && $x0 < $lane_x1 && $y1 > $lane_y0 && $y0 < $lane_y1} {
                violation macro_lane "net [$net getName] has $layer at ([um $x0] [um $y0]) ([um $x1] [um $y1]) over $name"
            }
        }
    }
}

# padding
set padded [dict create]
foreach name $rule_padded_masters {
    dict set padded $name 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
set unplaced 0
set padded_cells 0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} {
        incr spacers
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    set name [$master getName]
    set needs [expr {$signals >= 5 || [regexp {^sky130_fd_sc_hd__s?e?df} $name] || [dict exists $padded $name]}]
    if {$needs} {
        incr padded_cells
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $needs [$inst getName]]
}
if {$unplaced} {
    set judged(padding) 0
    lappend notes "$unplaced cells are not placed, so padding cannot be judged"
} else {
    dict for {row cells} $by_row {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_needs left_name
            lassign [lindex $cells $index] right_x0 right_x1 right_needs right_name
            set gap [expr {$right_x0 - $left_x1}]
            if {($left_needs || $right_needs) && $gap < $site_width} {
                violation padding "$left_name and $right_name are [um $gap] um apart at y [um $row], one site needed"
            }
        }
    }
}

# summary
puts "rule check on $database, $mode mode"
puts [format "%-12s %-10s %10s" check state violations]
set failed 0
foreach check $checks {
    set counted [expr {$mode eq "placement" && $check ni {padding macro_lane} ? 0 : 1}]
    if {!$judged($check)} {
        set state [expr {$counted ? "unjudged" : "skipped"}]
        set count -
        if {$counted} {
            incr failed
        }
    } elseif {!$counted} {
        set state skipped
        set count -
    } else {
        set count $violations($check)
        set state [expr {$count ? "FAIL" : "pass"}]
        if {$count} {
            incr failed
        }
    }
    puts [format "%-12s %-10s %10s" $check $state $count]
}
foreach check $checks {
    foreach message $messages($check) {
        puts "$check: $message"
    }
    if {$violations($check) > $report_limit} {
        puts "$check: [expr {$violations($check) - $report_limit}] more"
    }
}
if {$judged(trunk) && $wires_present} {
    puts "trunk shapes below [lindex $rule_clock_trunk_layers 0] by net kind and distance from the nearest cell of the net (um)"
    puts [format "%-8s %8s %8s %8s %8s" kind "1-2" "2-5" "5-10" "over 10"]
    foreach class $trunk_classes {
        puts [format "%-8s %8d %8d %8d %8d" $class $trunk_split($class,2) $trunk_split($class,5) $trunk_split($class,10) $trunk_split($class,more)]
    }
}
foreach note $notes {
    puts "note: $note"
}
puts [format "%d macros with open met5 lanes, %d bands of %d reserved tracks, %d clock trunk nets and %d leaf nets from %s, %d padded cells, %d fill and decap cells left out" \
    [llength $lanes] [llength $bands] $rule_reserved_group [llength $trunk_nets] $leaf_nets [join $roots " and "] $padded_cells $spacers]
if {$wires_present} {
    puts [format "signal and clock nets with wires %d of %d, clock pin access below %s %.1f um" \
        $routed $to_route [lindex $rule_clock_trunk_layers 0] [expr {$access_length / double($units)}]]
}
if {$mode eq "full" && $wires_present && $routed < $to_route} {
    incr failed
}
if {$failed} {
    utl::error CHK 10 "rule checks failed or could not be judged on $database"
}
puts "rule checks passed on $database"
