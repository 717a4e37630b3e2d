#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/work_model
mkdir -p "$work"

# a model that runs longer than this has to be cut down
limit=300

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed (the checker is the Debian package rumur)"
    exit 1
  fi
done

failures=0
printf '%-34s %-30s %-6s %10s %8s\n' variant expected result states seconds

# check NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or the name of the invariant that must fail
check() {
  local name=$1 model=$2 expected=$3
  shift 3
  local source=$work/$name.m log=$work/$name.log result=FAIL
  cp "$root/model/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i -E "s/^(  $constant: )[^;]+;/\1$value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "FAIL $name: constant $constant not found in $model"
      failures=$((failures + 1))
      return
    fi
  done

  if ! rumur --quiet --threads 2 --pack-state off --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model, see $work/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile, see $work/$name.gcc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found." "$log"; then
      result=PASS
    fi
  elif [ "$status" -ne 0 ] && grep -q "invariant \"$expected\" failed" "$log"; then
    result=PASS
  fi
  if [ "$result" != PASS ]; then
    failures=$((failures + 1))
  fi
  printf '%-34s %-30s %-6s %10s %8s\n' "$name" "$expected" "$result" "${states:-none}" "$seconds"
}

check message message.m pass
check pipeline_frozen pipeline.m "no line held in two ways" LATE_CHANGE=0 FREE_AFTER_WRITE=true
check pipeline_frozen_other_checks pipeline.m pass LATE_CHANGE=0 FREE_AFTER_WRITE=true CHECK_DUPLICATE=false
check pipeline_late_change pipeline.m pass LATE_CHANGE=1 FREE_AFTER_WRITE=true

# freeing the entry at the read instead of the write widens the window to two cycles
check pipeline_free_at_read_late_change pipeline.m "no line held in two ways" LATE_CHANGE=1 FREE_AFTER_WRITE=false
check pipeline_free_at_read_late_two pipeline.m pass LATE_CHANGE=2 FREE_AFTER_WRITE=false

echo "logs and counterexample traces are in $work"
if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
