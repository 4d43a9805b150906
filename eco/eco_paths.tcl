# Slack of the paths through the ECO's spare gates, in func, at one corner, on the ECO's database
# with the revision's extracted parasitics. Sign-off's slack check judges every endpoint; this
# only reports the new logic's paths for the ECO's run record.
foreach name {ECO_DB ECO_REPORT ECO_CORNER ECO_SPEF ECO_PLATFORM} {
    if {![info exists ::env($name)]} {
        utl::error FLW 340 "$name is not set"
    }
}
source $::env(ECO_PLATFORM)/rules.tcl
set libraries [dict create ss $platform_slow_lib ff $platform_fast_lib]
if {![dict exists $libraries $::env(ECO_CORNER)]} {
    utl::error FLW 341 "ECO_CORNER must be ss or ff"
}

# the gates that the ECO used, from its own report
set gates {}
set handle [open $::env(ECO_REPORT)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^spare cluster \S+, .* gates (.+)$} $line -> names]} {
        set gates $names
    }
}
close $handle
if {[llength $gates] == 0} {
    utl::error FLW 342 "$::env(ECO_REPORT) names no gates"
}

read_db $::env(ECO_DB)
read_liberty [dict get $libraries $::env(ECO_CORNER)]
foreach lib $platform_sram_libs {
    read_liberty $lib
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

foreach gate $gates {
    set outputs [get_pins -quiet $gate/Y]
    if {[llength $outputs] != 1} {
        utl::error FLW 343 "$gate has no output Y"
    }
    foreach delay {max min} {
        set path [find_timing_paths -through $outputs -path_delay $delay]
        if {[llength $path] != 1} {
            utl::error FLW 344 "no $delay path through $gate/Y"
        }
        set path [lindex $path 0]
        puts [format "%-18s %s %-5s slack %7.3f ns at %s" $gate $::env(ECO_CORNER) \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
