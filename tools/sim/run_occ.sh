#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/occ/sim
seed=${SEED:-1}
failed=0
mkdir -p "$build"

check() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && grep -q "${name} PASSED" "$log"; then
    echo "PASS  $log"
  else
    echo "FAIL  $log (exit $status)"
    failed=1
  fi
}

poppy_run() {
  local bench=$1
  local tag=$2
  shift 2
  poppy sim --timescale 1ns/1ps -f "tools/sim/${bench%_tb}.f" --top "$bench" --seed "$seed" "$@" > "$build/$tag.poppy.log" 2>&1
  check "$bench" "$build/$tag.poppy.log" $?
}

verilator_build() {
  local bench=$1
  verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    -f "tools/sim/${bench%_tb}.f" > "$build/$bench.build.log" 2>&1
}

verilator_run() {
  local bench=$1
  local tag=$2
  shift 2
  "$build/$bench/$bench" +verilator+seed+"$seed" "$@" > "$build/$tag.verilator.log" 2>&1
  check "$bench" "$build/$tag.verilator.log" $?
}

for case in tests/cases/capture_*.hex; do
  tag=$(basename "$case" .hex)
  poppy_run capture_tb "$tag" +case="$case"
done
poppy_run bin_out_tb bin_out
poppy_run occ_ctrl_tb occ_ctrl

for bench in capture_tb bin_out_tb occ_ctrl_tb; do
  if ! verilator_build "$bench"; then
    echo "FAIL  $build/$bench.build.log"
    failed=1
  fi
done
for case in tests/cases/capture_*.hex; do
  tag=$(basename "$case" .hex)
  verilator_run capture_tb "$tag" +case="$case"
done
verilator_run bin_out_tb bin_out
verilator_run occ_ctrl_tb occ_ctrl

exit $failed
