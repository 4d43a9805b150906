# Routed against guided length of the nets on the worst setup paths at ss in func, on the routed
# database before the first ECO round (CHECK_DB, with the ss extraction CHECK_SPEF that the round
# writes). Each net is listed with its guide and routed length and the region of its pins' centre.
source flow/corners.tcl
source flow/extract.tcl
foreach variable {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        utl::error CHK 110 "$variable must name an existing file"
    }
}
set paths_wanted [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 100}]
set ::env(BUILD_IN) [file dirname $::env(CHECK_DB)]
open_corners [file rootname [file tail $::env(CHECK_DB)]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
rename_driver_nets
read_spef -corner ss $::env(CHECK_SPEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The guides are runs of routing cells; a run of n cells counts as n - 1 cells of wire.
proc lengths {net} {
    global units gcell_pitch
    set guide 0.0
    foreach entry [$net getGuides] {
        set box [$entry getBox]
        set guide [expr {$guide + max(0.0, max([$box dx], [$box dy]) / double($units) - $gcell_pitch)}]
    }
    if {![llength [$net getGuides]]} {
        utl::error CHK 111 "[$net getName] has no guides"
    }
    tee -quiet -variable text [list report_wire_length -net [$net getName] -detailed_route]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> routed]} {
        utl::error CHK 113 "no routed length for [$net getName]: [string trim $text]"
    }
    return [list $guide $routed]
}

# nets of the worst paths, each once, with the worst slack through it
set slack_of [dict create]
set ends [find_timing_paths -path_delay max -corner ss -group_path_count $paths_wanted -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $paths_wanted} {
    utl::error CHK 112 "[llength $ends] paths found, $paths_wanted wanted"
}
set ends [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends] 0 [expr {$paths_wanted - 1}]]
foreach end $ends {
    set slack [get_property $end slack]
    foreach point [get_property $end points] {
        if {[catch {get_property $point pin} pin] || [catch {get_property $pin direction} direction]
            || $direction ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set name [get_full_name $net]
        # clock tree nets are the tree's, not the router's detours
        if {[regexp {^(clk_|clknet_|clkbuf_)} $name]} continue
        if {![dict exists $slack_of $name]} {
            dict set slack_of $name $slack
        }
    }
}

set rows {}
dict for {name slack} $slack_of {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [lengths $net] guide routed
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend rows [list [expr {$routed - $guide}] $name $guide $routed $slack $x $y]
}

set guide_total 0.0
set routed_total 0.0
foreach row $rows {
    set guide_total [expr {$guide_total + [lindex $row 2]}]
    set routed_total [expr {$routed_total + [lindex $row 3]}]
}
puts [format "%d paths, %d nets: guides %.0f um, routed %.0f um (%+.1f%%)" [llength $ends] [llength $rows] \
    $guide_total $routed_total [expr {100.0 * ($routed_total - $guide_total) / max(1.0, $guide_total)}]]
puts [format "%9s %9s %9s %8s %8s %8s  %s" guide_um routed_um extra_um slack x_um y_um net]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
    lassign $row extra name guide routed slack x y
    puts [format "%9.0f %9.0f %9.0f %8.3f %8.0f %8.0f  %s" $guide $routed $extra $slack $x $y $name]
}
