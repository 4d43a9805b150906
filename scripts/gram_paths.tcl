# Setup at ss in func to each Gram macro's write data, and how far each bank's add and write
# registers stand from their macros' write pins. CHECK_DB names a routed or globally routed stage
# of the flow; the global route's parasitics are used.
source flow/corners.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    utl::error CHK 90 "CHECK_DB must name an existing database"
}
set ::env(BUILD_IN) [file dirname $::env(CHECK_DB)]
open_corners [file rootname [file tail $::env(CHECK_DB)]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set inserted {^(wire|load_slew|rebuffer|split|clone|hold|input|output|max_length|buffer)\d*$}

proc guide_length {net} {
    tee -quiet -variable text [list report_wire_length -net $net -global_route]
    if {![regexp {global route length: ([0-9.]+)} $text -> length] &&
        ![regexp {wire length: ([0-9.]+)} $text -> length]} {
        utl::error CHK 91 "no global route length for $net"
    }
    return $length
}

proc centre {box} {
    global units
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# worst write-data path of each macro
puts [format "%-22s %8s %8s %6s %9s %9s" macro slack data stages buffers wire_um]
for {set index 0} {$index < 8} {incr index} {
    set macro "gram_sram\\\[$index\\\].u_gram/u_macro"
    set pins [get_pins "$macro/din0*"]
    if {[llength $pins] != 32} {
        utl::error CHK 92 "$macro has [llength $pins] write data pins"
    }
    tee -quiet -variable text [list report_checks -to $pins -path_delay max -corner ss -format full -fields {net} -digits 3]
    set slack {}
    set stages 0
    set buffers 0.0
    set wire 0.0
    set start {}
    set arrival {}
    set in_data 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} break
        if {[regexp {data arrival time} $line]} {
            set in_data 0
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            set arrival $time
            if {[regexp {/CLK$} $pin] && !$in_data} {
                set start $time
            }
            set slash [string last / $pin]
            set inst [string range $pin 0 [expr {$slash - 1}]]
            set leaf [lindex [split $inst /] end]
            if {[regexp {/(Q|X|Y|Q_N)$} $pin]} {
                set in_data 1
                incr stages
                if {[regexp $inserted $leaf]} {
                    set buffers [expr {$buffers + $delay}]
                }
            }
            continue
        }
        if {$in_data && [regexp {^\s+(\S+)\s+\(net\)} $line -> net]} {
            set wire [expr {$wire + [guide_length $net]}]
        }
    }
    if {$slack eq {}} {
        utl::error CHK 93 "no setup path to $macro/din0"
    }
    puts [format "%-22s %8.3f %8.3f %6d %9.3f %9.0f" "gram_sram\[$index\]" $slack [expr {$arrival - $start}] $stages $buffers $wire]
}

# distance of each bank's add and write registers from the nearest write data pin of each macro
puts ""
puts [format "%-6s %-14s %6s %9s %9s" bank macro flops median_um max_um]
for {set bank 0} {$bank < 4} {incr bank} {
    set flops {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_acc_xbar/bank\[$bank\].u_add/" $name] != 0 &&
            [string first "u_acc_xbar/bank\[$bank\].u_recent/" $name] != 0} continue
        if {![[$inst getMaster] isSequential]} continue
        lappend flops $inst
    }
    if {![llength $flops]} {
        utl::error CHK 94 "bank $bank has no add or write registers"
    }
    foreach half {0 1} {
        set macro [$block findInst "gram_sram\\\[[expr {2 * $bank + $half}]\\\].u_gram/u_macro"]
        if {$macro eq "NULL"} {
            utl::error CHK 95 "gram_sram\[[expr {2 * $bank + $half}]\] not found"
        }
        set targets {}
        foreach iterm [$macro getITerms] {
            if {[string match din0* [[$iterm getMTerm] getName]]} {
                lappend targets [centre [$iterm getBBox]]
            }
        }
        set distances {}
        foreach inst $flops {
            lassign [centre [$inst getBBox]] x y
            set best {}
            foreach target $targets {
                lassign $target px py
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best eq {} || $distance < $best} {
                    set best $distance
                }
            }
            lappend distances $best
        }
        set distances [lsort -real $distances]
        puts [format "%-6d %-14s %6d %9.0f %9.0f" $bank "gram_sram\[[expr {2 * $bank + $half}]\]" [llength $distances] \
            [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
    }
}
