#!/bin/bash
# every check of a landing; the sign-off runs go in the background beside the flow
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=""

run() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (log: $out/$name.log)"
        tail -25 "$out/$name.log"
        return 1
    fi
}

# checks that need no placement run beside the tag's placement, each with a status file. The
# Verilator builds of the benches and unit benches reached 5.5 GB each, so only the benches run
# beside one another; the unit benches wait for the foreground.
background=""
start() {
    local name=$1
    shift
    run "$name" "$@" > "$out/$name.status" 2>&1 &
    background="$background $name"
}
for level in tc_bank tc_tag mardan_tc; do
    start bench-$level make --no-print-directory bench-$level
done
start model-test make --no-print-directory model-test
start xprop make --no-print-directory xprop
start xprop-bad make --no-print-directory xprop-bad
start ir-split-bad make --no-print-directory ir-split-bad
start handoff-check-bad make --no-print-directory handoff-check-bad
start metal-gaps-bad make --no-print-directory metal-gaps-bad
start early-tc_bank make --no-print-directory early-tc_bank
start early-mardan_tc make --no-print-directory early-mardan_tc

run unit make --no-print-directory unit || failed="$failed unit"
run ci-place make --no-print-directory ci-place NUM_CORES=8 || failed="$failed ci-place"
if [[ " $failed " != *" ci-place "* ]]; then
    run check-floorplan-bad make --no-print-directory check-floorplan-bad || failed="$failed check-floorplan-bad"
    run early-tc_tag make --no-print-directory early-tc_tag || failed="$failed early-tc_tag"
    run scan-tc_tag make --no-print-directory scan-ci || failed="$failed scan-tc_tag"
    run scan-bad make --no-print-directory scan-bad || failed="$failed scan-bad"
else
    failed="$failed early-tc_tag"
fi

wait
for name in $background; do
    cat "$out/$name.status"
    grep -q "^PASS  $name" "$out/$name.status" || failed="$failed $name"
done

# a sign-off target that ran nothing has no verdict, and fails here
for name in bench-tc_bank bench-tc_tag bench-mardan_tc early-tc_tag early-tc_bank early-mardan_tc; do
    if ! grep -qE "^SIGNOFF (PARTIAL|OPEN)" "$out/$name.log" 2>/dev/null; then
        echo "FAIL  $name gave no passing verdict"
        failed="$failed $name-verdict"
    fi
done

# the verdict lines of every sign-off run
grep -H "^SIGNOFF" "$out"/*.log || true

if [ -n "$failed" ]; then
    echo "CI FAIL:$failed"
    exit 1
fi
echo "CI PASS"
