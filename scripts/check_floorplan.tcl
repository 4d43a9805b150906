source flow/settings.tcl
source build/platform/sky130hd/rules.tcl

set placed_path $::env(CHECK_DB)
set floorplan_path $::env(FLOORPLAN_DB)
read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

proc area_of {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    return [expr {$used / ([$core dx] * double([$core dy]))}]
}

# utilization where placement starts
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_utilization [area_of [[$floorplan_db getChip] getBlock]]
if {abs($floorplan_utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.4f at the floorplan, target %.2f +- %.3f" $floorplan_utilization $target_utilization $utilization_tolerance]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
    fail [format "core aspect %.4f, target %.2f" $aspect $aspect_ratio]
}
if {[[$floorplan_db getChip] getBlock] ne "NULL"} {
    set planned_core [[[$floorplan_db getChip] getBlock] getCoreArea]
    if {[$planned_core xMin] != [$core xMin] || [$planned_core yMin] != [$core yMin] ||
        [$planned_core xMax] != [$core xMax] || [$planned_core yMax] != [$core yMax]} {
        fail "core outline differs from the floorplan's"
    }
}

# macros and their halos
set halo [expr {round($macro_halo * $units)}]
set responses {}
set grams {}
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro [$inst getName] with its halo is not inside the core"
    }
    lappend keepouts [list $inst $x0 $y0 $x1 $y1]
    switch [$master getName] \
        $response_master {lappend responses [list [$box yMin] $inst]} \
        $gram_master {lappend grams [list [$box yMin] [$box xMin] $inst]} \
        default {fail "macro [$inst getName] of unplanned master [$master getName]"}
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {$inst eq $macro} continue
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# macro arrangement and orientation
if {[llength $responses] != 2} {
    fail "[llength $responses] response macros, 2 planned"
} else {
    set responses [lsort -integer -index 0 $responses]
    foreach entry $responses orient $response_orients place {lower upper} {
        set inst [lindex $entry 1]
        if {[$inst getOrient] ne $orient} {
            fail "$place response macro [$inst getName] is [$inst getOrient], planned $orient"
        }
    }
    set lower [[lindex $responses 0 1] getBBox]
    set upper [[lindex $responses 1 1] getBBox]
    if {[$lower xMin] != [$upper xMin]} {
        fail "response macros are not stacked in one column"
    }
}
if {[llength $grams] != 8} {
    fail "[llength $grams] gram macros, 8 planned"
} else {
    set rows [lsort -integer -index 0 $grams]
    set previous_top {}
    for {set row 0} {$row < 4} {incr row} {
        set pair [lsort -integer -index 1 [lrange $rows [expr {2 * $row}] [expr {2 * $row + 1}]]]
        if {[lindex $pair 0 0] != [lindex $pair 1 0]} {
            fail "gram row $row is not level"
        }
        foreach entry $pair orient $gram_orients column {west east} {
            set inst [lindex $entry 2]
            if {[$inst getOrient] ne $orient} {
                fail "gram macro [$inst getName] in the $column column is [$inst getOrient], planned $orient"
            }
        }
        set west [[lindex $pair 0 2] getBBox]
        set east [[lindex $pair 1 2] getBBox]
        if {[$east xMin] - [$west xMax] < 2 * $halo} {
            fail "gram row $row macros are closer than two halos"
        }
        if {$previous_top ne {} && [um [expr {[$west yMin] - $previous_top}]] < $gram_row_gap_min} {
            fail [format "gram rows %d and %d are %.1f um apart" [expr {$row - 1}] $row [um [expr {[$west yMin] - $previous_top}]]]
        }
        set previous_top [$west yMax]
    }
    if {[llength $responses] == 2} {
        set response_east [[[lindex $responses 0 1] getBBox] xMax]
        set gram_west [[[lindex $rows 0 2] getBBox] xMin]
        if {$response_east >= $gram_west} {
            fail "response column is not west of the gram columns"
        }
    }
}

# ports on their edges, in order
set reserved_layer_pins {}
foreach {edge interfaces} $pin_edges {
    set planned {}
    foreach name $interfaces {
        set bits {}
        foreach bterm [$block getBTerms] {
            set full [$bterm getName]
            if {$full eq $name} {
                lappend bits [list -1 $bterm]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $full -> base index] && $base eq $name} {
                lappend bits [list $index $bterm]
            }
        }
        if {![llength $bits]} {
            fail "port $name is missing"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend planned [lindex $bit 1]
        }
    }
    set along {}
    foreach bterm $planned {
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "port [$bterm getName] is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        switch $edge {
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin]}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin]}
            south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
            north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin]}
        }
        if {!$on_edge} {
            fail "port [$bterm getName] is not on the $edge edge"
        }
        set planned_layer [dict get $pin_layers $edge]
        if {[dict exists $clock_pin_layers [$bterm getName]]} {
            set planned_layer [dict get $clock_pin_layers [$bterm getName]]
        }
        if {$layer ne $planned_layer} {
            fail "port [$bterm getName] is on $layer, planned $planned_layer"
        }
        if {$layer eq $rule_reserved_layer} {
            lappend reserved_layer_pins [list [$bterm getName] [$box xMin] [$box xMax]]
        }
        lappend along $position
    }
    if {[llength $along] == [llength $planned] && $along ne [lsort -integer $along]} {
        fail "ports on the $edge edge are out of order"
    }
}

