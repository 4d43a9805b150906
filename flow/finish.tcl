source flow/corners.tcl
source flow/extract.tcl
open_corners 15_checked

rename_driver_nets

# Synthesis named the results of inlined functions after the RTL file's absolute path, so the
# netlist and parasitics views of a checkout elsewhere differed from the committed ones (run of
# commit fb055a4 from a clean checkout: the rebuilt check failed on the netlist and the three
# SPEFs). Those nets lose the checkout's folder here.
# The database holds the slashes of such a name escaped.
set prefix [string map {/ \\/} "[pwd]/"]
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string first $prefix $name] >= 0} {
        $net rename [string map [list $prefix {}] $name]
        incr stripped
    }
}
utl::info FLW 144 "$stripped net names without the checkout's folder $prefix"

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/final.v

# checks on the routed layout
check_antennas -report_file $build_dir/reports/final_antennas.rpt
# final.spef is the ss corner's, with the kit's maximum rules as sign-off extracts it, and
# final_ff.spef the ff corner's, with the minimum rules.
set_propagated_clock [all_clocks]
foreach corner {ss ff} rules [corner_rules] file {final.spef final_ff.spef} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/$file
}
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final_ff.spef
report_corners final
