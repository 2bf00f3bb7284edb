#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/front/sim
seed=${SEED:-1}
failed=0
mkdir -p "$build"

check() {
  local log=$1
  local status=$2
  if [ "$status" -eq 0 ] && grep -q "front_tb PASSED" "$log"; then
    echo "PASS  $log"
  else
    echo "FAIL  $log (exit $status)"
    failed=1
  fi
}

if ! python3 tests/unit/gen_front_cases.py --out "$build/cases" > "$build/cases.log" 2>&1; then
  echo "FAIL  $build/cases.log"
  exit 1
fi
for case in tests/cases/front_*.hex; do
  if ! cmp -s "$case" "$build/cases/$(basename "$case")"; then
    echo "FAIL  $case differs from its generator's output"
    failed=1
  fi
done

# POPPY
poppy sim -f tools/sim/front.f --top front_tb --seed "$seed" > "$build/directed.poppy.log" 2>&1
check "$build/directed.poppy.log" $?
for case in tests/cases/front_*.hex; do
  tag=$(basename "$case" .hex)
  poppy sim -f tools/sim/front.f --top front_tb --seed "$seed" +case="$case" > "$build/$tag.poppy.log" 2>&1
  check "$build/$tag.poppy.log" $?
done

# VERILATOR
if verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module front_tb -Mdir "$build/front_tb" -o front_tb \
    -f tools/sim/front.sources > "$build/front_tb.build.log" 2>&1; then
  "$build/front_tb/front_tb" +verilator+seed+"$seed" > "$build/directed.verilator.log" 2>&1
  check "$build/directed.verilator.log" $?
  for case in tests/cases/front_*.hex; do
    tag=$(basename "$case" .hex)
    "$build/front_tb/front_tb" +verilator+seed+"$seed" +case="$case" > "$build/$tag.verilator.log" 2>&1
    check "$build/$tag.verilator.log" $?
  done
else
  echo "FAIL  $build/front_tb.build.log"
  failed=1
fi

exit $failed
