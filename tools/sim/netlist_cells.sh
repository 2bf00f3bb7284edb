#!/bin/bash
set -eu
cd "$(dirname "$0")/../.."

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=build/verif2/cells
mkdir -p "$out"

sources=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "cell models missing: $source"; exit 1; }
done

# Flops and latches get 10 ps from clock to output. Clocks through the clock
# gates and the tree arrive a few deltas late in a zero-delay run, and would
# otherwise catch the new value of a flop on the ungated clock.
rm -f "$out/asap7_cells.v"
for flavour in L SL; do
  for source in "${sources[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$source" >> "$out/asap7_cells.v"
  done
done
echo "$out/asap7_cells.v"
