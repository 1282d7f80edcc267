#!/usr/bin/env bash
# Blend lane unit test
set -uo pipefail

test_dir="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$test_dir/../../.." && pwd)"
build_dir="${BUILD_DIR:-$repo/build/unit/lane}"
rtl_dir="${RTL_DIR:-$repo/rtl}"
slots="${SLOTS:-20000}"
seed="${SEED:-1}"
mkdir -p "$build_dir"

result=PASS
for top_wait in 2 4; do
    vectors="$build_dir/vectors_wait$top_wait.txt"
    simulation="$build_dir/lane_tb_wait$top_wait.vvp"
    log="$build_dir/lane_tb_wait$top_wait.log"

    # Generate the vectors from the reference formulas
    python3 "$test_dir/lane_vectors.py" "$top_wait" "$slots" "$seed" "$vectors" || result=FAIL

    # Build and run the lane at this pairing distance
    echo "lane: simulating TOP_WAIT $top_wait"
    iverilog -g2005 -Wall -P lane_tb.TOP_WAIT="$top_wait" -o "$simulation" \
        "$rtl_dir/comp_lane.v" "$rtl_dir/comp_mul.v" "$test_dir/lane_tb.v" || result=FAIL
    vvp -n "$simulation" +vectors="$vectors" | tee "$log"
    grep -q "^lane_tb: TOP_WAIT $top_wait PASS" "$log" || result=FAIL
done

echo "lane unit test: $result"
[ "$result" = PASS ]
