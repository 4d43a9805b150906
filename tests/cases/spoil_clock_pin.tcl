# ring_clk's met4 pin moves four met4 tracks west, into the reserved group beside it
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm ring_clk]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {4 * [$layer getPitchX]}]
set x0 [expr {[$box xMin] - $shift}]
set x1 [expr {[$box xMax] - $shift}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
$pin setPlacementStatus PLACED
write_db $::env(SPOILED_DB)
