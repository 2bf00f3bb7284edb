#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/engine}
counts=${NUM_BFLY_LIST:-"1 2 3"}
mkdir -p "$build"
cd "$root"

python3 tests/unit/gen_xform_cases.py

status=0
run() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1; then
    echo "$name: $(grep -E '^[0-9]+ passed' "$build/$name.log" || echo 'no summary')"
  else
    echo "$name: FAILED, see $build/$name.log"
    status=1
  fi
}

run sram_models poppy sim -f tools/sim/sram_models.f --top sram_models_tb --seed 1
run bank poppy sim -f tools/sim/bank_unit.f --top bank_tb --seed 1
for count in $counts; do
  run "xform_$count" poppy sim -f tools/sim/xform_unit.f --top xform_tb -G NUM_BFLY="$count" --seed "$count"
done

verilate() {
  local name=$1
  local list=$2
  local top=$3
  shift 3
  local dir="$build/verilator_$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  local files
  files=$(sed "s|^|$root/|" "$list" | tr '\n' ' ')
  if (cd "$dir" && verilator --binary --timing -j 4 --top-module "$top" "$@" $files) > "$build/verilator_build_$name.log" 2>&1; then
    run "verilator_$name" "$dir/obj_dir/V$top" +cases="$root/tests/cases"
  else
    echo "verilator_$name: build FAILED, see $build/verilator_build_$name.log"
    status=1
  fi
}

if [ "${VERILATOR:-1}" = 1 ]; then
  verilate sram_models tools/sim/sram_models.f sram_models_tb
  verilate bank tools/sim/bank_unit.f bank_tb
  for count in $counts; do
    verilate "xform_$count" tools/sim/xform_unit.f xform_tb -GNUM_BFLY="$count"
  done
fi

exit $status
