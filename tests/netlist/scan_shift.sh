#!/usr/bin/env bash
# Scan shift through every chain of the netlist
set -o pipefail

netlist=$1
work=$2
shift 2
models=("$@")
here=$(dirname "$0")

fail() {
    echo "FAIL: scan shift: $*"
    exit 1
}

# Check tools and inputs
for tool in python3 iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "${models[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$work"
start=$SECONDS
echo "scan shift: netlist $netlist, work folder $work"

# Trace the chains from scan_out back to scan_in
python3 "$here/scan_chains.py" "$netlist" --models "${models[@]}" \
    --table "$work/chains.hex" --order "$work/chains.txt" || fail "chains not sound, no simulation run"

# Compile
iverilog -g2005 -Wimplicit -Wportbind -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "${models[@]}" "$netlist" "$here/scan_shift_tb.v" >"$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
if [[ -s $work/compile.log ]]; then
    head -20 "$work/compile.log"
    fail "compiler warnings, see $work/compile.log"
fi
echo "scan shift: compiled in $((SECONDS - start)) s"

# Shift
# The SRAM models warn while their enables are still unknown from the unknown flops. Those
# lines stay in the log and are kept off the screen.
timeout 900 vvp -n "$work/scan_shift.vvp" "+table=$work/chains.hex" 2>&1 \
    | tee "$work/simulation.log" | grep --line-buffered -v '^warning: ce_in'
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "simulation stopped with status $status (124 is the time-out)"
grep -q '^FAIL' "$work/simulation.log" && fail "after $((SECONDS - start)) s, see $work/simulation.log"
grep -q '^scan shift: PASS' "$work/simulation.log" || fail "no result in $work/simulation.log"
echo "scan shift: PASS, $((SECONDS - start)) s in all"
