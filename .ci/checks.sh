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

for level in tc_bank tc_tag mardan_tc; do
    run bench-$level make --no-print-directory bench-$level > "$out/bench-$level.status" 2>&1 &
done

run model-test make --no-print-directory model-test || failed="$failed model-test"
run unit make --no-print-directory unit || failed="$failed unit"
run xprop make --no-print-directory xprop || failed="$failed xprop"
run xprop-bad make --no-print-directory xprop-bad || failed="$failed xprop-bad"
run ir-split-bad make --no-print-directory ir-split-bad || failed="$failed ir-split-bad"
run ci-place make --no-print-directory ci-place NUM_CORES=8 || failed="$failed ci-place"
if [[ " $failed " != *" ci-place "* ]]; then
    run check-floorplan-bad make --no-print-directory check-floorplan-bad || failed="$failed check-floorplan-bad"
    run early-tc_tag make --no-print-directory early-tc_tag || failed="$failed early-tc_tag"
    run scan-tc_tag make --no-print-directory scan-ci || failed="$failed scan-tc_tag"
    run scan-bad make --no-print-directory scan-bad || failed="$failed scan-bad"
else
    failed="$failed early-tc_tag"
fi
run early-tc_bank make --no-print-directory early-tc_bank || failed="$failed early-tc_bank"
run early-mardan_tc make --no-print-directory early-mardan_tc || failed="$failed early-mardan_tc"

wait
for level in tc_bank tc_tag mardan_tc; do
    cat "$out/bench-$level.status"
    grep -q "^PASS  bench-$level" "$out/bench-$level.status" || failed="$failed bench-$level"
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
