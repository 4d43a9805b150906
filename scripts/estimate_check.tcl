# The flow's estimate against the extraction on a routed database (CHECK_DB, with the first ECO
# round's ss extraction CHECK_SPEF): the setup slack, arrival and required time at ss of the worst
# endpoints under each, and the wire capacitance of a sample of about 4,000 nets. global_route
# finds no net left to route on a routed database, so the estimate is the estimator's own, on the
# flow's layer values.
source flow/corners.tcl
source flow/extract.tcl
foreach variable {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        utl::error CHK 120 "$variable must name an existing file"
    }
}
set ::env(BUILD_IN) [file dirname $::env(CHECK_DB)]
open_corners [file rootname [file tail $::env(CHECK_DB)]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
rename_driver_nets
global_route -allow_congestion -verbose
estimate_parasitics -global_routing

set ends [find_timing_paths -path_delay max -corner ss -group_path_count 300 -endpoint_path_count 1 -sort_by_slack]
set est [dict create]
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    dict set est $pin [list $slack $arrival [expr {$arrival + $slack}]]
}
set nets [get_nets -hierarchical *]
set sample {}
set step [expr {max(1, [llength $nets] / 4000)}]
proc wire_cap {name} {
    tee -quiet -variable text [list report_net -corner ss -digits 6 $name]
    if {[regexp {Wire capacitance:\s*([0-9.eE+-]+?)(?:-([0-9.]+[0-9.eE+-]*))?\s} $text -> low high]} {
        return [expr {$high ne "" ? $high : $low}]
    }
    return {}
}
for {set i 0} {$i < [llength $nets]} {incr i $step} {
    set name [get_full_name [lindex $nets $i]]
    set wire [wire_cap $name]
    if {$wire ne {}} {
        lappend sample [list $name $wire]
    }
}
if {[llength $sample] < 1000} {
    utl::error CHK 121 "only [llength $sample] nets have an estimated wire capacitance"
}
read_spef -corner ss $::env(CHECK_SPEF)
set diffs {}
set adiffs {}
set rdiffs {}
foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $est $pin]} continue
    lassign [dict get $est $pin] slack arrival required
    set new_slack [get_property $end slack]
    set new_arrival [get_property [lindex [get_property $end points] end] arrival]
    lappend diffs [expr {$new_slack - $slack}]
    lappend adiffs [expr {$new_arrival - $arrival}]
    lappend rdiffs [expr {$new_arrival + $new_slack - $required}]
}
proc stats {name values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    puts [format "%s: %d, mean %.3f, median %.3f, min %.3f, max %.3f" $name $n \
        [expr {[::tcl::mathop::+ {*}$sorted] / $n}] [lindex $sorted [expr {$n / 2}]] [lindex $sorted 0] [lindex $sorted end]]
}
stats "slack extracted - estimated" $diffs
stats "arrival extracted - estimated" $adiffs
stats "required extracted - estimated" $rdiffs

set est_total 0.0
set ext_total 0.0
set ratios {}
foreach entry $sample {
    lassign $entry name wire
    set extracted [wire_cap $name]
    if {$extracted ne {} && $wire > 0.002} {
        set est_total [expr {$est_total + $wire}]
        set ext_total [expr {$ext_total + $extracted}]
        lappend ratios [expr {$extracted / $wire}]
    }
}
puts [format "wire cap sample: estimated %.3f pF, extracted %.3f pF, ratio %.3f" $est_total $ext_total [expr {$ext_total / $est_total}]]
stats "per-net ratio extracted/estimated" $ratios
