source flow/open.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_timing_setup

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
set track_x 0.92
set track_y 0.68

proc microns {value} {
    global units
    return [expr {$value / double($units)}]
}

proc master_area {master} {
    global units
    return [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# measured area
# Flops count at the area of the scan flop that replaces them before placement.
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
    if {$twin ne "NULL" && $twin ne $master} {
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
utl::info FLW 10 [format "cells %.0f um2 with %d flops at scan area, macros %.0f um2" $cell_area $flops $macro_area]

# macros by master, in instance-name order
proc macros_of {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

set response_macros [macros_of $response_master]
set gram_macros [macros_of $gram_master]
if {[llength $response_macros] != 2 || [llength $gram_macros] != 8} {
    utl::error FLW 11 "expected 2 response and 8 gram macros, found [llength $response_macros] and [llength $gram_macros]"
}
set response_width [microns [[[lindex $response_macros 0] getMaster] getWidth]]
set response_height [microns [[[lindex $response_macros 0] getMaster] getHeight]]
set gram_width [microns [[[lindex $gram_macros 0] getMaster] getWidth]]
set gram_height [microns [[[lindex $gram_macros 0] getMaster] getHeight]]

# A bank's real and imaginary macros share their read address, and the bank number is the
# order of the pair in the netlist.
proc gram_banks {} {
    global gram_macros
    set pairs [dict create]
    foreach inst $gram_macros {
        set net [[$inst findITerm {addr1[0]}] getNet]
        dict lappend pairs [$net getName] $inst
    }
    set banks {}
    dict for {net members} $pairs {
        if {[llength $members] != 2} {
            utl::error FLW 12 "read address $net reaches [llength $members] gram macros"
        }
        lappend banks [list [[lindex $members 0] getName] $members]
    }
    return [lmap bank [lsort -dictionary -index 0 $banks] {lindex $bank 1}]
}

# Top edges land just above a routing-cell boundary, on the met3 track grid, within 7 um of the
# nominal place.
proc settle_y {nominal height low high {top_offset {}}} {
    global gcell_pitch macro_top_offset track_y
    if {$top_offset eq {}} {
        set top_offset $macro_top_offset
    }
    set from [expr {max($low, min($high, $nominal) - 7.0)}]
    set to [expr {min($high, max($low, $nominal) + 7.0)}]
    set best {}
    for {set y [expr {ceil($from / $track_y - 1e-9) * $track_y}]} {$y <= $to + 1e-9} {set y [expr {$y + $track_y}]} {
        set top [expr {$y + $height}]
        set miss [expr {fmod($top - $top_offset + 100 * $gcell_pitch, $gcell_pitch)}]
        set miss [expr {min($miss, $gcell_pitch - $miss)}]
        set score [expr {$miss * 1000.0 + abs($y - $nominal)}]
        if {$best eq {} || $score < [lindex $best 0]} {
            set best [list $score $y]
        }
    }
    if {$best eq {}} {
        utl::error FLW 13 "no macro position between $low and $high"
    }
    return [lindex $best 1]
}

# whether the span y0..y1 (um) overlaps any of the bands {{low high} ...}
proc in_bands {y0 y1 bands} {
    foreach band $bands {
        lassign $band low high
        if {$y1 > $low + 1e-6 && $y0 < $high - 1e-6} {
            return 1
        }
    }
    return 0
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

proc remove_taps {} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        }
    }
}

proc floorplan_at {core_width core_height} {
    global core_margin_x core_margin_y block
    global response_macros response_width response_height response_orients west_strip response_channel
    global gcell_pitch response_top_gap
    global gram_width gram_height gram_orients east_strip gram_column_gap gram_row_gap_min macro_halo
    global site_width row_height tap_distance macro_placements

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    set x0 $core_margin_x
    set y0 $core_margin_y
    set x1 [expr {$x0 + $core_width}]
    set y1 [expr {$y0 + $core_height}]
    initialize_floorplan -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
        -core_area [list $x0 $y0 $x1 $y1] -site unithd
    source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
    set macro_placements {}

    # response memories, read ports facing across the channel
    set x [snap_down [expr {$x0 + $west_strip}] $site_width]
    set middle [expr {($y0 + $y1) / 2.0}]
    set lower [settle_y [expr {$middle - $response_channel / 2.0 - $response_height}] $response_height \
        [expr {$y0 + 2 * $macro_halo}] [expr {$middle - $response_channel / 2.0 - $response_height + $gcell_pitch}] \
        [expr {$gcell_pitch - $response_top_gap}]]
    set upper [settle_y [expr {$middle + $response_channel / 2.0}] $response_height \
        [expr {$middle + $response_channel / 2.0}] [expr {$y1 - 2 * $macro_halo - $response_height}]]
    foreach inst $response_macros y [list $lower $upper] orient $response_orients {
        put_macro $inst $x $y $orient
        lappend macro_placements [list [$inst getName] $orient]
    }

    # gram banks, one row each from the south
    set east_x [snap_down [expr {$x1 - $east_strip - $gram_width}] $site_width]
    set west_x [snap_down [expr {$east_x - $gram_column_gap - $gram_width}] $site_width]
    set spare [expr {$core_height - 4 * $gram_height}]
    set gap [expr {$spare / 5.0}]
    set edge $gap
    if {$::gram_edge_band ne {}} {
        set edge $::gram_edge_band
        set gap [expr {($spare - 2 * $edge) / 3.0}]
    }
    if {$gap < $gram_row_gap_min} {
        set gap $gram_row_gap_min
        set edge [expr {($spare - 3 * $gap) / 2.0}]
    }
    if {$edge < 2 * $macro_halo} {
        utl::error FLW 14 [format "gram column needs %.1f um, core is %.1f um high" \
            [expr {4 * $gram_height + 3 * $gram_row_gap_min + 4 * $macro_halo}] $core_height]
    }
    set floor [expr {$y0 + 2 * $macro_halo}]
    set row 0
    set bank_bands {}
    foreach bank [gram_banks] {
        set nominal [expr {$y0 + $edge + $row * ($gram_height + $gap)}]
        set ceiling [expr {$y1 - 2 * $macro_halo - (4 - $row) * $gram_height - (3 - $row) * $gram_row_gap_min}]
        set y [settle_y $nominal $gram_height $floor $ceiling]
        foreach inst $bank x [list $west_x $east_x] orient $gram_orients {
            put_macro $inst $x $y $orient
            lappend macro_placements [list [$inst getName] $orient]
        }
        lappend bank_bands [list [expr {$y - $macro_halo}] [expr {$y + $gram_height + $macro_halo}]]
        set floor [expr {$y + $gram_height + $gram_row_gap_min}]
        incr row
    }

    # The row channels between Gram banks carry the banks' buses, so they carry no logic. The
    # banks' add stages stand in the middle channel between the columns, beside both macros'
    # write pins; in release 1.2 they stood west of the columns, and the imaginary macro's write
    # data crossed the real one in the row channels. Beside the banks, rows end a strip short of
    # the west halo of the Gram columns, where the buses turn north and south into the channels.
    # The channels themselves, and the bands south and north of the columns, keep their rows
    # from the west rows to the east strip, under a soft blockage: the global placer leaves them
    # to the buses, and the repair buffers of the buses, the clock tree and hold repair may stand
    # in them beside the macro pins. Without rows there (run C), those buffers were legalized
    # into wedges at the row ends at the channel mouths, where the router left 3,565 of its
    # 4,103 violations, and the macros' read pins drove up to 340 fF of channel wire.
    # The east strip keeps its rows for the Gram read port, whose inputs are the banks' read data
    # and the gram_* ports on the east edge. Placed west of the columns, as in run B, each read
    # bit crossed the column region twice.
    global gram_route_strip
    set units [$block getDbUnitsPerMicron]
    set keep_x [expr {round([snap_down [expr {$west_x - $macro_halo - $gram_route_strip}] $site_width] * $units)}]
    set east_from [expr {round(ceil(($east_x + $gram_width + $macro_halo - $x0) / $site_width - 1e-9) * $site_width * $units \
        + $x0 * $units)}]
    set middle_from [expr {round(ceil(($west_x + $gram_width + $macro_halo - $x0) / $site_width - 1e-9) * $site_width * $units \
        + $x0 * $units)}]
    set middle_to [expr {round(floor(($east_x - $macro_halo - $x0) / $site_width + 1e-9) * $site_width * $units + $x0 * $units)}]
    set channel_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $keep_x} continue
        if {![in_bands [microns [$box yMin]] [microns [$box yMax]] $bank_bands]} {
            incr channel_rows
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [expr {($keep_x - [$box xMin]) / $spacing}]
        set east_sites [expr {([$box xMax] - $east_from) / $spacing}]
        set middle_sites [expr {($middle_to - $middle_from) / $spacing}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
        }
        if {$middle_sites > 0} {
            odb::dbRow_create $block ${name}_middle $site $middle_from [lindex $origin 1] $orient HORIZONTAL $middle_sites $spacing
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_from [lindex $origin 1] $orient HORIZONTAL $east_sites $spacing
        }
    }
    utl::info FLW 18 [format "rows end at x %.2f um, west of the Gram banks, and start again at x %.2f um, east of them" \
        [expr {$keep_x / double($units)}] [expr {$east_from / double($units)}]]
    utl::info FLW 19 "$channel_rows rows run through the Gram channels and the bands beside the columns"
    set ::gram_keep_x $keep_x
    set ::gram_east_x $east_from
    set ::gram_middle [list $middle_from $middle_to]
    set ::gram_bank_bands $bank_bands

    tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc utilization {} {
    global block
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [master_area [$inst getMaster]]}]
    }
    set core [$block getCoreArea]
    return [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# outline
# Taps follow the rows that the macros leave, so the outline is sized again once they are in.
# With core_outline set, the outline is the frozen one and only the utilization is reported.
set tap_area 0.0
for {set round 1} {$round <= 6} {incr round} {
    if {[llength $core_outline]} {
        lassign $core_outline core_width core_height
    } else {
        set core_area [expr {($macro_area + $cell_area + $tap_area) / $target_utilization}]
        set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
        set core_width [expr {round($core_height * $aspect_ratio / $track_x) * $track_x}]
    }
    remove_taps
    floorplan_at $core_width $core_height
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        }
    }
    set planned [expr {($macro_area + $cell_area + $tap_area) / ($core_width * $core_height)}]
    utl::info FLW 15 [format "round %d: core %.2f x %.2f um, taps %.0f um2, utilization %.4f" \
        $round $core_width $core_height $tap_area $planned]
    if {[llength $core_outline] || abs($planned - $target_utilization) < $utilization_tolerance / 4} break
}

