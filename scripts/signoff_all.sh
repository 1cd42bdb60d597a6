#!/bin/sh
# Full rebuild and sign-off of both levels

set -u
cd "$(dirname "$0")/.."
log=build/signoff_all
mkdir -p "$log"
summary="$log/summary.txt"
: > "$summary"
failed=0

# Run one step, log it, and record its result without stopping the others
step() {
    name=$1
    shift
    echo "signoff_all: $name: $*"
    start=$(date +%s)
    if "$@" > "$log/$name.log" 2>&1; then
        result=PASS
    else
        result=FAIL
        failed=1
    fi
    verdict=$(grep -h "^SIGNOFF " "$log/$name.log" | tail -1)
    line="$result  $name  $(( $(date +%s) - start )) s  $verdict"
    echo "signoff_all: $line"
    echo "$line" >> "$summary"
}

# layout of both levels
step partition make partition-finish
step partition_eco make partition-eco-once
step views make views PARTITION_STAGE=6_final
step top make top-finish PARTITION_STAGE=6_final
step top_eco make top-eco-once

# sign-off of each level, the partition first, each with its figures recorded in runs/signoff.csv:
# the top's IR check takes the partition's workload power from the partition's recorded run
step signoff_partition signoff run signoff/iecc_ecc.toml --record
step signoff_top signoff run signoff/iecc.toml --record

# the project's own checks
step xprop_rtl make xprop-rtl
step xprop_netlist make xprop-netlist
step scan_flush make scan-flush
step bist_netlist make bist-netlist
step measure make measure
step flat_timing make flat-timing
step checks_bad make checks-bad

echo "signoff_all: summary"
cat "$summary"
exit $failed
