#!/bin/bash
# A flop's padding taken by a neighbour, a signal wire on a reserved track and a met5 strap across a
# macro must each fail the rule check.
set -u
database=${1:?usage: check_rules_spoiled.sh DATABASE OUT_DIR}
out=${2:?usage: check_rules_spoiled.sh DATABASE OUT_DIR}
openroad="openroad -no_init -threads ${THREADS:-4} -exit"
mkdir -p "$out"
status=0

expect_failure() {
    local name=$1 mode=$2 pattern=$3
    if CHECK_DB=$out/$name.odb RULES_MODE=$mode $openroad scripts/check_rules.tcl > "$out/$name.log" 2>&1; then
        echo "check_rules passed the $name database"
        status=1
    elif ! grep -q -F -- "$pattern" "$out/$name.log"; then
        echo "check_rules failed the $name database for another reason, see $out/$name.log"
        status=1
    else
        echo "check_rules rejected the $name database: $(grep -m1 -F -- "$pattern" "$out/$name.log")"
    fi
}

# padding
if ! CHECK_DB=$database SPOILED_DB=$out/padding.odb $openroad tests/cases/spoil_padding.tcl > "$out/spoil_padding.log" 2>&1; then
    echo "could not spoil $database, see $out/spoil_padding.log"
    exit 1
fi
read -r cell flop < <(sed -n 's/^spoiled: \(\S*\) moved against \(\S*\)$/\1 \2/p' "$out/spoil_padding.log")
if [ -z "${flop:-}" ]; then
    echo "no spoiled cell named in $out/spoil_padding.log"
    exit 1
fi
expect_failure padding placement "padding: $flop and $cell "

# reserved track
if ! CHECK_DB=$database SPOILED_DB=$out/reserved.odb $openroad tests/cases/spoil_reserved.tcl > "$out/spoil_reserved.log" 2>&1; then
    echo "could not spoil $database, see $out/spoil_reserved.log"
    exit 1
fi
net=$(sed -n 's/^spoiled: net \(\S*\) has .*/\1/p' "$out/spoil_reserved.log")
if [ -z "$net" ]; then
    echo "no spoiled net named in $out/spoil_reserved.log"
    exit 1
fi
expect_failure reserved full "reserved: net $net has met4 "

# met5 across a macro
if ! CHECK_DB=$database SPOILED_DB=$out/lane.odb $openroad tests/cases/spoil_lane.tcl > "$out/spoil_lane.log" 2>&1; then
    echo "could not spoil $database, see $out/spoil_lane.log"
    exit 1
fi
macro=$(sed -n 's/^spoiled: VDD has a met5 strap across \(\S*\) .*/\1/p' "$out/spoil_lane.log")
if [ -z "$macro" ]; then
    echo "no spoiled macro named in $out/spoil_lane.log"
    exit 1
fi
expect_failure lane placement "over $macro"

exit $status
