#!/bin/bash
set -u -o pipefail

usage="usage: ring_race.sh OUT_DIR CFG_RING_RTL [DEFINE...]"
out=${1:?$usage}
rtl=${2:?$usage}
shift 2
defines=("${@/#/-D}")
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
cells=$kit/verilog
bench=tests/cases/ring_race_tb.v

fail() {
    echo "ring_race FAILED: $*"
    exit 1
}

for tool in yosys sta iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done

export RING_LIBERTY=$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export RING_SOURCES="$rtl rtl/sync_cell.v rtl/reset_sync.v rtl/clock_mux.v"
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in $RING_SOURCES "$RING_LIBERTY" "$bench" "${models[@]}" scripts/ring_race_synth.tcl \
        scripts/ring_race_sdf.tcl; do
    [ -s "$file" ] || fail "$file not found"
done

mkdir -p "$out"
export RING_NETLIST=$out/cfg_ring.v
export RING_SDF=$out/cfg_ring.sdf
rm -f "$RING_NETLIST" "$RING_SDF" "$out/ring_race.vvp" "$out/sim.log"
echo "ring_race: $rtl${defines:+ with ${defines[*]}}"

# netlist
yosys -q -c scripts/ring_race_synth.tcl -l "$out/synth.log" > /dev/null 2>&1 \
    || fail "synthesis, see $out/synth.log"
[ -s "$RING_NETLIST" ] || fail "no netlist written, see $out/synth.log"
count=$(awk '$NF == "cells" { count = $1 } END { print count }' "$out/synth.log")
echo "ring_race: netlist of $count cells"

# Liberty delays at tt
sta -no_init -exit scripts/ring_race_sdf.tcl > "$out/sdf.log" 2>&1 || fail "SDF, see $out/sdf.log"
[ -s "$RING_SDF" ] || fail "no SDF written, see $out/sdf.log"

# OpenSTA writes the operating voltage and temperature with no typical value, which Icarus reports
# as an SDF error.
sed -i -E 's/^ \((VOLTAGE|TEMPERATURE) ([-0-9.]+)::([-0-9.]+)\)$/ (\1 \2:\2:\3)/' "$RING_SDF"

# compile
# Every net appears in the SDF as a zero interconnect, which Icarus takes only with -ginterconnect.
# Icarus skips the models' timing checks, so no notifier ever fires: a flop whose data moves at
# its clock edge takes one side or the other, as a synchronizer's first stage does, never X.
if ! iverilog -g2012 -gspecify -ginterconnect "${defines[@]}" -s ring_race_tb -o "$out/ring_race.vvp" \
        "$bench" "$RING_NETLIST" "${models[@]}" > "$out/compile.log" 2>&1; then
    grep -i error "$out/compile.log" | head -20
    fail "compilation, see $out/compile.log"
fi

# simulate
timeout 900 vvp -n "$out/ring_race.vvp" +sdf="$RING_SDF" 2>&1 | grep -v "TIMINGCHECK not supported" \
    > "$out/sim.log"
status=$?
grep "^ring_race" "$out/sim.log"
[ $status -ne 124 ] || fail "simulator timed out"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/sim.log"
if grep -q "SDF ERROR" "$out/sim.log"; then
    grep -m 5 "SDF ERROR" "$out/sim.log"
    fail "SDF annotation, see $out/sim.log"
fi
grep -q "^ring_race delays from " "$out/sim.log" || fail "no delay line in $out/sim.log"
grep -q "^ring_race PASSED$" "$out/sim.log"
