source flow/views.tcl
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global units
    return [format %.3f [expr {$value / double($units)}]]
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# outline less holes, in vertical slabs
proc subtract {outline holes} {
    lassign $outline ox0 oy0 ox1 oy1
    set edges [list $ox0 $ox1]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend edges [expr {max($ox0, min($ox1, $x0))}] [expr {max($ox0, min($ox1, $x1))}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set xa [lindex $edges $index]
        set xb [lindex $edges [expr {$index + 1}]]
        set spans [list [list $oy0 $oy1]]
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x1 <= $xa || $x0 >= $xb} continue
            set spans [clip_span $spans $y0 $y1]
        }
        set spans [lsort -integer -index 0 $spans]
        if {$open ne {} && [lindex $open 1] eq $spans} {
            lset open 0 1 $xb
            continue
        }
        if {$open ne {}} {
            lappend rects $open
        }
        set open [list [list $xa $xb] $spans]
    }
    if {$open ne {}} {
        lappend rects $open
    }
    set boxes {}
    foreach slab $rects {
        lassign [lindex $slab 0] xa xb
        foreach span [lindex $slab 1] {
            lassign $span ya yb
            lappend boxes [list $xa $ya $xb $yb]
        }
    }
    return $boxes
}

# block shapes on one layer, vias split into their layer boxes
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]

proc via_boxes {via x y layer_name} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc layer_shapes {layer_name} {
    global block path path_shape iterator
    set shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        lappend shapes {*}[via_boxes $via {*}[$shape getViaXY] $layer_name]
                    } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
                    lappend shapes {*}[via_boxes $via {*}[$box getViaXY] $layer_name]
                } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    # the macros count whole, as they use met4 inside
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# signal pins
# Pins are written in the order of the interface table, which the edge lists of the settings
# follow edge by edge.
set clock_ports {}
set handle [open constraints/func.sdc]
foreach {line port} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} [read $handle]] {
    lappend clock_ports $port
}
close $handle

proc port_bits {name} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        set full [$bterm getName]
        if {$full eq $name} {
            return [list $bterm]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $full -> base index] && $base eq $name} {
            lappend bits [list $index $bterm]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 110 "port $name not found in $::database"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set pins {}
set notches {}
set listed {}
foreach {edge interfaces} $pin_edges {
    foreach name $interfaces {
        foreach bterm [port_bits $name] {
            lappend listed [$bterm getName]
            set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend shapes [list $layer $rect]
                    dict lappend notches $layer $rect
                }
            }
            if {![llength $shapes]} {
                utl::error FLW 111 "port [$bterm getName] has no pin shape"
            }
            lappend pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        utl::error FLW 112 "port [$bterm getName] is on no edge of the settings"
    }
}

# supply pins
# The supply pins are the met5 straps as cut back over the macros. The database's own supply
# pin shapes still span the macro lanes, because the power grid stage made them before the cut.
set strap_layer met5
set supplies {}
foreach net_name [list $supply_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 113 "supply net $net_name not found"
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            lappend shapes [list $strap_layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![llength $shapes]} {
        utl::error FLW 114 "$net_name has no $strap_layer strap"
    }
    set use [expr {$net_name eq $supply_net ? "POWER" : "GROUND"}]
    lappend supplies [list $net_name INOUT $use [lsort -integer -index {1 1} [lsort -integer -index {1 0} $shapes]]]
}

# pin clearance
# A wire that lands on a pin must keep the wide-metal spacing to the obstruction beside the pin,
# so each pin is cut out of the obstruction with that spacing on both sides along the edge.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set holes [dict create]
foreach layer_name [dict keys $notches] {
    set layer [$tech findLayer $layer_name]
    set clearance [$layer getSpacing [expr {10 * $units}]]
    foreach rect [dict get $notches $layer_name] {
        lassign $rect x0 y0 x1 y1
        if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
            dict lappend holes $layer_name [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
        } else {
            dict lappend holes $layer_name [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]
        }
    }
}

