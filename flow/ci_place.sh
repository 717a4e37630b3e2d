#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# a variant of its own keeps the results of the full flow. The floorplan skips
# its timing repair and the placer is neither timing- nor routability-driven
# here, because the checks below look only at constraints, macros, supplies and
# the floorplan.
level=tc_tag
variant=ci
settings="FLOW_VARIANT=$variant REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
results=build/flow/$level/results/asap7/$level/$variant
log=build/flow/$level/ci.log
mkdir -p "$(dirname "$log")"

if ! make global-place-$level $settings > "$log.flow" 2>&1; then
    tail -40 "$log.flow"
    echo "CI FAIL: $level did not reach global placement"
    exit 1
fi

make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" $settings \
    RUN_SCRIPT="$PWD/flow/ci_checks.tcl" RUN_LOG_NAME_STEM=ci_checks run > "$log" 2>&1
status=$?
grep '^ci: ' "$log"

failed=0
if [ $status -ne 0 ] || ! grep -q '^ci: PASS$' "$log"; then
    failed=1
fi

# a constraint that matches nothing warns while the sdc is read
unmatched=$(sed -n '/^ci: sdc begin$/,/^ci: sdc end$/p' "$log" | grep -E '^\[(WARNING|ERROR) STA' || true)
if [ -n "$unmatched" ]; then
    echo "$unmatched"
    echo "ci: FAIL   sdc                      the constraints name objects that do not exist"
    failed=1
fi

unconstrained=$(sed -n '/^ci: setup begin$/,/^ci: setup end$/p' "$log" | grep -v '^ci: ' || true)
if [ -n "$unconstrained" ]; then
    echo "$unconstrained" | head -20
    echo "ci: FAIL   check_setup              unconstrained endpoints or clocking faults"
    failed=1
fi

if ! openroad -python -exit flow/check_floorplan.py --level $level --odb $results/3_3_place_gp.odb \
        --config flow/$level/config.mk > "$log.floorplan" 2>&1; then
    failed=1
fi
grep -E '^(PASS|FAIL|INFO) |^check_floorplan' "$log.floorplan"

if [ $failed -ne 0 ]; then
    echo "CI FAIL: $level placement checks"
    exit 1
fi
echo "CI PASS: $level through global placement"
