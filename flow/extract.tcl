# The kit's extraction rules for the ss and ff corners, as sign-off extracts them. Sourced by
# the stages that extract, apart from the corner setup, so that the stages before them keep
# their inputs.
proc corner_rules {} {
    set folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set rules [list $folder/rules.openrcx.sky130A.max.calibre $folder/rules.openrcx.sky130A.min.calibre]
    foreach file $rules {
        if {![file exists $file]} {
            utl::error FLW 99 "extraction rules $file not found"
        }
    }
    return $rules
}

# The tree stage gave each trunk net the name of the inverter that drives it, which a Verilog
# netlist cannot hold and a SPEF reader takes for the inverter's pin, so such a net takes a
# suffix. The ECO's first round does it before it extracts; later stages find none.
proc rename_driver_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    utl::info FLW 80 "$renamed nets renamed apart from their drivers"
}
