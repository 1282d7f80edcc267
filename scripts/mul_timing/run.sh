#!/usr/bin/env bash
# Multiplier timing at SS
set -euo pipefail

script_dir="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$script_dir/../.." && pwd)"
build_dir="${BUILD_DIR:-$repo/build/mul_timing}"
lib_dir="$build_dir/lib"
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Unpack the SS libraries of the three threshold voltages
mkdir -p "$lib_dir"
for vt in LVT RVT SLVT; do
    for lib in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz; do
        target="$lib_dir/$(basename "$lib" .gz)"
        [ -s "$target" ] || zcat "$lib" > "$target"
    done
    cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$lib_dir/"
done

export LIB_DIR="$lib_dir"
export OUT_DIR="$build_dir"
export RTL_DIR="${RTL_DIR:-$repo/rtl}"

# Synthesize and time each top, the one-stage product also with a margin to push VT swaps
export TOP_WAIT=2
for run in mul_one_stage:0 mul_one_stage:100 mul_two_stage:0 comp_lane:0 comp_lane:100; do
    export TOP="${run%%:*}"
    export MARGIN="${run##*:}"
    if [ "$MARGIN" = 0 ]; then
        echo "mul_timing: synthesizing $TOP"
        yosys -q -l "$build_dir/$TOP.synth.log" -c "$script_dir/synth.tcl" > /dev/null
    fi
    echo "mul_timing: timing $TOP with a repair margin of $MARGIN ps"
    openroad -no_init -no_splash -threads 2 -exit "$script_dir/timing.tcl" \
        > "$build_dir/$TOP.margin$MARGIN.timing.log" 2>&1
    grep "^DATAPATH_TIMING" "$build_dir/$TOP.margin$MARGIN.timing.log" || {
        echo "mul_timing: FAIL, no timing figures for $TOP"
        exit 1
    }
done
echo "mul_timing: done, logs in $build_dir"
