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
