#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

case "${1:-}" in
  -h|--help) echo "usage: tools/sim/scan_shift.sh [NETLIST]"; exit 0 ;;
esac

netlist=${1:-}
if [ -z "$netlist" ]; then
  for candidate in build/prach_fde/final/prach_fde.v build/prach_fde/placed/prach_fde.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || { echo "SCAN FAIL: no netlist"; exit 1; }

build=build/verif2/scan/$(basename "$(dirname "$netlist")")
mkdir -p "$build"
cells=$(tools/sim/netlist_cells.sh) || { echo "SCAN FAIL: no cell models"; exit 1; }

# CHAINS
python3 tools/sim/scan_chains.py "$netlist" --hex "$build/chains.hex" --order "$build/order.txt" \
  > "$build/chains.log" 2>&1 || { cat "$build/chains.log"; echo "SCAN FAIL: chains not traced"; exit 1; }
tail -n 1 "$build/chains.log"

# SHIFT
{
  echo "$cells"
  ls tb/models/fakeram*.sv
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$build/files.f"
poppy sim -f "$build/files.f" --timescale 1ns/1ps --top scan_shift_tb -nospecify --seed 1 \
  +chains="$build/chains.hex" > "$build/sim.log" 2>&1
status=$?
grep -e '^chain' -e 'SCAN' "$build/sim.log" | head -n 40
if [ "$status" = 0 ] && [ "$(grep -c '^SCAN PASS' "$build/sim.log")" = 1 ] \
   && ! grep -q 'SCAN FAIL' "$build/sim.log"; then
  echo "scan shift pass: $netlist"
  exit 0
fi
echo "scan shift FAIL: $netlist, see $build/sim.log"
exit 1
