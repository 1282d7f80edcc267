#!/usr/bin/env bash
# Compositor slice timing ECO rounds
set -euo pipefail

flow_dir=${FLOW_DIR:?FLOW_DIR must name the build folder}
logs=$flow_dir/logs
openroad_run=(openroad -exit -no_init -no_splash -threads "${FLOW_THREADS:-8}")
rounds=$(tclsh <<< 'source flow/settings.tcl; puts $eco_rounds')

# Clear the results of an earlier run
mkdir -p "$logs"
rm -f "$flow_dir/eco.odb" "$flow_dir"/eco_*.odb "$flow_dir"/eco_*.spef "$logs"/eco_*.log

# Run one OpenROAD session into its own log
session() {
    local started=$SECONDS status=0
    echo "eco: $1.tcl on $(basename "$ECO_INPUT"), log $logs/$2.log"
    "${openroad_run[@]}" "flow/scripts/$1.tcl" 2>&1 | tee "$logs/$2.log" || status=$?
    echo "eco: $2 took $((SECONDS - started)) s"
    return $status
}

# Extract, check and repair, round by round
# A round whose input meets the targets writes no database, and that input becomes eco.odb.
export ECO_INPUT=$flow_dir/route.odb
for round in $(seq "$rounds"); do
    export ECO_SPEF=$flow_dir/eco_$round.spef
    export ECO_OUTPUT=$flow_dir/eco_$round.odb
    session extract "eco_${round}_extract"
    session eco "eco_$round"
    if [[ ! -f $ECO_OUTPUT ]]; then
        cp "$ECO_INPUT" "$flow_dir/eco.odb"
        echo "eco: round $round meets the targets, eco.odb written"
        exit 0
    fi
    ECO_INPUT=$ECO_OUTPUT
done

# Check the last repair on its own extraction
export ECO_SPEF=$flow_dir/eco_check.spef
export ECO_OUTPUT=
session extract eco_check_extract
if ! session eco eco_check; then
    echo "eco: the targets are missed after $rounds rounds, no eco.odb written" >&2
    exit 1
fi
cp "$ECO_INPUT" "$flow_dir/eco.odb"
echo "eco: the check after round $rounds meets the targets, eco.odb written"
