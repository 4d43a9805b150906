source flow/open.tcl
open_stage 2_floorplan

# supplies
add_global_connection -net $supply_net -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_net -pin_pattern {^VPB$}
add_global_connection -net $supply_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $supply_net -ground $ground_net

# core grid
# The met4 straps sit in the free part of each reserved period, one pair per 32 tracks, centred
# 14 and 23 tracks past the start of a band, so they never touch a reserved track.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_band [lindex [reserved_bands $core_x0 [expr {$core_x0 + 100.0}]] 0 0]
set band_track [expr {$first_band + $rule_reserved_wire / 2.0}]
set strap_width 1.6
set strap_pitch [expr {$rule_reserved_period * $rule_reserved_pitch}]
set power_offset [expr {$band_track + 14 * $rule_reserved_pitch - $core_x0}]
set strap_spacing [expr {9 * $rule_reserved_pitch - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $power_offset \
    -spacing $strap_spacing -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grids
# The core's met5 straps drop onto the met4 supply rings at each macro's east and west edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $response_master $gram_master] \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# met5 lanes over the macros
# The modem's nets cross a macro on met5, north to south, so each met5 strap is cut back to the
# supply rings at the macro's east and west edges and the rest of the macro is left open. The
# lane takes in the halos above and below the macro as well: a full strap there stopped a net
# that leaves a reserved met4 group at the halo from entering the lane (design review R28).
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set ring_reach 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set west [$box xMax]
                set east [expr {[$master getWidth] - [$box xMin]}]
                set ring_reach [expr {max($ring_reach, min($west, $east))}]
            }
        }
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    lappend lanes [list [expr {[$box xMin] + $ring_reach}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] - $ring_reach}] [expr {[$box yMax] + $halo}]]
}
set cut_straps 0
foreach net_name [list $supply_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne $met5} continue
            set y0 [$sbox yMin]
            set y1 [$sbox yMax]
            set pieces [list [list [$sbox xMin] [$sbox xMax]]]
            foreach lane $lanes {
                lassign $lane lane_x0 lane_y0 lane_x1 lane_y1
                if {$y1 <= $lane_y0 || $y0 >= $lane_y1} continue
                if {[$sbox isVia]} {
                    if {[$sbox xMax] > $lane_x0 && [$sbox xMin] < $lane_x1} {
                        utl::error FLW 60 "met5 via of $net_name inside a macro lane"
                    }
                    continue
                }
                set pieces [clip_span $pieces $lane_x0 $lane_x1]
            }
            if {[$sbox isVia] || [llength $pieces] == 1 && [lindex $pieces 0] eq [list [$sbox xMin] [$sbox xMax]]} {
                continue
            }
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            foreach piece $pieces {
                lassign $piece x0 x1
                odb::dbSBox_create $swire $met5 $x0 $y0 $x1 $y1 $shape
            }
            incr cut_straps
        }
    }
}
utl::info FLW 61 "met5 straps cut back at [llength $lanes] macros: $cut_straps"

check_power_grid -net $supply_net
check_power_grid -net $ground_net

save_stage 3_pdn
