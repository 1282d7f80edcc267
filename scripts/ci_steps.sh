#!/usr/bin/env bash
# CI steps of comp_slice
set -uo pipefail

steps=(unit route-check-fault fingerprint-fault bench-lanes4 signoff-function gpl signoff-early "check-floorplan CHECK_DB=build/flow/gpl.odb")
passed=0
failed=0
failures=""

for step in "${steps[@]}"; do
    echo "=== CI step: $step ($(date -u +%H:%M:%S))"
    start=$SECONDS
    if make --no-print-directory $step; then
        passed=$((passed + 1))
        echo "=== CI step $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "=== CI step $step FAILED in $((SECONDS - start)) s"
    fi
done

# Summarize
if [ "$failed" -ne 0 ]; then
    echo "CI failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