# routing layers
if {$rule_signal_layers ne {met1 met4}} {
    fail "signal layers are $rule_signal_layers, planned met1 to met4"
}
set signal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend signal_layers [$layer getName]
    if {[$layer getName] eq [lindex $rule_signal_layers 1]} break
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers && [$bterm getSigType] ni {POWER GROUND}} {
                fail "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set outside {}
    $iterator begin $wire
    while {$outside eq {} && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ni $signal_layers} {
                set outside [[$shape getTechLayer] getName]
                break
            }
        }
    }
    if {$outside ne {}} {
        fail "net [$net getName] is routed on $outside"
    }
}

# reserved met4 tracks
set expected {}
foreach band [reserved_bands [um [$core xMin]] [um [$core xMax]]] {
    lassign $band left right
    set spans [list [list [um [$core yMin]] [um [$core yMax]]]]
    foreach keepout $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {[um $x1] <= $left || [um $x0] >= $right} continue
        set spans [clip_span $spans [um $y0] [um $y1]]
    }
    foreach span $spans {
        lappend expected [list [expr {round($left * $units)}] [expr {round([lindex $span 0] * $units)}] \
            [expr {round($right * $units)}] [expr {round([lindex $span 1] * $units)}]]
    }
}
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $rule_reserved_layer} continue
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set missing [llength $expected]
foreach rect $expected {
    if {[lsearch -exact $found $rect] >= 0} {
        incr missing -1
    }
}
if {$missing || [llength $found] != [llength $expected]} {
    fail "reserved met4 bands: $missing of [llength $expected] missing, [llength $found] drawn"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $rule_reserved_layer} continue
            foreach rect $expected {
                lassign $rect x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    fail "[$net getName] strap at [um [$shape xMin]] um lies on a reserved band"
                    break
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] in $rule_power_only_layers} {
                    fail "signal net [$net getName] uses [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}

# met4 pins clear of the reserved groups and the straps
# Groups and straps stop at the core, the pin lies above it. Its x span is taken alone, since its
# wire may run on into the core on the pin's track.
set clearance [[$tech findLayer $rule_reserved_layer] getSpacing]
set blocked {}
foreach rect $expected {
    lassign $rect x0 y0 x1 y1
    lappend blocked [list "the reserved group at [um $x0] um" $x0 $x1]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $rule_reserved_layer} continue
            lappend blocked [list "the [$net getName] strap at [um [$shape xMin]] um" [$shape xMin] [$shape xMax]]
        }
    }
}
foreach pin $reserved_layer_pins {
    lassign $pin name pin_x0 pin_x1
    foreach entry [lsort -unique $blocked] {
        lassign $entry what x0 x1
        if {$pin_x1 + $clearance > $x0 && $pin_x0 - $clearance < $x1} {
            fail "port $name at [um $pin_x0] um is within the $rule_reserved_layer spacing of $what"
        }
    }
}

# padding and scan flops
# A scan enable may pass buffers and pairs of inverters on its way from scan_en. The walk stops
# at 32 cells, a bound against loops: with a bound of 10, revision 2.0's placed database (run O)
# failed 408 flops whose enable passes 10 buffers from the port, six of them placement repair's
# on the wire from the north edge to a branch buffer of the scan-enable tree.
set enable_nets [dict create]
proc from_scan_enable {net} {
    global scan_enable enable_nets
    set start $net
    if {[dict exists $enable_nets $start]} {
        return [dict get $enable_nets $start]
    }
    set inverted 0
    set found 0
    for {set level 0} {$level < 32} {incr level} {
        if {$net eq $scan_enable} {
            set found [expr {!$inverted}]
            break
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq {}} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} break
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    dict set enable_nets $start $found
    return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_set [dict create]
foreach name $rule_padded_masters {
    dict set padded_set $name 1
}
set by_row [dict create]
set flops 0
set scan_flops 0
set spare_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    set is_flop [regexp {^sky130_fd_sc_hd__s?e?df} $name]
    set needs [expr {$is_flop || $signals >= 5}]
    if {$needs && ![dict exists $padded_set $name]} {
        fail "master $name needs padding but the rules leave it out"
    }
    # spare flops have every input tied low and stay off the chains
    if {$is_flop && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {$is_flop} {
        incr flops
        if {[regexp {^sky130_fd_sc_hd__s} $name]} {
            incr scan_flops
            set enable [[$inst findITerm SCE] getNet]
            if {$enable eq "NULL" || ![from_scan_enable $enable]} {
                fail "scan flop [$inst getName] has its enable off scan_en"
            }
        } else {
            fail "flop [$inst getName] ($name) is not a scan flop"
        }
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $needs [$inst getName]]
}
set unpadded 0
dict for {row cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        lassign [lindex $cells $index] x0 x1 needs_left name_left
        lassign [lindex $cells [expr {$index + 1}]] y0 y1 needs_right name_right
        if {($needs_left || $needs_right) && $y0 - $x1 < $site_width} {
            incr unpadded
            if {$unpadded <= 20} {
                fail "$name_left and $name_right are [um [expr {$y0 - $x1}]] um apart, one site of padding needed"
            }
        }
    }
}
if {$unpadded > 20} {
    fail "$unpadded cell pairs in all lack their padding"
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts [format "utilization at the floorplan %.4f, core aspect %.4f, %d scan flops of %d flops, %d spare flops" \
    $floorplan_utilization $aspect $scan_flops $flops $spare_flops]
if {[llength $failures]} {
    utl::error FLW 49 "[llength $failures] floorplan checks failed on $placed_path"
}
puts "floorplan checks passed on $placed_path"
