#!/bin/bash
# Runs the top bench: Poppy by default, --verilator for the sign-off simulator,
# --long adds the configuration sweep, --random adds random-start reset runs.
set -u
cd "$(dirname "$0")/../.."

simulator=poppy
long=0
random=0
selected=()
for argument in "$@"; do
  case "$argument" in
    --verilator) simulator=verilator ;;
    --long) long=1 ;;
    --random) random=1 ;;
    -h|--help) sed -n 2,3p "$0"; exit 0 ;;
    *) selected+=("$argument") ;;
  esac
done

build=build/tb
mkdir -p "$build/logs"

# FILES
files="$build/files.f"
if [ -f design.json ]; then
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' > "$files"
else
  ls rtl/*.sv > "$files"
fi
ls tb/models/*.sv >> "$files"
cat tools/sim/bench.f >> "$files"

# RUNS
runs=(
  "+test=workload"
  "+test=format2"
  "+test=back2back"
  "+test=tready"
  "+test=errors"
  "+test=memory"
  "+test=resets"
  "+test=config +phase=4"
)
if [ "$long" = 1 ]; then
  runs+=("+test=config_sweep")
fi
if [ "${#selected[@]}" -gt 0 ]; then
  runs=()
  for name in "${selected[@]}"; do
    runs+=("+test=$name")
  done
fi

# BUILD
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module prach_fde_tb \
    -Mdir "$build/verilator" -f "$files" > "$build/logs/verilator_build.log" 2>&1 \
    || { echo "verilator build failed, see $build/logs/verilator_build.log"; exit 1; }
  if [ "$random" = 1 ]; then
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module prach_fde_tb \
      --x-initial unique --x-assign unique -Mdir "$build/verilator_random" -f "$files" \
      > "$build/logs/verilator_random_build.log" 2>&1 \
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
  local started=$SECONDS
  local status
  local last
  "$@" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %4d s  %s\n' "$label" $((SECONDS - started)) \
      "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %4d s  %s\n' "$label" $((SECONDS - started)) "$last"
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

# Reset runs from a random start state.
if [ "$random" = 1 ] || [ "$simulator" = poppy ] && [ "${#selected[@]}" = 0 ]; then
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
