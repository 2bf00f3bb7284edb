#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The occasion-done test on the patched sources, one run for each plusargs
# entry of the ECO's extra bench in its sign-off configuration. With
# --frozen it runs on the frozen RTL instead, where it must fail.
source_dir=build/prach_fde_eco1/src
build=build/verif2/eco1_test
design=eco/prach_fde_eco1.json
if [ "${1:-}" = --frozen ]; then
  build=build/verif2/eco1_test_frozen
  design=design.json
fi
[ -f "$source_dir/patched" ] || { echo "ECO1 TEST FAIL: no patched sources (make eco1-src)"; exit 1; }
mkdir -p "$build"

{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  ls tb/models/*.sv
  echo "$source_dir/tb/occ_done_tb.sv"
} > "$build/files.f"

mapfile -t runs < <(python3 -c '
import tomllib
config = tomllib.load(open("signoff/prach_fde_eco1.toml", "rb"))
for bench in config["extra_bench"]:
    if bench["top"] == "occ_done_tb":
        print("\n".join(bench["plusargs"]))
')
[ "${#runs[@]}" -gt 0 ] || { echo "ECO1 TEST FAIL: no runs listed"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-z0-9=\n-' '_').log"
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top occ_done_tb --seed 1 $run +period_ns=1 > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (exit $status, $log)"
    grep -m 5 -e "BENCH FAIL" -e "Error" "$log"
    failed=1
  fi
done
[ "$failed" = 0 ] && echo "ECO1 TEST PASS" || echo "ECO1 TEST FAIL"
exit $failed
