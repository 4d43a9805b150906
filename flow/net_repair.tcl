source flow/corners.tcl
source flow/trunk.tcl

# SRAM read pins whose routed net runs far longer than the way to its loads, on the antenna
# stage's result. An SRAM output may drive at most 27.56 fF, about 130 um of wire. In run O (as
# in run N) the second ECO round put a buffer on gram_sram[2]'s dout1[20] 20 um above the pin,
# and the router reached it with 530 um of wire (111.5 fF at ss in run N's sign-off), while the
# round's other 66 such buffers took at most 31 um. That pin and its buffer stand under one of
# the met4 bands that the reserved-track rule keeps free from a macro's halo up through the
# channel, so the buffer's input could not be reached from above on met4, and the round's
# global route took met1 round the macro's west corner. Here each such buffer that stands under
# a band is moved beside the band, and the nets on it are routed again around the held trunks.
set in 14_antennas
set out 15_nets
open_corners $in
apply_routing_rules
apply_padding

source flow/wire_length.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set band_layer [$tech findLayer $rule_reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $band_layer} continue
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $bands]} {
    utl::error FLW 351 "no $rule_reserved_layer band obstruction in $in"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A detour: a net whose wire is longer than three times the way from its driver to its farthest
# load and 30 um.
# A net without loads, such as an SRAM output that the design leaves open, has no wire.
proc detoured {net driver} {
    lassign [centre [$driver getBBox]] dx dy
    set far 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        incr loads
        lassign [centre [$iterm getBBox]] x y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {!$loads} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 360 "[$net getName] has $loads loads and no wire"
    }
    set length [wire_length $wire]
    return [expr {$length > 3 * [ord::dbu_to_microns $far] + 30.0}]
}

proc band_under {inst} {
    global bands
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return $band
        }
    }
    return {}
}

# the gcell that holds a point, as {x0 y0 x1 y1}
proc gcell_of {x y} {
    set grid [[ord::get_db_block] getGCellGrid]
    set box {}
    foreach coordinate [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] {
        set low [lindex $lines 0]
        set high {}
        foreach line $lines {
            if {$line <= $coordinate} {
                set low $line
            } else {
                set high $line
                break
            }
        }
        if {$high eq {}} {
            utl::error FLW 364 "point $x $y lies beyond the gcell grid"
        }
        lappend box $low $high
    }
    lassign $box x0 x1 y0 y1
    return [list $x0 $y0 $x1 $y1]
}

proc span {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [odb::new_Rect [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}

proc direct_guides {net driver load} {
    set tech [ord::get_db_tech]
    set layers [dict create]
    foreach name {li1 met1 met2 met3 met4} {
        dict set layers $name [$tech findLayer $name]
    }
    set pin_layer {}
    foreach mpin [[$driver getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                set pin_layer [[$box getTechLayer] getName]
            }
        }
    }
    if {$pin_layer ne "met4"} {
        utl::error FLW 365 "[$net getName]: the driver's pin is on $pin_layer, and direct guides start from met4"
    }
    set pin [gcell_of {*}[centre [$driver getBBox]]]
    set cell [gcell_of {*}[centre [$load getBBox]]]
    set corner [gcell_of [expr {([lindex $cell 0] + [lindex $cell 2]) / 2}] [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]]
    # layer, via layer, box, connected to a pin; in the order of the path from the driver
    set guides [list \
        [list met4 met4 [span $pin $pin] 1] \
        [list met3 met4 [span $pin $pin] 0] \
        [list met3 met3 [span $pin $corner] 0] \
        [list met2 met3 [span $corner $corner] 0] \
        [list met2 met2 [span $corner $cell] 0] \
        [list met1 met2 [span $cell $cell] 0] \
        [list li1 met1 [span $cell $cell] 1]]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via rect connected
        set created [odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $via] $rect 0]
        $created setIsConnectedToTerm $connected
    }
    utl::info FLW 366 [format "%s: guides from the pin's gcell at (%.1f, %.1f) to the buffer's at (%.1f, %.1f)" [$net getName] \
        [ord::dbu_to_microns [lindex $pin 0]] [ord::dbu_to_microns [lindex $pin 1]] \
        [ord::dbu_to_microns [lindex $cell 0]] [ord::dbu_to_microns [lindex $cell 1]]]
}

