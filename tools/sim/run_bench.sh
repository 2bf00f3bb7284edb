#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

usage="usage: tools/sim/run_bench.sh [--verilator] [--long] [--random] [TEST...]"
simulator=poppy
long=0
random=0
selected=()
for argument in "$@"; do
  case "$argument" in
    --verilator) simulator=verilator ;;
    --long) long=1 ;;
    --random) random=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) selected+=("$argument") ;;
  esac
done

build=build/tb
mkdir -p "$build/logs"

# FILES
files="$build/files.f"
list=$(mktemp)
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$list"
else
  ls rtl/*.sv > "$list"
fi
ls tb/models/*.sv >> "$list"
cat tools/sim/bench.f >> "$list"
awk '!seen[$0]++' "$list" > "$files"
rm -f "$list"

# RUNS
# The first six are the sign-off runs; --long adds the slow ones.
runs=(
  "+test=workload"
  "+test=back2back +phase=36"
  "+test=tready"
  "+test=errors"
  "+test=memory"
  "+test=resets"
)
if [ "$long" = 1 ]; then
  runs+=("+test=format2" "+test=config +phase=37" "+test=config_sweep")
fi
if [ "${#selected[@]}" -gt 0 ]; then
  runs=()
  for name in "${selected[@]}"; do
    runs+=("+test=$name")
  done
fi

# BUILD
verilator_options=(--binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module prach_fde_tb)
if [ "$simulator" = verilator ]; then
  verilator "${verilator_options[@]}" -Mdir "$build/verilator" -f "$files" \
    > "$build/logs/verilator_build.log" 2>&1 \
    || { echo "verilator build failed, see $build/logs/verilator_build.log"; exit 1; }
  if [ "$random" = 1 ]; then
    verilator "${verilator_options[@]}" --x-initial unique --x-assign unique \
      -Mdir "$build/verilator_random" -f "$files" > "$build/logs/verilator_random_build.log" 2>&1 \
      || { echo "verilator random-start build failed"; exit 1; }
  fi
fi

# RUN
passed=0
failed=0
run_one() {
  local label="$1"
  shift
  local log="$build/logs/$label.log"
  local started
  local seconds
  local status
  local last
  started=$(date +%s.%N)
  "$@" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-32s pass %7.2f s  %s\n' "$label" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-32s FAIL %7.2f s  %s\n' "$label" "$seconds" "$last"
  fi
}

seed=1
for plusargs in "${runs[@]}"; do
  label=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  if [ "$simulator" = verilator ]; then
    run_one "verilator_$label" "$build/verilator/Vprach_fde_tb" $plusargs +period_ns=1.0
  else
    run_one "poppy_$label" poppy sim -f "$files" --timescale 1ns/1ps --top prach_fde_tb \
      --seed "$seed" --cache "$build/poppy_cache" $plusargs +period_ns=1.0
  fi
  seed=$((seed + 1))
done

# Reset runs from a random start state of the design.
if [ "${#selected[@]}" = 0 ] && { [ "$simulator" = poppy ] || [ "$random" = 1 ]; }; then
  for start in 11 12; do
    if [ "$simulator" = verilator ]; then
      run_one "verilator_resets_random_$start" "$build/verilator_random/Vprach_fde_tb" \
        +test=resets +verilator+rand+reset+2 +verilator+seed+$start +period_ns=1.0
    else
      run_one "poppy_resets_random_$start" poppy sim -f "$files" --timescale 1ns/1ps \
        --top prach_fde_tb --seed "$start" --cache "$build/poppy_cache" \
        --two-state=random:$start --two-state-module prach_fde +test=resets +period_ns=1.0
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
