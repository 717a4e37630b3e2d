#!/bin/bash
# usage: tests/unit/run_bank.sh [RETURN_QUEUE_DEPTH]
set -u
cd "$(dirname "$0")/../.."

depth=${1:-}
work=build/work_bank/unit${depth:+_depth$depth}
mkdir -p "$work"

# a depth other than the package's is run from a copy of the package
package=rtl/tc_pkg.sv
if [ -n "$depth" ]; then
  sed "s/RETURN_QUEUE_DEPTH = [0-9]*/RETURN_QUEUE_DEPTH = $depth/" rtl/tc_pkg.sv > "$work/tc_pkg.sv"
  package=$work/tc_pkg.sv
fi

sources="$package rtl/tc_bank_queue.sv rtl/tc_bank_read_queue.sv rtl/tc_bank_arbiter.sv
  rtl/tc_sram_256x128.sv models/fakeram_256x128.sv rtl/tc_bank.sv tests/unit/tc_bank_tb.sv"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tc_bank_tb -Mdir "$work/obj" -o tc_bank_tb $sources > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL tc_bank bench did not build"
  exit 1
}

status=0

"$work/obj/tc_bank_tb" +verilator+seed+1 > "$work/run.log" 2>&1
grep -E "^(FIGURE|ERROR|PASS|FAIL)" "$work/run.log"
grep -q "^PASS tc_bank" "$work/run.log" || status=1

# the row assertion must stop a fill that meets a queued read
"$work/obj/tc_bank_tb" +verilator+seed+1 +hazard > "$work/hazard.log" 2>&1
if grep -q "Assertion failed" "$work/hazard.log" && grep -q "tc_bank.sv" "$work/hazard.log"; then
  echo "PASS row assertion fired"
else
  echo "FAIL row assertion did not fire"
  status=1
fi

exit $status
