#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : landing checks with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# A step counts as passed only on exit 0; its log is kept under build/ci.
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# ----------------------------------------------------------------------------
# Function checks run beside the flow
# ----------------------------------------------------------------------------
( make --no-print-directory function JOBS=6 >"$log_dir/function.log" 2>&1; echo $? >"$log_dir/function.rc" ) &
function_pid=$!

run_step cases_check make --no-print-directory cases-check
run_step xcheck      make --no-print-directory xcheck
run_step unit        make --no-print-directory unit
run_step rc_opens    tests/rc_opens.sh
run_step place_check make --no-print-directory place-check
run_step early       make --no-print-directory early

wait "$function_pid"
if [ "$(cat "$log_dir/function.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS function"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "FAIL function, last lines:"
    tail -n 40 "$log_dir/function.log" | sed 's/^/    /'
fi
grep -E "^(SIGNOFF|  [a-z]+ )" "$log_dir/function.log" | tail -n 20

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