set moves {}
set detours 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach driver [$inst getITerms] {
        if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
        set net [$driver getNet]
        if {![detoured $net $driver]} continue
        incr detours
        # diodes stay where they are
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
                lappend loads $iterm
            }
        }
        set length [format %.1f [wire_length [$net getWire]]]
        set buffer [[lindex $loads 0] getInst]
        set band [band_under $buffer]
        if {[llength $loads] != 1 || ![llength $band]} {
            utl::error FLW 352 "[$inst getName]/[[$driver getMTerm] getName]: $length um of wire to [llength $loads] loads, not one buffer under a $rule_reserved_layer band, which this stage does not repair"
        }
        # beside the band on the side of the pin, 1 um clear of it
        lassign $band x0 y0 x1 y1
        lassign [centre [$driver getBBox]] px py
        set width [[$buffer getBBox] getDX]
        set clear [ord::microns_to_dbu 1.0]
        if {$px - $x0 < $x1 - $px} {
            set x [expr {$x0 - $clear - $width}]
        } else {
            set x [expr {$x1 + $clear}]
        }
        lassign [$buffer getLocation] old_x y
        utl::info FLW 353 [format "%s/%s: %s um of wire to %s at (%.2f, %.2f), under the band at %.2f um; moved to x = %.2f um" \
            [$inst getName] [[$driver getMTerm] getName] $length [$buffer getName] [ord::dbu_to_microns $old_x] \
            [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x]]
        lappend moves [list $buffer $x $y $driver]
    }
}
utl::info FLW 354 "$detours SRAM output nets with a detour, [llength $moves] buffers to move"

if {[llength $moves]} {
    # Only the moved buffers are legalized: every other cell is locked around the placement.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    global_route -start_incremental -allow_congestion
    foreach move $moves {
        lassign $move buffer x y
        $buffer setPlacementStatus PLACED
        $buffer setLocation $x $y
    }
    legalize $out
    foreach move $moves {
        lassign $move buffer x y driver
        if {[llength [band_under $buffer]]} {
            utl::error FLW 355 "[$buffer getName] stands under a $rule_reserved_layer band after legalization"
        }
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    # The incremental global route took the read net round the macro's west corner again in a
    # trial of this stage on run O's database (430 um of wire from the moved buffer), since it
    # counts the channel's gcells above the pin as full on met2 to met4. The read net gets its
    # guides by hand instead: on the pin's layer in the pin's gcell, along met3 to the buffer's
    # column, up or down met2 to the buffer's gcell and down to its pin. The detailed router
    # makes room in those gcells by routing their other nets again.
    foreach move $moves {
        lassign $move buffer x y driver
        direct_guides [$driver getNet] $driver [$buffer findITerm A]
    }
    route_around_trunks -droute_end_iter 30 -output_drc $build_dir/reports/${out}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations} {
        utl::error FLW 356 "$out: $violations violations left"
    }
    foreach move $moves {
        lassign $move buffer x y driver
        set net [$driver getNet]
        if {[detoured $net $driver]} {
            utl::error FLW 357 "[$net getName] still takes a detour after the repair"
        }
        utl::info FLW 358 [format "%s: %.1f um of wire after the repair" [$net getName] [wire_length [$net getWire]]]
    }
    set left [check_antennas -report_file $build_dir/reports/${out}_antennas.rpt]
    if {$left} {
        utl::error FLW 359 "$out: $left nets over the antenna rule"
    }
}
save_stage $out
