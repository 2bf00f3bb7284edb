#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The ECO 2 reset-release write test on the patched copy, one run for each
# plusargs entry of the reset_write_tb extra bench in the ECO's sign-off
# configuration. With --frozen it runs on the unpatched RTL, where it must fail.
usage="usage: tools/sim/eco2_test.sh [--frozen]"
frozen=0
for argument in "$@"; do
  case "$argument" in
    --frozen) frozen=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

source_dir=build/prach_fde_eco2/src
config=signoff/prach_fde_eco2.toml
build=build/prach_fde_eco2/test
[ "$frozen" = 1 ] && build=build/prach_fde_eco2/test_frozen
mkdir -p "$build"

bench="$source_dir/tb/reset_write_tb.sv"
[ -f "$bench" ] || { echo "ECO2 TEST FAIL: $bench missing, run make eco-src ECO=eco2 first"; exit 1; }

{
  if [ "$frozen" = 1 ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  else
    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source_dir"
  fi
  ls tb/models/*.sv
  echo "$bench"
} > "$build/files.f"

mapfile -t runs < <(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "reset_write_tb":
        print("\n".join(bench["plusargs"]))
' "$config")
[ "${#runs[@]}" -gt 0 ] || { echo "ECO2 TEST FAIL: no runs listed in $config"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-z0-9=.\n-' '_').log"
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top reset_write_tb --seed 1 \
    --threads 4 --build-threads 4 $run +period_ns=1 > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (exit $status, $log)"
    grep -m 5 -e "BENCH FAIL" -e "Error" "$log"
    failed=1
  fi
done
[ "$failed" = 0 ] && echo "ECO2 TEST PASS" || echo "ECO2 TEST FAIL"
exit $failed
