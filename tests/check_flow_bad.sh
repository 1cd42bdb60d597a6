#!/bin/bash
# Flow gate on bad constraints

# Run the gate of the partition's global placement with tests/cases/flow_bad.sdc, which leaves the
# outputs unconstrained and names a port that does not exist. The gate must fail on both.
set -u
cd "$(dirname "$0")/.."
echo "check_flow_bad: running the flow gate with tests/cases/flow_bad.sdc"
output=$(make --no-print-directory partition-gate-run FLOW_SDC="$PWD/tests/cases/flow_bad.sdc" 2>&1)
status=$?
echo "$output" | grep "check_flow: " | head -12

failed=0
if [ "$status" -eq 0 ]; then
    echo "check_flow_bad: FAIL, the gate passed on bad constraints"
    failed=1
fi
for expected in "constraint matches nothing: get_ports fab0_req_opcode" "check_setup reports"; do
    if ! echo "$output" | grep -q "check_flow: FAIL $expected"; then
        echo "check_flow_bad: FAIL, the gate let this pass: $expected"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
