set start $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set hold_others [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)}]
file mkdir $out_dir
source $::env(ECO_PLATFORM)/rules.tcl
set started [clock seconds]

read_db $start
set block [ord::get_db_block]
apply_routing_rules

# reject count and its step
# The count steps on job_err_q, which reaches the counter's next-state logic through repair
# buffers. Blocking the step when all five bits are 1 holds the count at 31 whatever gates
# synthesis chose: step = job_err_q & ~(count[0] & count[1] & count[2] & count[3] & count[4]).
proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
        [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set registers {}
set count_nets {}
for {set bit 0} {$bit < 5} {incr bit} {
    set name "u_job_intake/reject_total\\\[$bit\\\]\$_DFF_PN0_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 301 "register $name not found"
    }
    lappend registers $inst
    lappend count_nets [[$inst findITerm Q] getNet]
}
if {[$block findNet eco1_reject_step] ne "NULL"} {
    utl::error FLW 306 "$start already holds the count at 31"
}
set source_inst [$block findInst {u_job_intake/job_err_q$_DFF_PN0_}]
if {$source_inst eq "NULL"} {
    utl::error FLW 302 "register u_job_intake/job_err_q not found"
}

# job_err_q's net and its buffered copies
set copies [dict create]
set pending [list [[$source_inst findITerm Q] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set copies $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend pending [output_net $inst]
        }
    }
}

# next-state logic of the count, up to the registers that feed it
set cone [dict create]
set pending {}
foreach inst $registers {
    lappend pending [[$inst findITerm D] getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_sequential $driver] || [dict exists $cone $driver]} continue
    dict set cone $driver 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# The gates that take the step, and all that they feed, must feed the count alone, or the block
# would reach other logic.
set step_loads {}
set step_sources [dict create]
set affected {}
dict for {inst flag} $cone {
    if {[is_buffer $inst] && [dict exists $copies [output_net $inst]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $copies [$iterm getNet]]} {
            lappend step_loads $iterm
            dict set step_sources [$iterm getNet] 1
            lappend affected $inst
        }
    }
}
set register_pins [dict create]
foreach inst $registers {
    dict set register_pins [$inst findITerm D] 1
}
set checked [dict create]
while {[llength $affected]} {
    set affected [lassign $affected inst]
    if {[dict exists $checked $inst]} continue
    dict set checked $inst 1
    foreach load [[output_net $inst] getITerms] {
        if {[$load isOutputSignal] || [dict exists $register_pins $load]} continue
        if {![dict exists $cone [$load getInst]]} {
            utl::error FLW 303 "[$inst getName] also feeds [pin_name $load], outside the count"
        }
        lappend affected [$load getInst]
    }
}
if {[llength $step_loads] == 0 || [dict size $step_sources] != 1} {
    utl::error FLW 304 "the count takes its step from [dict size $step_sources] nets, not one"
}
set step_source [lindex [dict keys $step_sources] 0]

# nearest free spare cluster
set spare_kinds {nand2 o21ai nor2 inv a21oi}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc cluster_free {prefix kinds} {
    set block [ord::get_db_block]
    set tie [$block findNet ${prefix}_tie_lo]
    if {$tie eq "NULL"} {
        return 0
    }
    foreach kind $kinds {
        set inst [$block findInst ${prefix}_$kind]
        if {$inst eq "NULL"} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                return 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}
set units [$block getDbUnitsPerMicron]
set x 0.0
set y 0.0
foreach inst $registers {
    lassign [center $inst] register_x register_y
    set x [expr {$x + $register_x / 5.0}]
    set y [expr {$y + $register_y / 5.0}]
}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> prefix]} {
        lassign [center $inst] cluster_x cluster_y
        set distance [expr {hypot($cluster_x - $x, $cluster_y - $y) / $units}]
        lappend clusters [list $distance $prefix [cluster_free $prefix $spare_kinds]]
    }
}
set cluster ""
foreach candidate [lsort -real -index 0 $clusters] {
    lassign $candidate distance prefix free
    utl::info FLW 314 [format "%s %.1f um from the count, %s" $prefix $distance [expr {$free ? "free" : "in use"}]]
    if {$free} {
        set cluster $prefix
        set cluster_distance $distance
        break
    }
}
if {$cluster eq ""} {
    utl::error FLW 305 "no free spare cluster"
}

