#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------------
# tools/equiv.sh LEVEL FILE_LIST NETLIST SYNTH_DIR OUT_DIR THREADS [HINT_DIR...]
set -euo pipefail

level=$1
file_list=$2
netlist=$3
synth_dir=$4
out_dir=$5
threads=$6
shift 6

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"

# With two clocks the guard against pulses is left off
clocks="'clk'"
control_rule=on
boxes=()
if [ "$level" = mlse_top ]; then
    clocks="'clk', 'axi_clk'"
    control_rule=off
    boxes=(--blackbox mlse_tile)
fi

# Libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT SLVT RVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
library_list=$(printf "'%s', " "${libraries[@]}")

# Reference without the scan outputs, which the RTL ties low and the layout
# drives from the chains
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/findings.txt" -f "$file_list"

# Unknowns of the RTL let any value pass where the findings name them
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Netlist without the scan outputs
python3 scripts/drop_output.py scan_out "$netlist" "$work/in/netlist.v"

# A netlist edited after synthesis, as a metal-only ECO is, takes the stages
# of the synthesis it was laid out from ahead of those of its reference
hints=()
index=0
for hint_dir in "$@"; do
    cp -r "$hint_dir/stages" "$work/in/stages_$index"
    hints+=("'in/stages_$index'")
    index=$((index + 1))
done
cp -r "$synth_dir/stages" "$work/in/stages"
hints+=("'in/stages'")
hint_list=$(IFS=,; echo "${hints[*]}")

# Job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: $control_rule
constants: {scan_en: 0}
hints: [${hint_list//,/, }]
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
