#!/usr/bin/env bash
# Hand-off check of each LEVEL:MODE:CORNER named, each in an OpenSTA session of its own
# Usage: scripts/handoff_check.sh FOLDER LOGS LEVEL:MODE:CORNER...
set -uo pipefail
cd "$(dirname "$0")/.."

folder=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0

# A session that crashes, hangs or ends without its own verdict fails.
for session in "$@"; do
    IFS=: read -r level mode corner <<<"$session"
    log=$logs/handoff_check_${level}_${mode}_${corner}.log
    HANDOFF=$folder LEVEL=$level MODE=$mode CORNER=$corner \
        timeout 3600 sta -no_init -no_splash -exit -threads "${THREADS:-1}" scripts/handoff_check.tcl >"$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^handoff check $level $mode $corner: pass" "$log"; then
        passed=$((passed + 1))
        grep "^handoff check" "$log"
    else
        failed=$((failed + 1))
        grep "^HANDOFF-FAIL" "$log" || echo "HANDOFF-FAIL $level $mode $corner: exit status $status without a verdict, see $log"
    fi
done

echo "handoff check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
