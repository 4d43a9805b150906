# Setup slack at ss in func through every hold buffer that the flow inserted, on a database with
# its extracted ss parasitics. Fails when a hold buffer is found with less than CHECK_MARGIN (ns)
# of setup slack, or when none is found.
foreach name {CHECK_DB CHECK_SPEF CHECK_PLATFORM CHECK_MARGIN} {
    if {![info exists ::env($name)]} {
        utl::error CHK 100 "$name is not set"
    }
}
source $::env(CHECK_PLATFORM)/rules.tcl
read_db $::env(CHECK_DB)
read_liberty $platform_slow_lib
foreach lib $platform_sram_libs {
    read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# hold buffers by name: holdN from the tree and route stages, eco_<stage>_hold_N from the ECO rounds
set found {}
foreach inst [[ord::get_db_block] getInsts] {
    set leaf [lindex [split [string map {\\ {}} [$inst getName]] /] end]
    if {[regexp {^hold\d+$} $leaf] || [regexp {_hold_\d+$} $leaf]} {
        lappend found [$inst getName]
    }
}
if {![llength $found]} {
    utl::error CHK 101 "no hold buffers found in $::env(CHECK_DB)"
}

# Buffers on the scan path only have no setup path in func, where scan_en is held at 0.
set rows {}
set idle {}
foreach name $found {
    # A name inside the hierarchy keeps the database's escaped brackets, which get_pins reads as
    # literal brackets.
    set output [get_pins -quiet "$name/X"]
    if {[llength $output] != 1} {
        set output [get_pins -quiet "[string map {\\ \\\\} $name]/X"]
    }
    if {[llength $output] != 1} {
        utl::error CHK 102 "$name has no output X"
    }
    set paths [find_timing_paths -through $output -path_delay max]
    if {[llength $paths] != 1} {
        lappend idle $name
        continue
    }
    set path [lindex $paths 0]
    lappend rows [list [get_property $path slack] $name [get_full_name [get_property $path endpoint]]]
}

set short 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name endpoint
    if {$slack < $::env(CHECK_MARGIN)} {
        incr short
    }
    puts [format "%8.3f  %s -> %s" $slack $name $endpoint]
}
foreach name $idle {
    puts [format "%8s  %s (no path in func)" - $name]
}
puts [format "%d hold buffers, %d on func paths, %d of them with setup slack under %s ns at ss" \
    [llength $found] [llength $rows] $short $::env(CHECK_MARGIN)]
if {$short} {
    utl::error CHK 104 "$short hold buffers have setup slack under $::env(CHECK_MARGIN) ns at ss"
}
