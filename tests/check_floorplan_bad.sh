#!/bin/bash
# Floorplan check on a bad floorplan

# The case turns one parity data macro to face the core edge, moves a port to the east edge on M4,
# lengthens a scan chain past its limit and routes signals up to M9. The check must fail on each.
set -u
cd "$(dirname "$0")/.."
echo "check_floorplan_bad: running the floorplan check on tests/cases/floorplan_bad.json"
output=$(python3 scripts/check_floorplan.py --facts tests/cases/floorplan_bad.json)
status=$?
echo "$output" | grep -v "ok  "

# Expect a failing exit and every planted fault among the failures
failed=0
if [ "$status" -ne 1 ]; then
    echo "check_floorplan_bad: FAIL, the check exited with $status instead of 1"
    failed=1
fi
for expected in "signals route up to M7" "ports on the north edge" "ports on M3, M5, M7" \
        "chain 5 has 1620 flops" "u_data_hi/u_macro: pins on its west edge face" \
        "channel 0: fakeram_256x128 and fakeram_256x128 face pin to pin"; do
    if ! echo "$output" | grep -q "FAIL.*$expected"; then
        echo "check_floorplan_bad: FAIL, the check let this pass: $expected"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
