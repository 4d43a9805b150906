# Adds one met5 strap across the middle of a macro to the supply net.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set layer [$tech findLayer met5]

set macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq {}} {
    utl::error CHK 24 "no macro found"
}
set swires [[$block findNet VDD] getSWires]
if {![llength $swires]} {
    utl::error CHK 25 "VDD has no special wires"
}

set box [$macro getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbSBox_create [lindex $swires 0] $layer [$box xMin] [expr {$y - 800}] [$box xMax] [expr {$y + 800}] STRIPE
write_db $::env(SPOILED_DB)
puts [format "spoiled: VDD has a met5 strap across %s at y %.3f um" [$macro getName] [expr {$y / double($units)}]]
