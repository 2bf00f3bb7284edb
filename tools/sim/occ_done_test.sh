#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The occasion-done test on the RTL, one run for each plusargs entry of the
# occ_done_tb extra bench in the sign-off configuration
build=build/verif2/occ_done_test_${PERIOD_NS:-1}
config=signoff/implementation.toml
mkdir -p "$build"

{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  ls tb/models/*.sv
  echo tb/occ_done_tb.sv
} > "$build/files.f"

mapfile -t runs < <(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "occ_done_tb":
        print("\n".join(bench["plusargs"]))
' "$config")
[ "${#runs[@]}" -gt 0 ] || { echo "OCC DONE TEST FAIL: no runs listed in $config"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-z0-9=\n-' '_').log"
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top occ_done_tb --seed 1 $run +period_ns=${PERIOD_NS:-1} > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (exit $status, $log)"
    grep -m 5 -e "BENCH FAIL" -e "Error" "$log"
    failed=1
  fi
done
[ "$failed" = 0 ] && echo "OCC DONE TEST PASS" || echo "OCC DONE TEST FAIL"
exit $failed
