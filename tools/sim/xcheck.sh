#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

targets=()
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) targets+=(rtl) ;;
    --netlist) targets+=("$2"); shift ;;
    --design) design=$2; shift ;;
    *) echo "usage: tools/sim/xcheck.sh [--design JSON] [--rtl] [--netlist FILE]"; exit 2 ;;
  esac
  shift
done
[ ${#targets[@]} -gt 0 ] || targets=(rtl build/prach_fde/synth/prach_fde.v)

build=build/verif2/xcheck
mkdir -p "$build"
failed=0

for target in "${targets[@]}"; do
  if [ "$target" = rtl ]; then
    label=rtl
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
      > "$build/$label.f"
    ls tb/models/*.sv >> "$build/$label.f"
    options=()
  else
    [ -f "$target" ] || { echo "xcheck FAIL: no netlist $target"; failed=1; continue; }
    label=$(basename "$(dirname "$target")")
    cells=$(tools/sim/netlist_cells.sh) || { echo "xcheck FAIL: no cell models"; exit 1; }
    { echo "$cells"; ls tb/models/fakeram*.sv; echo "$target"; } > "$build/$label.f"
    options=(-nospecify)
  fi
  echo tests/xcheck/xcheck_tb.sv >> "$build/$label.f"

  for seed in 1 2; do
    log="$build/${label}_$seed.log"
    poppy sim -f "$build/$label.f" --timescale 1ns/1ps --top xcheck_tb "${options[@]}" \
      --seed "$seed" +seed=$seed > "$log" 2>&1
    status=$?
    if [ "$status" = 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
      echo "xcheck pass  $label seed $seed"
    else
      failed=1
      echo "xcheck FAIL  $label seed $seed: $(grep -m 1 -e 'XCHECK FAIL' -e 'rror' "$log")"
    fi
  done
done
exit $failed
