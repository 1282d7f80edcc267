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
status=0
summary=""
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "release: $name started $(date -u +%H:%M:%S)"
    "$@" > "build/release_$name.log" 2>&1
    local result=$?
    echo "release: $name exit $result after $((SECONDS - start)) s"
    summary="$summary\n  $name: exit $result"
    [ $result -eq 0 ] || status=1
}
step signoff make --no-print-directory signoff FLOW_THREADS=8
step handoff make --no-print-directory handoff
for fault in handoff-check-fault handoff-lvs-fault handoff-models-fault handoff-ocv-fault; do
    step $fault make --no-print-directory $fault
done
step release_1.0 signoff run signoff/comp_slice.toml -j 8 --release --out build/signoff/release
step release_eco1 signoff run signoff/comp_slice_eco1.toml -j 8 --release --out build/signoff/release_eco1
step fingerprints make --no-print-directory fingerprint-check
step eco1_fingerprints make --no-print-directory eco1-fingerprint-check
step handoff_repeat make --no-print-directory handoff-repeat-check
echo -e "release: $commit$summary"
exit $status
