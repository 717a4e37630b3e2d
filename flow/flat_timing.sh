#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# the flow's results, or any folder laid out as LEVEL/results/asap7/LEVEL/VARIANT
results=${1:-${FLAT_RESULTS:-$root/build/flow}}
variant=${FLAT_VARIANT:-base}
out=${FLAT_OUT:-$root/build/flat}
export FLAT_TOP=${FLAT_TOP:-mardan_tc}
export FLAT_SDC=${FLAT_SDC:-$root/constraints/$FLAT_TOP.sdc}
export FLAT_PARTITIONS=${FLAT_PARTITIONS-tc_bank:u_bank0,u_bank1,u_bank2,u_bank3 tc_tag:u_tag}
export FLAT_SPEF=${FLAT_SPEF:-1}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow typical fast}
jobs=${FLAT_JOBS:-2}
session_limit=${FLAT_TIMEOUT:-5400}
latency_limit=20

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

fail() {
    echo "$*" | tee -a "$summary"
    echo "FLAT FAIL" | tee -a "$summary"
    exit 1
}

# tools and inputs
for tool in sta timeout; do
    command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$FLAT_SDC" ] || fail "missing constraints: $FLAT_SDC"
levels=$FLAT_TOP
instances=
for partition in $FLAT_PARTITIONS; do
    levels="$levels ${partition%%:*}"
    instances="$instances ${partition#*:}"
done
instances=${instances//,/ }
for level in $levels; do
    netlist=FLAT_NETLIST_$level
    spef=FLAT_SPEF_$level
    export $netlist="${!netlist:-$results/$level/results/asap7/$level/$variant/6_final.v}"
    export $spef="${!spef:-$results/$level/results/asap7/$level/$variant/6_final.spef}"
    [ -f "${!netlist}" ] || fail "missing netlist of $level: ${!netlist}"
    if [ "$FLAT_SPEF" != 0 ]; then
        [ -f "${!spef}" ] || fail "missing parasitics of $level: ${!spef}"
        echo "$level: ${!netlist} ${!spef}" | tee -a "$summary"
    else
        echo "$level: ${!netlist}, no parasitics" | tee -a "$summary"
    fi
done

# one sta session for each mode and corner
run_session() {
    mode=$1
    corner=$2
    folder=$out/$mode-$corner
    rm -rf "$folder"
    mkdir -p "$folder"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$folder \
        timeout "$session_limit" sta -no_init -no_splash -exit "$root/flow/flat_timing.tcl" > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
}
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_session "$mode" "$corner" &
    done
done
wait

# slack
problems=()
printf "\n%-6s %-8s %10s %12s %10s %12s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "failing endpoints (setup, hold)" | tee -a "$summary"
for mode in $modes; do
    for corner in $corners; do
        folder=$out/$mode-$corner
        line=$(grep -s "^timing $mode $corner " "$folder/result.txt")
        if [ -z "$line" ]; then
            error=$(grep -s -m1 -i "error" "$folder/sta.log")
            problems+=("$mode $corner: no result (status $(cat "$folder/status" 2>/dev/null), ${error:-no error line})")
            printf "%-6s %-8s %10s\n" "$mode" "$corner" "no result" | tee -a "$summary"
            continue
        fi
        read -r _ _ _ setup_wns setup_tns hold_wns hold_tns setup_failing hold_failing <<< "$line"
        printf "%-6s %-8s %10s %12s %10s %12s  %s, %s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" \
            "$hold_tns" "$setup_failing" "$hold_failing" | tee -a "$summary"
        verdict=$(awk -v a="$setup_wns" -v b="$setup_tns" -v c="$hold_wns" -v d="$hold_tns" -v e="$setup_failing" \
            -v f="$hold_failing" 'BEGIN {
                number = "^-?[0-9]+(\\.[0-9]+)?$"
                if (a !~ number || b !~ number || c !~ number || d !~ number || e !~ number || f !~ number) print "unread"
                else if (a < 0 || c < 0 || b < 0 || d < 0 || e > 0 || f > 0) print "negative"
                else print "met" }')
        case $verdict in
            unread) problems+=("$mode $corner: unreadable timing line: $line") ;;
            negative) problems+=("$mode $corner: negative slack") ;;
        esac
        unclocked=$(grep -s "^unclocked $mode $corner " "$folder/result.txt" | cut -d" " -f4)
        if ! [[ "$unclocked" =~ ^[0-9]+$ ]]; then
            problems+=("$mode $corner: no count of unclocked registers")
        elif [ "$unclocked" -gt 0 ]; then
            problems+=("$mode $corner: $unclocked registers without a clock edge ($folder/unclocked.txt)")
        fi
        annotation=$(grep -s "^annotation $mode $corner " "$folder/result.txt")
        read -r _ _ _ with_spef unannotated <<< "$annotation"
        if [ "${with_spef:-}" != 1 ]; then
            problems+=("$mode $corner: timed without extracted parasitics")
        elif ! [[ "${unannotated:-}" =~ ^[0-9]+$ ]]; then
            problems+=("$mode $corner: unreadable annotation line: $annotation")
        elif [ "$unannotated" -gt 0 ]; then
            problems+=("$mode $corner: $unannotated loaded drivers without parasitics ($folder/unannotated.txt)")
        fi
    done
done

# clock insertion of each level against the top's own registers
printf "\n%-6s %-8s %-8s %10s %10s %10s\n" mode corner level "mean (ps)" "to top" registers | tee -a "$summary"
for mode in $modes; do
    for corner in $corners; do
        folder=$out/$mode-$corner
        [ -f "$folder/result.txt" ] || continue
        for level in top $instances; do
            line=$(grep -s "^latency $mode $corner $level " "$folder/result.txt")
            read -r _ _ _ _ mean difference registers <<< "$line"
            if ! [[ "${mean:-}" =~ ^-?[0-9.]+$ && "${difference:-}" =~ ^-?[0-9.]+$ ]]; then
                problems+=("$mode $corner: no clock insertion for $level")
                continue
            fi
            printf "%-6s %-8s %-8s %10s %10s %10s\n" "$mode" "$corner" "$level" "$mean" "$difference" "$registers" \
                | tee -a "$summary"
            if awk -v d="$difference" -v l="$latency_limit" 'BEGIN { exit !(d > l || d < -l) }'; then
                problems+=("$mode $corner: $level is $difference ps from the top's mean, limit $latency_limit")
            fi
        done
    done
done

echo | tee -a "$summary"
for problem in "${problems[@]}"; do
    echo "$problem" | tee -a "$summary"
done
if [ ${#problems[@]} -gt 0 ]; then
    echo "FLAT FAIL" | tee -a "$summary"
    exit 1
fi
echo "FLAT PASS" | tee -a "$summary"
