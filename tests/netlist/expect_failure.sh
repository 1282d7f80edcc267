#!/usr/bin/env bash
# Run a check on a damaged netlist and pass only if it fails there
set -o pipefail

pattern=$1
log=$2
shift 2

echo "fault: running $* on a damaged netlist, expecting a line matching '$pattern'"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Fail unless the check failed for the damage and not for another reason
if [[ $status -eq 0 ]]; then
    echo "FAIL: fault: the check passed on the damaged netlist"
    exit 1
fi
if ! grep -qE "$pattern" "$log"; then
    echo "FAIL: fault: the check failed (status $status), but not with a line matching '$pattern'"
    exit 1
fi
echo "fault: the check failed as expected (status $status): $(grep -m1 -E "$pattern" "$log")"
