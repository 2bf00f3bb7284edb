#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The test of requests pending at presetn, one run for each plusargs entry of
# the reset_request_tb extra bench in the sign-off configuration. --rtl DIR
# takes the design's rtl/ files from DIR instead. PERIOD_NS sets the clk
# period (1 ns unless given).
usage="usage: tools/sim/reset_request_test.sh [--rtl DIR]"
source_dir=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || { echo "$usage"; exit 2; }; source_dir=${2%/}; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done

config=signoff/implementation.toml
build=build/verif2/reset_request_test_${PERIOD_NS:-1}
[ "$source_dir" = rtl ] || build="$build/$(echo "$source_dir" | tr -c 'A-Za-z0-9.\n-' '_')"
mkdir -p "$build"

[ -d "$source_dir" ] || { echo "RESET REQUEST TEST FAIL: no folder $source_dir"; exit 1; }
{
  python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
' "$source_dir/"
  ls tb/models/*.sv
  echo tb/reset_request_tb.sv
} > "$build/files.f"

mapfile -t runs < <(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "reset_request_tb":
        print("\n".join(bench["plusargs"]))
' "$config")
[ "${#runs[@]}" -gt 0 ] || { echo "RESET REQUEST TEST FAIL: no runs listed in $config"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-z0-9=.\n-' '_').log"
  poppy sim -f "$build/files.f" --timescale 1ns/1ps --top reset_request_tb --seed 1 \
    --threads 4 --build-threads 4 $run "+period_ns=${PERIOD_NS:-1}" > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (exit $status, $log)"
    grep -m 5 -e "BENCH FAIL" -e "Error" "$log"
    failed=1
  fi
done
[ "$failed" = 0 ] && echo "RESET REQUEST TEST PASS" || echo "RESET REQUEST TEST FAIL"
exit $failed
