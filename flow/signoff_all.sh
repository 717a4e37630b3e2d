#!/bin/bash
# every level from its sources to GDS, the sign-off runs in order (partitions
# before the top, whose levels check reads their verdicts), then the project's
# own checks. A failing step does not stop the later ones.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/signoff-all
mkdir -p "$out"
failed=""

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (log: $out/$name.log)"
        tail -5 "$out/$name.log"
        failed="$failed $name"
    fi
}

verdict() {
    local level=$1
    step signoff-$level signoff run signoff/$level.toml
    grep -h "^SIGNOFF" "$out/signoff-$level.log" || true
}

# partitions side by side, then their views and the top
make --no-print-directory layout-tc_bank NUM_CORES=$((cores / 2)) > "$out/layout-tc_bank.log" 2>&1 &
bank=$!
step layout-tc_tag make --no-print-directory layout-tc_tag NUM_CORES=$((cores / 2))
if wait $bank; then
    echo "PASS  layout-tc_bank"
else
    echo "FAIL  layout-tc_bank (log: $out/layout-tc_bank.log)"
    failed="$failed layout-tc_bank"
fi
step eco-tc_bank make --no-print-directory -o layout-tc_bank eco-tc_bank NUM_CORES=$cores
step views-tc_bank make --no-print-directory -o layout-tc_bank views-tc_bank FLOW_VARIANT=closed NUM_CORES=$cores
step eco-tc_tag make --no-print-directory -o layout-tc_tag eco-tc_tag NUM_CORES=$cores
step views-tc_tag make --no-print-directory -o layout-tc_tag views-tc_tag FLOW_VARIANT=closed NUM_CORES=$cores
step layout-mardan_tc make --no-print-directory -o views -o views-tc_bank -o views-tc_tag layout-mardan_tc NUM_CORES=$cores

# sign-off, partitions first
verdict tc_bank
verdict tc_tag
verdict mardan_tc

# hand-off views of the signed-off layouts, each checked as it is written
for level in tc_bank tc_tag mardan_tc; do
    step handoff-$level make --no-print-directory handoff-$level NUM_CORES=$cores
    grep -h "^HANDOFF" "$out/handoff-$level.log" || true
done

# own checks of what signoff does not measure
for check in scan xprop flat-timing ir-split check-layout; do
    step $check make --no-print-directory $check
done

if [ -n "$failed" ]; then
    echo "SIGNOFF-ALL FAIL:$failed"
    exit 1
fi
echo "SIGNOFF-ALL PASS"
