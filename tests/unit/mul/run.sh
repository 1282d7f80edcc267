#!/usr/bin/env bash
# Rounding multiplier unit test
set -uo pipefail

test_dir="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$test_dir/../../.." && pwd)"
build_dir="${BUILD_DIR:-$repo/build/unit/mul}"
rtl_dir="${RTL_DIR:-$repo/rtl}"
mkdir -p "$build_dir"

# Build and sweep all 65,536 input pairs
result=PASS
echo "mul: simulating every input pair"
iverilog -g2005 -Wall -o "$build_dir/mul_tb.vvp" "$rtl_dir/comp_mul.v" "$test_dir/mul_tb.v" || result=FAIL
vvp -n "$build_dir/mul_tb.vvp" | tee "$build_dir/mul_tb.log"
grep -q "^mul_tb: PASS" "$build_dir/mul_tb.log" || result=FAIL

echo "mul unit test: $result"
[ "$result" = PASS ]