# reserved met4 corridors
# The floorplan's band obstructions are where the layout keeps the reserved tracks free. Each
# corridor is the band widened by the wide-metal spacing, so that a top-level wire on an outer
# track clears the obstruction that the abstract puts next to it.
set reserved [$tech findLayer $rule_reserved_layer]
set corridor_margin [$reserved getSpacing [expr {10 * $units}]]
set columns [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved} continue
    dict lappend columns [list [expr {[$box xMin] - $corridor_margin}] [expr {[$box xMax] + $corridor_margin}]] \
        [list [$box yMin] [$box yMax]]
}
if {![dict size $columns]} {
    utl::error FLW 115 "no $rule_reserved_layer band obstruction in $database"
}
set column_keys [lsort -integer -index 0 [dict keys $columns]]

# Bands stop at the core edge. Where no met4 shape of the block lies between the core and the
# die edge, the corridor is carried on to the die edge, so the nets can enter the block.
set margins [list bottom [$die yMin] [$core yMin] top [$core yMax] [$die yMax]]
set blocked {}
foreach blocker [layer_shapes $rule_reserved_layer] {
    lassign $blocker x0 y0 x1 y1
    for {set index [lsearch -bisect -integer -index 0 $column_keys $x1]} {$index >= 0} {incr index -1} {
        set column [lindex $column_keys $index]
        lassign $column left right
        if {$right <= $x0} break
        if {$left >= $x1} continue
        foreach span [dict get $columns $column] {
            if {$y1 > [lindex $span 0] && $y0 < [lindex $span 1]} {
                utl::error FLW 116 "$rule_reserved_layer shape ([um $x0] [um $y0]) ([um $x1] [um $y1]) inside a reserved corridor"
            }
        }
        foreach {end low high} $margins {
            if {$y1 > $low && $y0 < $high} {
                dict set blocked $column $end 1
            }
        }
    }
}
set open_corridors {}
set extended 0
dict for {column spans} $columns {
    lassign $column left right
    foreach span $spans {
        lassign $span bottom top
        if {$bottom == [$core yMin] && ![dict exists $blocked $column bottom]} {
            set bottom [$die yMin]
            incr extended
        }
        if {$top == [$core yMax] && ![dict exists $blocked $column top]} {
            set top [$die yMax]
            incr extended
        }
        lappend open_corridors [list $left $bottom $right $top]
    }
}
utl::info FLW 117 "[llength $open_corridors] reserved corridors, $extended ends carried to the die edge"
dict lappend holes $rule_reserved_layer {*}$open_corridors

# obstructions
set obstructed_layers {li1 met1 met2 met3 met4}
set obstructions {}
foreach layer_name $obstructed_layers {
    set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
    lappend obstructions $layer_name [subtract $die_box $layer_holes]
}

# abstract
set handle [open $out.partial w]
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $handle "MACRO $design"
puts $handle "  CLASS BLOCK ;"
puts $handle "  FOREIGN $design 0 0 ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $handle "  SYMMETRY X Y ;"
foreach pin [concat $pins $supplies] {
    lassign $pin name direction use shapes
    puts $handle "  PIN $name"
    puts $handle "    DIRECTION $direction ;"
    puts $handle "    USE $use ;"
    puts $handle "    PORT"
    set current {}
    foreach shape $shapes {
        lassign $shape layer rect
        if {$layer ne $current} {
            puts $handle "      LAYER $layer ;"
            set current $layer
        }
        puts $handle [rect_line $rect]
    }
    puts $handle "    END"
    puts $handle "  END $name"
}
puts $handle "  OBS"
foreach {layer_name boxes} $obstructions {
    puts $handle "      LAYER $layer_name ;"
    foreach box $boxes {
        puts $handle [rect_line $box]
    }
}
puts $handle "  END"
puts $handle "END $design\n"
puts $handle "END LIBRARY"
close $handle
finish_view flow/views_lef.tcl #
utl::info FLW 118 "[llength $pins] signal pins, [llength $supplies] supply pins, abstract in $out"
