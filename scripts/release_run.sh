#!/usr/bin/env bash
# Release run
#
# usage: scripts/release_run.sh CLONE BUILD
# Clones this checkout's HEAD into CLONE, links CLONE/build to the empty folder BUILD, and runs
# the release steps there on 8 threads, each with its own log. Nothing is added to the clone
# while it runs. The summary at the end gives each step's exit status.
set -uo pipefail
source=$(git rev-parse --show-toplevel)
commit=$(git -C "$source" rev-parse --short HEAD)
clone=$1
build=$2
if [ -e "$clone" ]; then
    echo "release: ERROR $clone exists; a release run starts from a new clone"
    exit 1
fi
if [ -e "$build" ] && [ -n "$(ls -A "$build")" ]; then
    echo "release: ERROR $build is not empty; a release run starts in an empty build folder"
    exit 1
fi
git clone -q "$source" "$clone" || exit 1
mkdir -p "$build"
ln -s "$(realpath "$build")" "$clone/build"
cd "$clone" || exit 1
echo "release: clone of $commit in $clone, build folder $build"

# Run each step and keep its status
# A step writes its exit status to build/release_NAME.rc, so that steps can run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "release: $name started $(date -u +%H:%M:%S)"
    "$@" > "build/release_$name.log" 2>&1
    local result=$?
    echo $result > "build/release_$name.rc"
    echo "release: $name exit $result after $((SECONDS - start)) s"
}

# Build and sign off
step signoff make --no-print-directory signoff FLOW_THREADS=8

# Write the views beside the release check, on 4 threads each
step handoff make --no-print-directory handoff &
step release signoff run signoff/comp_slice.toml -j 4 --release --out build/signoff/release &
wait

# Check the views and the repeat
for fault in handoff-check-fault handoff-lvs-fault handoff-models-fault handoff-ocv-fault; do
    step $fault make --no-print-directory $fault
done
step fingerprints make --no-print-directory fingerprint-check
step handoff_repeat make --no-print-directory handoff-repeat-check

# Summarize
status=0
echo "release: $commit"
for name in signoff handoff release handoff-check-fault handoff-lvs-fault handoff-models-fault \
        handoff-ocv-fault fingerprints handoff_repeat; do
    result=$(cat "build/release_$name.rc" 2>/dev/null || echo missing)
    echo "  $name: exit $result"
    [ "$result" = 0 ] || status=1
done
exit $status
