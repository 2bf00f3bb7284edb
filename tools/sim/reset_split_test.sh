#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The reset-split test, one run for each scenario of tb/reset_split_tb.sv.
# --rtl DIR takes the design's rtl/ files from DIR instead, with the file list
# of the design.json beside DIR, for the bad inputs.
usage="usage: tools/sim/reset_split_test.sh [--rtl DIR]"
source_dir=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || { echo "$usage"; exit 2; }; source_dir=${2%/}; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done

period=${PERIOD_NS:-1}
build=build/verif2/reset_split_test/period_$period
[ "$source_dir" = rtl ] || build="$build/$(echo "$source_dir" | tr -c 'A-Za-z0-9.\n-' '_')"
mkdir -p "$build"

design=$(dirname "$source_dir")/design.json
[ -d "$source_dir" ] || { echo "RESET SPLIT TEST FAIL: no folder $source_dir"; exit 1; }
[ -f "$design" ] || { echo "RESET SPLIT TEST FAIL: no file list $design"; exit 1; }
{
  python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[3:] if name.startswith("rtl/") else name)
' "$design" "$source_dir/" || exit 1
  ls tb/models/*.sv
  echo tb/reset_split_tb.sv
} > "$build/files.f" || { echo "RESET SPLIT TEST FAIL: no file list from $design"; exit 1; }

scenarios="read_busy request_out command_setup copy_start access_start copy_take command_abandon"

failed=0
for scenario in $scenarios; do
  log="$build/$scenario.log"
  timeout 300 poppy sim -f "$build/files.f" --timescale 1ns/1ps --top reset_split_tb --seed 1 \
    --threads 4 --build-threads 4 "+scenario=$scenario" "+period_ns=$period" > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $scenario"
  else
    echo "FAIL  $scenario (exit $status, $log)"
    grep -m 5 -e "BENCH FAIL" -e "Error" "$log"
    failed=1
  fi
  grep -e ", reached: " "$log" | sed 's/^/      /'
done
[ "$failed" = 0 ] && echo "RESET SPLIT TEST PASS" || echo "RESET SPLIT TEST FAIL"
exit $failed
