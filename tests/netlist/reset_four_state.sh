#!/usr/bin/env bash
# Four-state reset of the netlist
set -o pipefail

netlist=$1
work=$2
reset_cycles=$3
shift 3
models=("$@")
here=$(dirname "$0")

fail() {
    echo "FAIL: reset: $*"
    exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "${models[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done
[[ $reset_cycles =~ ^[0-9]+$ ]] || fail "reset length '$reset_cycles' is not a number"
mkdir -p "$work"
start=$SECONDS
echo "reset: netlist $netlist, work folder $work"

# Compile
iverilog -g2005 -Wimplicit -Wportbind -o "$work/reset.vvp" -s reset_tb \
    "${models[@]}" "$netlist" "$here/reset_tb.v" >"$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
if [[ -s $work/compile.log ]]; then
    head -20 "$work/compile.log"
    fail "compiler warnings, see $work/compile.log"
fi
echo "reset: compiled in $((SECONDS - start)) s"

# Simulate
timeout 600 vvp -n "$work/reset.vvp" "+reset_cycles=$reset_cycles" 2>&1 \
    | tee "$work/simulation.log" | grep --line-buffered -v '^warning: ce_in'
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "simulation stopped with status $status (124 is the time-out)"
grep -q '^FAIL' "$work/simulation.log" && fail "after $((SECONDS - start)) s, see $work/simulation.log"
grep -q '^reset: PASS' "$work/simulation.log" || fail "no result in $work/simulation.log"
echo "reset: PASS, $((SECONDS - start)) s in all"
