#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/work_bench
build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload conflict latency core_reset axi_reset invalidate errors full ways dupfill replacement "random +seed=1")
fi

cd "$root"
mkdir -p "$work"

# build with the kit's clock gate cell
if [ $build -eq 1 ]; then
  cell=$(grep -l "module ICGx1_ASAP7_75t_R" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1)
  sources=(rtl/tc_pkg.sv $(ls rtl/*.sv | grep -v '/tc_pkg.sv$') models/*.sv "$cell"
           tb/tc_tb_pkg.sv tb/tc_tb_l2.sv tb/tc_tb.sv)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module tc_tb --build-jobs 2 --Mdir "$work/obj" -o tc_tb "${sources[@]}" \
       > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    exit 1
  fi
fi

# each run from the repository root, as sign-off runs it
status=0
begin=$(date +%s.%N)
for entry in "${tests[@]}"; do
  name=$(echo "test=$entry" | tr -d '+' | tr ' =' '_-')
  log=$work/$name.log
  start=$(date +%s.%N)
  timeout 120 "$work/obj/tc_tb" +test=$entry +period_ns=0.909 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-16s %s %6.1f s\n' "$entry" "$verdict" "$seconds"
  grep -E "^FIGURE|^BENCH FAIL" "$log" | head -n 12 | sed 's/^/    /' || true
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $begin" | bc)"
exit $status
