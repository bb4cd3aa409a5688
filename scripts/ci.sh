#!/usr/bin/env bash
# Landing checks, in order, with a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 40 "$out/$name.log"
    fi
}

# A verdict line of SIGNOFF PASS, OPEN or PARTIAL counts; FAIL and ERROR do not.
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function: lock, design, bench, mutants and coverage at both levels
step top_function verdict "$out/top_function.txt" \
    signoff run signoff/iocu_top.toml -j 8 --only lock,design,bench,mutants,coverage --out "$out/signoff_top"
step slice_function verdict "$out/slice_function.txt" \
    signoff run signoff/iocu_slice.toml -j 8 --only lock,design,bench,mutants,coverage --out "$out/signoff_slice"

# Slice flow through global placement
step slice_place make place-slice THREADS=8
step slice_gate_enables make gate-enables-slice gate-enables-test

# Constraints and taps before routing
step slice_early verdict "$out/slice_early.txt" \
    signoff run signoff/iocu_slice.toml --early build/iocu_slice/3_place.odb --out "$out/early_slice"
step top_synth make synth-top THREADS=8
step top_early verdict "$out/top_early.txt" \
    signoff run signoff/iocu_top.toml --early build/iocu_top/1_synth.v --out "$out/early_top"

# Floorplan and scan targets
step floorplan_check make check-floorplan

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
