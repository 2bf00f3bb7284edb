#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/control/top
mkdir -p "$build"

for file in $(grep -v '^[-+]' tools/sim/top_rtl.f); do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

poppy sim --timescale 1ns/1ps --lint-only -f tools/sim/top_rtl.f --top prach_fde > "$build/poppy.log" 2>&1 \
  || { cat "$build/poppy.log"; exit 1; }
echo "simulator: top compiled"

for bfly in 1 2 3; do
  verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module prach_fde -GNUM_BFLY=$bfly \
    -f tools/sim/top_rtl.f > "$build/verilator_bfly$bfly.log" 2>&1 || { cat "$build/verilator_bfly$bfly.log"; exit 1; }
  echo "verilator NUM_BFLY=$bfly: $(grep -c '^%Warning' "$build/verilator_bfly$bfly.log" || true) warnings, no errors"
done
