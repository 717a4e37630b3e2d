#!/bin/bash
# usage: tests/scan/run_scan.sh [-o work directory] level.odb|level.v [partition.odb|partition.v ...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}

work=""
if [ "${1:-}" = "-o" ]; then
  work=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "FAIL scan: no database or netlist given"
  exit 1
fi

fail() {
  echo "FAIL scan: $*"
  exit 1
}

for input in "$@"; do
  [ -f "$input" ] || fail "$input does not exist"
done
for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
if [ -z "$work" ]; then
  work=$root/build/scan/$(basename "$(dirname "$1")")_$(basename "${1%.*}")
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
for input in "$@"; do
  case $(cd "$(dirname "$input")" && pwd) in
    "$work/netlist"*) fail "$input lies in the netlist folder that this run rewrites" ;;
  esac
done
rm -rf "$work/netlist"
rm -rf "$work"/{cells.v,chains.json,stream.mem,scan_tb.sv,shift.trace,obj,cone,build.log,sim.log}
mkdir -p "$work/netlist"
start=$(date +%s)

# gate netlists, written from the databases where needed
netlists=()
for input in "$@"; do
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "openroad is not installed"
      before=$(ls "$work/netlist")
      SCAN_ODB=$input SCAN_NETLIST_DIR=$work/netlist \
        openroad -no_init -exit "$here/write_netlist.tcl" > "$work/netlist/$(basename "$input").log" 2>&1 \
        || fail "write_verilog failed on $input (log: $work/netlist/$(basename "$input").log)"
      written=$(comm -13 <(echo "$before") <(ls "$work/netlist") | grep '\.v$')
      [ "$(echo "$written" | wc -w)" -eq 1 ] || fail "no netlist written from $input"
      netlists+=("$work/netlist/$written")
      ;;
    *.v)
      netlists+=("$input")
      ;;
    *)
      fail "$input is neither a database nor a netlist"
      ;;
  esac
done

# typical-corner Liberty of the three threshold flavours gives the cell models
shopt -s nullglob
liberty=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_*.lib*)
models=("$root"/models/*.sv)
shopt -u nullglob
[ ${#liberty[@]} -ge 15 ] || fail "ASAP7 Liberty files are missing under $FLOW_HOME"
[ ${#models[@]} -gt 0 ] || fail "no memory models in models/"

python3 "$here/scan_chains.py" prepare --out "$work" --liberty "${liberty[@]}" \
  --models "${models[@]}" --netlist "${netlists[@]}" || exit 1
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$work/chains.json")

# two-state simulation of the shift cone. every scan enable is watched, so logic
# that fed only the D inputs cannot change the result, and unoptimized C++ builds
# several times faster than the default for a few thousand cycles.
verilator --binary -j 3 --top-module scan_tb -Mdir "$work/obj" -o scan_sim --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/scan_tb.sv" "$work/cells.v" "${models[@]}" "$work"/cone/*.v > "$work/build.log" 2>&1 \
  || { grep -E "%Error" "$work/build.log" | head -20; fail "$top did not build (log: $work/build.log)"; }
timeout 600 "$work/obj/scan_sim" +verilator+seed+7 +verilator+rand+reset+2 > "$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; fail "$top simulation stopped (log: $work/sim.log)"; }

python3 "$here/scan_chains.py" check --out "$work"
status=$?
echo "$top: $(( $(date +%s) - start )) s"
exit $status
