#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/work_tag/unit
mkdir -p "$out"

# the clock gates simulate with the kit's own cell model
cell=$(grep -l "module ICGx1_ASAP7_75t_R" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1)

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tc_tag_tb \
  -Mdir "$out" -o tc_tag_tb \
  "$root/rtl/tc_pkg.sv" "$root/rtl/tc_clock_gate.sv" "$root/rtl/tc_sram_64x256.sv" "$root/rtl/tc_rf_64x64.sv" \
  "$root/models/fakeram7_64x256.sv" "$root/models/fakeregfile_64x64.sv" "$cell" \
  "$root"/rtl/tc_tag_*.sv "$root/rtl/tc_tag.sv" "$root/tests/unit/tc_tag_tb.sv" > "$out/build.log" 2>&1
"$out/tc_tag_tb" | tee "$out/run.log"
grep -q '^PASS tc_tag unit bench' "$out/run.log"
