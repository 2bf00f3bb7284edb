#!/bin/bash
set -euo pipefail

netlist=$1
hints=$2
work=$(realpath -m "$3")
shift 3
sources=("$@")
top=prach_fde
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
root=$(pwd)

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L SL; do
    libs+=(
        "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
        "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
    )
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib")

# INPUTS
# The checker refuses inputs in its own folder and paths through links, so they go one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
"$gatesyn" ref --top $top "${lib_words[@]}" -G "NUM_BFLY=${NUM_BFLY:-2}" --ignore-assertions \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 "$root/tools/strip_ports.py" "$netlist" "$work/in/net.v" $top scan_out
cp -r "$hints" "$work/in/hints"

# An x in the reference may take any value, as the tool's rule for such findings asks.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# Keys that the hints ask for, such as the reading of clock gates as enables.
needed=$(sed -n 's/^# the job needs //p' "$hints/hints.lec")

# Cells without logic, which have no Liberty view.
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$work/in/net.v" | sort -u | tr -d ' ' | paste -sd, - || true)

# JOB
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: [$physical]
hints: ['in/hints']
threads: ${THREADS:-8}
budget_wall_s: ${EQCHECK_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
$needed
EOF

# PROOF
# Only exit 0 is a proof. Exit 2 means the search ran out, which is no pass.
cd "$work"
"$eqcheck" --config job.yaml
