#!/usr/bin/env bash
# Runs each CI step as a make target, keeps going after a failure, and prints a tally.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