# spare gates and their pins
# The o21ai keeps A1 on the cluster's tie net and serves as a NAND of A2 and B1.
set tie_name ${cluster}_tie_lo
lassign [lmap net $count_nets {$net getName}] count0 count1 count2 count3 count4
set step_net eco1_reject_step
set spare_pins [list \
    nand2 A  $count0 \
    nand2 B  $count1 \
    nand2 Y  eco1_count_01_n \
    o21ai A2 $count2 \
    o21ai B1 $count3 \
    o21ai Y  eco1_count_23_n \
    nor2  A  eco1_count_01_n \
    nor2  B  eco1_count_23_n \
    nor2  Y  eco1_count_0123 \
    inv   A  [$step_source getName] \
    inv   Y  eco1_reject_n \
    a21oi A1 eco1_count_0123 \
    a21oi A2 $count4 \
    a21oi B1 eco1_reject_n \
    a21oi Y  $step_net]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc snapshot_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set wires [$net getName] [wire_shapes $net]
    }
    return $wires
}

# state before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [snapshot_wires]

# reconnection
# Spare gates and tie nets are dont_touch, which odb enforces on every connect, so the mark is
# lifted for the change and set again after it.
global_route -start_incremental -allow_congestion
set spares [lmap kind $spare_kinds {string cat ${cluster}_$kind}]
set tie [$block findNet $tie_name]
foreach name $spares {
    [$block findInst $name] setDoNotTouch 0
}
$tie setDoNotTouch 0

set touched [dict create]
dict set touched $tie_name $tie
foreach {kind pin net_name} $spare_pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set iterm [[$block findInst ${cluster}_$kind] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name $net
}
foreach iterm $step_loads {
    $iterm disconnect
    $iterm connect [$block findNet $step_net]
}

foreach name $spares {
    [$block findInst $name] setDoNotTouch 1
}
$tie setDoNotTouch 1

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
utl::info FLW 310 "[dict size $touched] nets reconnected and routed again: [lsort [dict keys $touched]]"

# hold the other wires
# Every other signal net is held as the routing stages hold the clock trunks: special for the
# router, its wire copied into special wires and detached, its guides kept aside, with the stored
# access points dropped first.
source flow/trunk.tcl

set held {}
if {$hold_others} {
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        lappend others $net
    }
    forget_access_points
    set held [hold_nets $others]
    utl::info FLW 311 "[llength $held] other nets held"
}

set end_iteration 30
if {[info exists ::env(DR_END_ITER)]} {
    set end_iteration $::env(DR_END_ITER)
}
detailed_route -droute_end_iter $end_iteration -output_drc $out_dir/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
release_nets $held
utl::info FLW 312 "ECO route: $violations violations left"

# what changed
set wires_after [snapshot_wires]
set changed {}
dict for {name shapes} $wires_after {
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
        lappend changed $name
    }
}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
set seconds [expr {[clock seconds] - $started}]

set handle [open $out_dir/metal_eco.rpt w]
puts $handle "generated by eco/metal_eco.tcl"
puts $handle "start $start"
puts $handle [format "spare cluster %s, %.1f um from the count, gates %s" $cluster $cluster_distance $spares]
foreach {kind pin net_name} $spare_pins {
    puts $handle "connect ${cluster}_$kind/$pin $net_name"
}
foreach iterm $step_loads {
    puts $handle "move [pin_name $iterm] [$step_source getName] $step_net"
}
puts $handle "cells added $added, removed $removed, resized $resized, moved $moved"
puts $handle "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
puts $handle "other nets whose wires changed [llength $changed]"
foreach name [lsort $changed] {
    puts $handle "    $name"
}
puts $handle "held nets [llength $held]"
puts $handle "routing violations $violations"
puts $handle "antenna violations $antennas"
puts $handle "seconds $seconds"
close $handle
utl::info FLW 313 "ECO: $added cells added, $removed removed, $resized resized, $moved moved,\
    [dict size $touched] nets routed again, [llength $changed] other nets changed, $violations violations,\
    $antennas antenna violations, $seconds s"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out_dir/final.v
