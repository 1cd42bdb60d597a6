#!/bin/bash
# The hand-off checks on bad copies of the views

set -u
cd "$(dirname "$0")/../.."
views=${1:-build/handoff}
views=$(realpath "${views%/}")
bad=${HANDOFF_BAD:-${views}_bad}
rm -rf "$bad"
mkdir -p "$bad"
missed=0
cases=0

# Run one check on its fault. It must exit non-zero with every EXPECTED line (a grep pattern) in its
# output and no FORBIDDEN one, so that a check which stops before it judges the fault does not count.
case_bad() {
    local name=$1 expected=$2 forbidden=$3
    shift 3
    local log=$bad/$name.log
    cases=$((cases + 1))
    echo "checks_bad: running $name"
    "$@" >"$log" 2>&1
    local status=$?
    local missing=0
    if [ "$status" -eq 0 ]; then
        echo "checks_bad: FAIL $name passed on its bad input (log $log)"
        missed=$((missed + 1))
        return
    fi
    while IFS= read -r pattern; do
        [ -n "$pattern" ] || continue
        if ! grep -a -q -- "$pattern" "$log"; then
            echo "checks_bad: FAIL $name exited $status without the line '$pattern' (log $log)"
            missing=1
        fi
    done <<<"$expected"
    while IFS= read -r pattern; do
        [ -n "$pattern" ] || continue
        if grep -a -q -- "$pattern" "$log"; then
            echo "checks_bad: FAIL $name stopped before it judged the fault: '$pattern' (log $log)"
            missing=1
        fi
    done <<<"$forbidden"
    if [ "$missing" -ne 0 ]; then
        missed=$((missed + 1))
        return
    fi
    grep -a -m 3 "FAIL" "$log" | sed 's/^/checks_bad:   /'
    echo "checks_bad: $name fails on its fault, as it should"
}

# Link a copy of the views, with VIEW replaced by the file that follows it, and the manifest updated to match
copy_views() {
    local folder=$1 view=$2 replacement=$3
    mkdir -p "$folder/iecc" "$folder/iecc_ecc"
    for path in "$views"/MANIFEST "$views"/iecc/* "$views"/iecc_ecc/*; do
        ln -s "$path" "$folder/${path#$views/}"
    done
    rm "$folder/$view"
    [ -n "$replacement" ] || return 0
    mv "$replacement" "$folder/$view"
    rm "$folder/MANIFEST"
    awk -v view="$view" -v sum="$(sha256sum "$folder/$view" | cut -d' ' -f1)" \
        '$3 == view { $1 = sum } { print }' "$views/MANIFEST" > "$folder/MANIFEST"
}

# Read-back without the partition's shift view at the fast corner
copy_views "$bad/missing_view" iecc_ecc/iecc_ecc_shift_fast.lib ""
case_bad read_back_missing_view \
    '^read_back: FAIL missing or empty view iecc_ecc/iecc_ecc_shift_fast.lib' '' \
    bash scripts/handoff/read_back.sh "$bad/missing_view"

# Read-back of a top netlist that names a cell the kit does not have
sed '0,/^ *INVx1_ASAP7_75t_R /s//    INVx1_ASAP7_75t_MISSING /' "$views/iecc/iecc.v" > "$bad/iecc.v"
copy_views "$bad/unknown_cell" iecc/iecc.v "$bad/iecc.v"
case_bad read_back_unknown_cell \
    '^read_back: FAIL iecc ecc_on slow: link' $'ended without a result\nmissing or empty view' \
    bash scripts/handoff/read_back.sh --only iecc:ecc_on:slow "$bad/unknown_cell"

# Read-back of top parasitics without the net of the isolation register
python3 - "$views/iecc/iecc_slow.spef" "$bad/iecc_slow.spef" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
index = re.search(r"^(\*\d+) iso_q$", text, re.M).group(1)
start = text.index(f"*D_NET {index} ")
end = text.index("*END", start) + len("*END\n")
open(sys.argv[2], "w").write(text[:start] + text[end:])
PYTHON
copy_views "$bad/unannotated" iecc/iecc_slow.spef "$bad/iecc_slow.spef"
case_bad read_back_unannotated \
    '^read_back: FAIL iecc ecc_on slow: net of .* is not annotated' $'ended without a result\nmissing or empty view' \
    bash scripts/handoff/read_back.sh --only iecc:ecc_on:slow "$bad/unannotated"

# Power intent with one clamp replaced by a buffer from the partition pin
python3 - "$views/iecc/iecc_pg.v" "$bad/iecc_pg_bypass.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
clamp = re.search(r"AND2x2_ASAP7_75t_\w+ (\\g_channel\[0\]\.u_clamp/g_bit\[100\]\.u_and )\s*\((.*?)\);", text, re.S)
data = re.search(r"\.A\(([^)]*)\)", clamp.group(2)).group(1)
output = re.search(r"\.Y\(([^)]*)\)", clamp.group(2)).group(1)
buffer = f"BUFx2_ASAP7_75t_R {clamp.group(1)} (.A({data}),\n    .VDD(VDD),\n    .VSS(VSS),\n    .Y({output}));"
open(sys.argv[2], "w").write(text[:clamp.start()] + buffer + text[clamp.end():])
PYTHON
case_bad power_intent_bypass \
    '^power_intent: FAIL u_ecc/.* reaches g_channel\[0\].u_clamp/g_bit\[100\].u_and (BUFx2_ASAP7_75t_R)' '' \
    python3 scripts/handoff/power_intent.py --netlist "$bad/iecc_pg_bypass.v" --upf "$views/iecc/iecc.upf" \
        --lef "$views/iecc_ecc/iecc_ecc.lef" --modes ecc_on ecc_off shift

# Power intent with the isolation register on the switched rail
python3 - "$views/iecc/iecc_pg.v" "$bad/iecc_pg_supply.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
register = re.search(r"\\iso_q\$\w+ \s*\(.*?\);", text, re.S)
changed = register.group(0).replace(".VDD(VDD)", ".VDD(VDD_ECC)")
open(sys.argv[2], "w").write(text[:register.start()] + changed + text[register.end():])
PYTHON
case_bad power_intent_supply \
    '^power_intent: FAIL iso_q\$[A-Za-z0-9_]* (.*) VDD is on VDD_ECC, not VDD' '' \
    python3 scripts/handoff/power_intent.py --netlist "$bad/iecc_pg_supply.v" --upf "$views/iecc/iecc.upf" \
        --lef "$views/iecc_ecc/iecc_ecc.lef" --modes ecc_on ecc_off shift

# Power intent that names iso_q, which the clamps do not follow in scan shift, as the isolation signal
sed 's/-isolation_signal clamp /-isolation_signal iso_q /' "$views/iecc/iecc.upf" > "$bad/iecc_signal.upf"
case_bad power_intent_signal \
    '^power_intent: FAIL clamp .* enable .* differs from the isolation signal iso_q' '' \
    python3 scripts/handoff/power_intent.py --netlist "$views/iecc/iecc_pg.v" --upf "$bad/iecc_signal.upf" \
        --lef "$views/iecc_ecc/iecc_ecc.lef" --modes ecc_on ecc_off shift

if [ "$missed" -ne 0 ]; then
    echo "checks_bad: FAIL $missed of $cases cases"
    exit 1
fi
echo "checks_bad: PASS, each of $cases cases fails on its fault"
