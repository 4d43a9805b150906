source flow/settings.tcl
source build/platform/sky130hd/rules.tcl
set_thread_count $threads

set database $::env(CHECK_DB)
read_db $database
read_liberty $platform_slow_lib
foreach lib $platform_sram_libs {
    read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# constraints
set mode $::env(MODE)
utl::redirectStringBegin
set read_failed [catch {read_sdc constraints/$mode.sdc} message]
check_setup -verbose -unconstrained_endpoints
set log [utl::redirectStringEnd]
puts $log
if {$read_failed} {
    lappend failures "$mode: constraints/$mode.sdc stops: $message"
}
foreach line [split $log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "$mode: a constraint matches nothing: $line"
    }
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
        lappend failures "$mode: $count unconstrained endpoints"
    }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $supply_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net [list $supply_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file build/flow/reports/ci_grid_$net.rpt} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 41 "[llength $failures] CI flow checks failed on $database in $mode mode"
}
puts "CI flow checks passed on $database in $mode mode"
