#!/bin/bash
# usage: tests/xprop/run_xprop.sh [-o work directory] [--replace rtl/NAME.sv=COPY.sv ...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/xprop
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    -o)
      work=$2
      shift 2
      ;;
    --replace)
      replacements+=("$2")
      shift 2
      ;;
    *)
      echo "FAIL xprop: unknown argument $1"
      exit 1
      ;;
  esac
done

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# rtl files as the design description lists them, with any stand-in copies
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json cannot be read"
for pair in "${replacements[@]}"; do
  original=${pair%%=*}
  copy=${pair#*=}
  [ -f "$copy" ] || fail "$copy does not exist"
  case " $files " in
    *" $original "*) files=$(echo " $files " | sed "s| $original | $copy |") ;;
    *) fail "$original is not a design file" ;;
  esac
  echo "$original replaced by $copy"
done
for file in $files models/*.sv tests/xprop/clock_gate_cell.v tests/xprop/xprop_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv tests/xprop/clock_gate_cell.v \
    models/*.sv $files > "$work/build.log" 2>&1; then
  grep -E "error|sorry" "$work/build.log" | sort -u
  fail "Icarus did not build the design (log: $work/build.log)"
fi

# icarus makes a process sensitive to a whole vector where it cannot split a
# constant select, which changes no result, so those notes are only counted
notes=$(grep -c "sorry: constant selects in always_\* processes" "$work/build.log")
grep "sorry" "$work/build.log" | grep -v "constant selects in always_\* processes" | sort -u
echo "Icarus notes on whole-vector sensitivity: $notes"

timeout 600 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "FAIL|PASS|texels|checked|ERROR|error" "$work/sim.log" | head -40
if [ $status -ne 0 ]; then
  fail "simulation stopped with status $status (log: $work/sim.log)"
fi
if grep -q "^PASS xprop" "$work/sim.log" && ! grep -q -e "FAIL" -e "ERROR" "$work/sim.log"; then
  exit 0
fi
grep -q "^FAIL xprop" "$work/sim.log" || echo "FAIL xprop: no verdict in $work/sim.log"
exit 1