# The global placer does not read the rows, so without a blockage it spreads cells over the Gram
# columns and legalization piles them against the ends of the rows. The banks' bands are blocked
# outright; the channels and the bands beside the columns get a soft blockage, which the global
# placer keeps out of and legalization does not.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set edges [list [$core yMin]]
foreach band $gram_bank_bands {
    lassign $band low high
    lappend edges [expr {round($low * $units)}] [expr {round($high * $units)}]
}
lappend edges [$core yMax]
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges [expr {$index + 1}]]
    if {$index % 2 == 0} {
        set blockage [odb::dbBlockage_create $block $gram_keep_x $low $gram_east_x $high]
        $blockage setSoft
        continue
    }
    lassign $gram_middle middle_from middle_to
    if {$middle_to > $middle_from} {
        odb::dbBlockage_create $block $gram_keep_x $low $middle_from $high
        odb::dbBlockage_create $block $middle_to $low $gram_east_x $high
    } else {
        odb::dbBlockage_create $block $gram_keep_x $low $gram_east_x $high
    }
}

# ports
# Each edge takes its interfaces in table order, bits from 0 up, west and east from the south,
# north and south from the west. The clock and core reset start at the southwest corner.
proc port_bits {name} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        set full [$bterm getName]
        if {$full eq $name} {
            return [list $full]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $full -> base index] && $base eq $name} {
            lappend bits [list $index $full]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 16 "port $name not found"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set layer_pitch {met2 0.46 met3 0.68 met4 0.92}
set layer_offset {met2 0.23 met3 0.34 met4 0.46}
set reserved_groups [reserved_bands [microns [$core xMin]] [microns [$core xMax]]]

# A clock port off its edge's layer takes the nearest track of its own layer, on met4 the nearest
# one outside every reserved group. The met4 straps come later with the power grid, between the
# groups, and check_floorplan sees that the pin clears them.
proc clock_pin_track {layer position} {
    global layer_pitch layer_offset rule_reserved_layer reserved_groups
    set pitch [dict get $layer_pitch $layer]
    set offset [dict get $layer_offset $layer]
    set nearest [expr {round(($position - $offset) / $pitch)}]
    set groups [expr {$layer eq $rule_reserved_layer ? $reserved_groups : {}}]
    for {set step 0} {1} {incr step} {
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
            set along [expr {$offset + $index * $pitch}]
            set free 1
            foreach group $groups {
                lassign $group left right
                if {$along > $left && $along < $right} {
                    set free 0
                }
            }
            if {$free} {
                return $along
            }
        }
    }
}

