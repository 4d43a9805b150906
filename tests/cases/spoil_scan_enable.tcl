# One scan flop's enable taken off the scan-enable tree and tied to the flop's own data net
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst {u_cfg_ring/reject_total\[0\]$_SDFF_PN0_}]
if {$inst eq "NULL"} {
    puts "spoil_scan_enable: flop u_cfg_ring/reject_total\[0\] not found"
    exit 1
}
set enable [$inst findITerm SCE]
set data [[$inst findITerm D] getNet]
$enable disconnect
$enable connect $data
write_db $::env(SPOILED_DB)
