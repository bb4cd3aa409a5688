#!/usr/bin/env bash
# Sign-off of both levels from the committed files, slice first, with a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_run
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name ($(date -u +%H:%M))"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 20 "$out/$name.log"
    fi
}

# A step in the background leaves its exit status and end time beside its log.
start_step() {
    local name=$1
    shift
    echo "=== $name, in the background ($(date -u +%H:%M))"
    ( "$@" >"$out/$name.log" 2>&1; echo "$? $SECONDS" >"$out/$name.status" ) &
    pids[$name]=$!
    starts[$name]=$SECONDS
}

finish_step() {
    local name=$1
    wait "${pids[$name]}"
    local status end
    read -r status end <"$out/$name.status" || status=missing
    local took=$(( ${end:-$SECONDS} - starts[$name] ))
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed ($took s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED, status $status ($took s)"
        tail -n 20 "$out/$name.log"
    fi
}
declare -A pids starts

# Only SIGNOFF PASS signs a level off. OPEN, with every miss on the pending list,
# is counted as a failed step here too.
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS'
}

# Slice to GDS and its views. Its sign-off then runs beside the top's first
# stages, which are mostly single-threaded, and ends before the top's routing.
step slice_layout make final-slice views-slice THREADS="$threads"
start_step slice_signoff verdict "$out/slice_signoff.txt" \
    signoff run signoff/iocu_slice.toml -j 4 --record
step top_placement make global-route-top TOP_THREADS="$threads"
finish_step slice_signoff
step top_layout make final-top TOP_THREADS="$threads"

# Top sign-off, with the own checks on the final netlists beside it
start_step top_signoff verdict "$out/top_signoff.txt" \
    signoff run signoff/iocu_top.toml -j "$((threads > 8 ? threads - 4 : threads))" --record
step scan_shift_slice make scan-shift-slice
step scan_shift_top make scan-shift-top
step xcheck_slice make xcheck-slice
step xcheck_top make xcheck-top
step miss_path make miss-path
step figures make -k signoff-checks CHECK_STAGE=6_final
step checks_test make -k signoff-checks-test sims-test miss-path-test
finish_step top_signoff

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
