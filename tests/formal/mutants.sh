#!/usr/bin/env bash
# Proofs of surviving mutants
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}/mutants
seconds=${MUTANT_SECONDS:-2400}

# Each proof applies tests/formal/mutants/NAME.patch to a copy of the RTL and works on one level:
#   equal     the patched copy makes sign-off's change, and dsec proves it equal to the RTL at every output
#   property  the patched copy adds a shadow of the mutated logic and an output mutant_differs, and pdr
#             proves that this output never rises
#   induction as property, with the facts that make mutant_differs inductive added to it, and dprove
#             proves that this output never rises, by BMC from reset and k-step induction
#   kinduction as induction, where the stated facts are inductive over a few cycles on their own: bmc3
#             checks the first 16 cycles from reset and ind proves the step over 4 cycles, which
#             leaves out the sequential synthesis that dprove tries first on a large level
# The entries named bad_* are bad inputs, which must fail; they run only when named.
table=(
    "clamp_open_bit iecc equal"
    "wd_ready_flush iecc property"
    "port_data_write ecc_channel equal"
    "bist_fail_reset iecc_ecc induction"
    "clean_hold_walk iecc_ecc kinduction"
    "bad_writeback_victim ecc_channel equal"
    "bad_wd_ready_unmasked iecc property"
    "bad_bist_macro_fault iecc_ecc induction"
    "bad_clean_hold_all iecc_ecc kinduction"
)
proofs=()
if [ $# -eq 0 ]; then
    for proof in "${table[@]}"; do
        [ "${proof#bad_}" = "$proof" ] && proofs+=("$proof")
    done
else
    for name in "$@"; do
        for proof in "${table[@]}"; do
            [ "${proof%% *}" = "$name" ] && proofs+=("$proof")
        done
    done
    if [ ${#proofs[@]} -ne $# ]; then
        echo "FAIL: unknown proof in: $*"
        exit 1
    fi
fi

mkdir -p "$build"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Build one level from a copy of the RTL into an AIG, with clock gates as enables and macros cut out
netlist() {
    local source=$1 top=$2 out=$3 only=$4
    local list=""
    for file in $files; do
        list="$list $source/$file"
    done
    yosys -q -l "$out.log" -p "read_verilog -sv -lib $here/boxes.v; read_verilog -sv $root/tests/xprop/AND2x2_ASAP7_75t_R.v;
        read_slang --top $top --compat vcs --ignore-timing --ignore-assertions $list;
        hierarchy -top $top; proc; flatten; memory_collect; memory_map; opt_clean; write_json $out.json" >/dev/null 2>&1 || return 1
    python3 "$here/miter_netlist.py" "$out.json" "$out.cut.json" --top "$top" $only || return 1

    # Start every register at zero, as the mutation check does
    yosys -q -l "$out.aig.log" -p "read_json $out.cut.json; hierarchy -top $top; setundef -zero -init; opt -fast; techmap; opt -fast;
        dfflegalize -cell \$_DFF_P_ 01; setundef -zero -init; aigmap; opt_clean; write_aiger -zinit -symbols $out.aig" >/dev/null 2>&1 || return 1
    rm -f "$out.json" "$out.cut.json"
}

failed=0
for proof in "${proofs[@]}"; do
    read -r name top kind <<<"$proof"
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir/copy"
    echo "== $name: $kind proof on $top with tests/formal/mutants/$name.patch"

    # reference netlist of the level, once a run
    if [ "$kind" = equal ] && [ ! -f "$build/rtl_$top.aig" ]; then
        echo "   building $top from the RTL"
        if ! netlist "$root" "$top" "$build/rtl_$top" ""; then
            echo "   $name: ERROR building $top from the RTL (see $build/rtl_$top.log)"
            failed=1
            continue
        fi
    fi

    # patched copy
    cp -r "$root/rtl" "$dir/copy/"
    if ! patch -s -p1 -d "$dir/copy" <"$here/mutants/$name.patch"; then
        echo "   $name: ERROR the patch does not apply"
        failed=1
        continue
    fi
    echo "   building $top from the patched copy"
    only=""
    [ "$kind" != equal ] && only="--only-output mutant_differs"
    if ! netlist "$dir/copy" "$top" "$dir/copy_$top" "$only"; then
        echo "   $name: ERROR building the patched $top (see $dir/copy_$top.log)"
        failed=1
        continue
    fi

    echo "   proving, at most $seconds s"
    start=$(date +%s)
    if [ "$kind" = equal ]; then
        timeout "$seconds" yosys-abc -c "dsec -v $build/rtl_$top.aig $dir/copy_$top.aig" >"$dir/prove.log" 2>&1
        status=$?
        pass="Networks are equivalent"
    elif [ "$kind" = property ]; then
        timeout "$seconds" yosys-abc -c "read_aiger $dir/copy_$top.aig; &get; &scl; &lcorr; &scl; &put; pdr -v -T $seconds" >"$dir/prove.log" 2>&1
        status=$?
        pass="Property proved"
    elif [ "$kind" = kinduction ]; then
        timeout "$seconds" yosys-abc -c "read_aiger $dir/copy_$top.aig; &get; &scl; &lcorr; &scl; &put; bmc3 -v -F 16; ind -v -F 4" >"$dir/prove.log" 2>&1
        status=$?
        pass="Networks are equivalent"

        # Count the step only where the base case reached all its cycles
        grep -q "No output asserted in 16 frames" "$dir/prove.log" || pass="base case not reached"
    else
        timeout "$seconds" yosys-abc -c "read_aiger $dir/copy_$top.aig; &get; &scl; &lcorr; &scl; &put; dprove -v" >"$dir/prove.log" 2>&1
        status=$?
        pass="Networks are equivalent"
    fi
    took=$(( $(date +%s) - start ))
    if grep -q "$pass" "$dir/prove.log"; then
        echo "   $name: PROVED in $took s"
    elif [ $status -eq 124 ]; then
        echo "   $name: UNDECIDED after $took s"
        failed=1
    else
        verdict=$(grep -E "was asserted" "$dir/prove.log" | tail -n 1)
        [ -n "$verdict" ] || verdict=$(grep -E "not equivalent|NOT|UNDECIDED|asserted|Error" "$dir/prove.log" | tail -n 1)
        echo "   $name: NOT PROVED after $took s: ${verdict:-no verdict}"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL: a mutant proof failed or was not decided (logs in $build)"
    exit 1
fi
echo "PASS: every mutant proof passed"
