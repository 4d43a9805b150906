#!/bin/bash
# The abstract check must pass the abstract as built, and fail it with a met4 obstruction over a
# reserved group, with a pin moved off its edge and with the met4 obstruction over ring_clk's pin.
set -u
lef=${1:?usage: check_abstract_spoiled.sh LEF DEF OUT_DIR}
def=${2:?usage: check_abstract_spoiled.sh LEF DEF OUT_DIR}
out=${3:?usage: check_abstract_spoiled.sh LEF DEF OUT_DIR}
python=${CHECK_PYTHON:-${PYTHON_EXE:-python3}}
mkdir -p "$out"
status=0

if ! $python scripts/check_abstract.py "$lef" "$def" > "$out/clean.log" 2>&1; then
    echo "check_abstract failed the abstract as built, see $out/clean.log"
    status=1
else
    tail -1 "$out/clean.log"
fi

expect_failure() {
    local name=$1 pattern=$2
    if ! $python tests/cases/spoil_abstract.py "$name" "$lef" "$out/$name.lef" > "$out/spoil_$name.log" 2>&1; then
        echo "could not spoil $lef, see $out/spoil_$name.log"
        status=1
        return
    fi
    grep "^spoiled:" "$out/spoil_$name.log"
    if $python scripts/check_abstract.py "$out/$name.lef" "$def" > "$out/$name.log" 2>&1; then
        echo "check_abstract passed the $name abstract"
        status=1
    elif ! grep -q -E -- "$pattern" "$out/$name.log"; then
        echo "check_abstract failed the $name abstract for another reason, see $out/$name.log"
        status=1
    else
        echo "check_abstract rejected the $name abstract: $(grep -m1 -E -- "$pattern" "$out/$name.log")"
    fi
}

expect_failure reserved "^FAIL reserved met4 group .* has an obstruction"
expect_failure pin "^FAIL pin gram_ack is not on the east edge"
expect_failure covered "^FAIL pin ring_clk lies under the met4 obstruction"

exit $status