foreach {edge interfaces} $pin_edges {
    set layer [dict get $pin_layers $edge]
    set pitch [expr {[dict get $layer_pitch $layer] * $pin_pitch_tracks}]
    set offset [dict get $layer_offset $layer]
    set pins {}
    foreach name $interfaces {
        lappend pins {*}[port_bits $name]
    }
    set corner_pins {}
    if {$edge eq "west"} {
        set corner_pins [lrange $pins 0 1]
        set pins [lrange $pins 2 end]
    }
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    set start [expr {($length - ([llength $pins] - 1) * $pitch) / 2.0}]
    set positions {}
    foreach pin $corner_pins {
        lappend positions [expr {$core_margin_y + (1 + [llength $positions]) * $pitch}]
    }
    for {set index 0} {$index < [llength $pins]} {incr index} {
        lappend positions [expr {$start + $index * $pitch}]
    }
    foreach pin [concat $corner_pins $pins] position $positions {
        set along [expr {$offset + round(($position - $offset) / ($pitch / $pin_pitch_tracks)) * ($pitch / $pin_pitch_tracks)}]
        set pin_layer $layer
        if {[dict exists $clock_pin_layers $pin]} {
            set pin_layer [dict get $clock_pin_layers $pin]
            set along [clock_pin_track $pin_layer $position]
        }
        switch $edge {
            west {set location [list 0 $along]}
            east {set location [list $die_width $along]}
            south {set location [list $along 0]}
            north {set location [list $along $die_height]}
        }
        set size [expr {$edge in {west east} ? {1.0 0.3} : {0.3 1.0}}]
        place_pin -pin_name $pin -layer $pin_layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# reserved tracks
set bands [reserve_tracks $macro_halo]
utl::info FLW 17 "$bands reserved met4 band segments"

save_stage 2_floorplan
set handle [open $build_dir/reports/2_floorplan.rpt w]
puts $handle [format "core %.2f x %.2f um, utilization %.4f" \
    [microns [[$block getCoreArea] dx]] [microns [[$block getCoreArea] dy]] [utilization]]
foreach placement $macro_placements {
    set inst [$block findInst [lindex $placement 0]]
    set box [$inst getBBox]
    puts $handle [format "%s %s %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $handle
