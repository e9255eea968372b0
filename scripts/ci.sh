#!/usr/bin/env bash
# Runs each landing step through make and counts the steps that pass.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=""

for step in "$@"; do
    start=$(date +%s)
    echo "=== $step"
    if make --no-print-directory "$step" THREADS="${THREADS:-8}" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures="$failures $step"
        verdict=FAIL
    fi
    tail -25 "build/ci/$step.log"
    echo "=== $step $verdict in $(( $(date +%s) - start )) s"
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
