#!/bin/bash
set -u
placed=$1
floorplan=$2
status=0

expect_failure() {
    local name=$1 script=$2 pattern=$3
    local spoiled=build/flow/spoiled_$name.odb
    local log=build/flow/logs/check_floorplan_spoiled_$name.log
    CHECK_DB=$placed SPOILED_DB=$spoiled openroad -no_init -exit $script > /dev/null || { status=1; return; }
    if CHECK_DB=$spoiled FLOORPLAN_DB=$floorplan openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl > $log 2>&1; then
        echo "check_floorplan passed the $name database"
        status=1
    elif ! grep -q -E -- "$pattern" $log; then
        echo "check_floorplan failed the $name database for another reason, see $log"
        status=1
    else
        echo "check_floorplan rejected the $name database: $(grep -m1 -E -- "$pattern" $log)"
    fi
}

expect_failure pin tests/cases/spoil_pin.tcl "port gram_ack is not on the east edge"
expect_failure scan_enable tests/cases/spoil_scan_enable.tcl "scan flop u_cfg_ring/reject_total.*0.*has its enable off scan_en"
expect_failure clock_pin tests/cases/spoil_clock_pin.tcl "port ring_clk at .* is within the met4 spacing of the reserved group"

exit $status
