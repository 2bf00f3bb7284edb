#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/verif2/bfly
mkdir -p "$build/logs"

# FILES
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
ls tb/models/*.sv >> "$build/files.f"
cat tools/sim/bench.f >> "$build/files.f"

# The bench instantiates the design with its defaults, so a second top sets
# the count from the command line.
cat > "$build/bfly_override.sv" <<'VERILOG'
module bfly_override #(parameter int BFLY = 1);
  defparam prach_fde_tb.dut.NUM_BFLY = BFLY;
endmodule
VERILOG
echo "$build/bfly_override.sv" >> "$build/files.f"

runs=("+test=workload" "+test=back2back +phase=36" "+test=tready" "+test=errors" "+test=memory"
      "+test=resets")
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# RUN
passed=0
failed=0
for bfly in 2 3; do
  seed=1
  for plusargs in "${runs[@]}"; do
    label="bfly${bfly}_$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')"
    log="$build/logs/$label.log"
    started=$(date +%s.%N)
    poppy sim -f "$build/files.f" --timescale 1ns/1ps --top prach_fde_tb --top bfly_override \
      -G BFLY=$bfly --seed "$seed" --cache "$build/poppy_cache" $plusargs +caps=$bfly \
      +period_ns=1.0 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $started" | bc)
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      printf '%-36s pass %7.2f s  %s\n' "$label" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      printf '%-36s FAIL %7.2f s  %s\n' "$label" "$seconds" "$last"
    fi
    seed=$((seed + 1))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
