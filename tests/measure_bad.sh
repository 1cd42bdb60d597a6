#!/bin/bash
# Measurement and flat timing on bad inputs

# The measurement gets an SLVT limit below the share, a clock slew limit of 1 ps and a query that
# matches nothing. Flat timing gets a SPEF that does not exist, then a port the top does not have.
# Each script must fail on its planted faults.
set -u
cd "$(dirname "$0")/.."
build=build/measure/bad
mkdir -p "$build"

# Take the flow's results unless the environment names other inputs
partition_results=build/flow/iecc_ecc/results/asap7/iecc_ecc/base
top_results=build/flow/iecc/results/asap7/iecc/base
database=${MEASURE_DATABASE:-$partition_results/3_place.odb}
flat_inputs=(--partition-netlist "${FLAT_PARTITION_NETLIST:-$partition_results/6_final.v}"
             --partition-spef "${FLAT_PARTITION_SPEF:-$partition_results/6_final.spef}"
             --top-netlist "${FLAT_TOP_NETLIST:-$top_results/6_final.v}"
             --top-spef "${FLAT_TOP_SPEF:-$top_results/6_final.spef}")
if [ "${FLAT_IDEAL_CLOCKS:-0}" = "1" ]; then
    flat_inputs+=(--ideal-clocks)
fi
passed=0
failed=0

# Judge one case by its exit status and the failures that it must report
judge() {
    local case=$1 status=$2 output=$3
    shift 3
    local missed=0
    if [ "$status" -eq 0 ]; then
        echo "measure_bad: FAIL $case passed on bad input"
        missed=1
    fi
    for expected in "$@"; do
        if ! echo "$output" | grep -q -- "$expected"; then
            echo "measure_bad: FAIL $case let this pass: $expected"
            missed=1
        fi
    done
    if [ "$missed" -eq 0 ]; then
        echo "measure_bad: ok   $case"
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# measurement with tightened targets
cat >"$build/measure_bad.sdc" <<'EOF'
source constraints/iecc_ecc_ecc_on.sdc
set_max_transition -clock_path 1 [get_clocks clk]
set_load 4 [get_ports fab0_req_opcode*]
EOF
echo "measure_bad: measuring $database with an SLVT limit of 1% and $build/measure_bad.sdc"
output=$(python3 scripts/measure_design.py iecc_ecc "$database" --corners slow --slvt-limit 0.01 \
    --sdc "$build/measure_bad.sdc" --out "$build/measure" 2>&1)
status=$?
echo "$output" | grep "FAIL"
judge measure_design "$status" "$output" "FAIL iecc_ecc: SLVT .* of cells, at most 1%" \
    "FAIL iecc_ecc slow: clock slew .* at most 1.0 ps" "FAIL iecc_ecc slow: every query of the SDC matches"

# flat timing without the partition's SPEF
echo "measure_bad: flat timing with $build/missing.spef"
output=$(bash scripts/flat_timing.sh "${flat_inputs[@]}" --partition-spef "$build/missing.spef" \
    --out "$build/flat_missing" 2>&1)
status=$?
echo "$output" | grep "FAIL"
judge "flat_timing missing SPEF" "$status" "$output" "FAIL .*$build/missing.spef does not exist"

# flat timing with a constraint that matches nothing
cat >"$build/flat_bad.sdc" <<'EOF'
source constraints/iecc_ecc_on.sdc
set_input_delay -clock clk -max 400 [get_ports fab0_req_opcode*]
EOF
echo "measure_bad: flat timing of ecc_on at the slow corner with $build/flat_bad.sdc"
output=$(bash scripts/flat_timing.sh "${flat_inputs[@]}" --modes ecc_on --corners slow \
    --sdc "ecc_on=$build/flat_bad.sdc" --out "$build/flat_sdc" 2>&1)
status=$?
echo "$output" | grep "FAIL"
judge "flat_timing unmatched constraint" "$status" "$output" \
    "FAIL ecc_on_slow: constraint matches nothing: get_ports fab0_req_opcode\*"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
