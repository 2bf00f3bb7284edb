#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/control
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build/verilator"

for seed in $seeds; do
  poppy sim --timescale 1ns/1ps -f tools/sim/control_unit.f --top control_tb --seed "$seed" \
    > "$build/poppy_seed$seed.log" 2>&1 || { tail -20 "$build/poppy_seed$seed.log"; exit 1; }
  grep -E "passed|control_tb:" "$build/poppy_seed$seed.log"
done

# Verilator, as the sign-off runs it
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module control_tb \
  -Mdir "$build/verilator/control_tb" -f tools/sim/control_unit.f > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; exit 1; }
for seed in $seeds; do
  "$build/verilator/control_tb/Vcontrol_tb" +verilator+seed+"$seed" > "$build/verilator_seed$seed.log" 2>&1 \
    || { tail -20 "$build/verilator_seed$seed.log"; exit 1; }
  grep -E "passed|control_tb:" "$build/verilator_seed$seed.log"
done
