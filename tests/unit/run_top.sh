#!/bin/bash
# usage: tests/unit/run_top.sh [work directory]
set -u
cd "$(dirname "$0")/../.."

work=${1:-build/work_top/unit}
mkdir -p "$work"

# the clock gates simulate with the kit's own cell model
cell=$(grep -l "module ICGx1_ASAP7_75t_R" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1)
if [ -z "$cell" ]; then
  echo "FAIL no clock gate model in the ASAP7 cell views"
  exit 1
fi

status=0

# a bench passes only on its own PASS line with no failed assertion
run() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$work/$name.vvp" -s "$name" "$@" "$cell" > "$work/$name.build.log" 2>&1; then
    grep -v -e "sorry: ifnone" -e "cannot be synthesized" "$work/$name.build.log"
    echo "FAIL $name did not build"
    status=1
    return
  fi
  timeout 600 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep -E "per cycle|cycles|bench:|^FAIL" "$work/$name.log" | sed "s/^/$name: /"
  if grep -q "^PASS" "$work/$name.log" && ! grep -q -e "^ERROR" -e "^FAIL" "$work/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
}

run tc_top_edge_tb tests/unit/tc_top_edge_tb.sv rtl/tc_clock_gate.sv rtl/tc_edge.sv
run tc_top_axi_tb tests/unit/tc_top_axi_tb.sv rtl/tc_clock_gate.sv rtl/tc_sync.sv rtl/tc_counter48.sv \
  rtl/tc_axi_slave.sv rtl/tc_regs.sv
run tc_top_fill_tb rtl/tc_pkg.sv tests/unit/tc_top_fill_tb.sv rtl/tc_clock_gate.sv rtl/tc_fill_path.sv
run tc_top_return_tb rtl/tc_pkg.sv tests/unit/tc_top_return_tb.sv rtl/tc_clock_gate.sv rtl/tc_ret_xbar.sv
run tc_top_miss_tb rtl/tc_pkg.sv tests/unit/tc_top_miss_tb.sv rtl/tc_miss_path.sv

exit $status
