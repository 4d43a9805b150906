source flow/corners.tcl

# SRAM read nets whose routed wire runs far longer than the way to their loads, on the antenna
# stage's result. An SRAM output may drive at most 27.56 fF, about 130 um of wire. In release 2.0
# the second ECO round put gram_sram[2]'s dout1[20] buffer under one of the met4 bands that the
# reserved-track rule keeps free from a macro's halo up through the channel, and the router
# reached it with 523 um of met1 round the macro's corner. The ECO rounds now put such buffers
# beside the bands, and this stage stops the flow on any detour that is left.
set in 14_antennas
set out 15_nets
open_corners $in

source flow/wire_length.tcl

set block [ord::get_db_block]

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

set detours 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach driver [$inst getITerms] {
        if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
        set net [$driver getNet]
        if {![detoured $net $driver]} continue
        incr detours
        utl::warn FLW 353 [format "%s/%s: %.1f um of wire to its loads" [$inst getName] [[$driver getMTerm] getName] \
            [wire_length [$net getWire]]]
    }
}
if {$detours} {
    utl::error FLW 354 "$detours SRAM output nets with a detour"
}
utl::info FLW 354 "no SRAM output net with a detour"
save_stage $out
