#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proofs.sh  eqcheck reset-mode job of tile mutant 100
# ----------------------------------------------------------------------------
# tools/mutant_proofs.sh OUT_DIR THREADS
#
# Exits with eqcheck's code. The job holds rst_n low for 16 cycles at
# power-up only, so it cannot state that every later reset is as long, and
# ends NOT-EQUIVALENT on a trace with a later one-cycle reset
# (tools/proofs/mutant100_reset_mode.log). The proof itself runs on SBY
# (tests/proofs).
set -euo pipefail

out_dir=$1
threads=$2

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/in" "$work/rtl"
mkdir -p "$work/in" "$work/rtl"

# Mutant copy of the tile RTL, with only the reset of u_bmu.out_valid gone
cp rtl/*.sv "$work/rtl/"
python3 - "$work/rtl/tile_bmu.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path, encoding="utf-8").read()
old = "    if (reset) begin\n      out_valid <= 1'b0;"
if text.count(old) != 1:
    sys.exit("mutant 100: line not found exactly once")
open(path, "w", encoding="utf-8").write(text.replace(old, "    if (1'b0) begin\n      out_valid <= 1'b0;"))
EOF

# Libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
library_list=$(printf "'%s', " "${libraries[@]}")
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done

# Golden: the tile RTL as a word-level reference
gatesyn ref --top mlse_tile "${lib_words[@]}" -o "$work/in/golden.v" --findings "$work/in/findings.txt" \
    -f rtl/files_tile.f

# Candidate: the mutant lowered to Yosys gate cells, since eqcheck takes a
# netlist as its second design. The clock gate stays a library cell.
sed "s#^rtl/#$work/rtl/#" rtl/files_tile.f > "$work/in/mutant.f"
printf 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' \
    > "$work/in/clock_gate_box.v"
yosys -q -p "read_slang --top mlse_tile -F $work/in/mutant.f $work/in/clock_gate_box.v --empty-blackboxes; \
    hierarchy -top mlse_tile; proc; opt_expr -mux_undef; opt_dff -nosdff; flatten; memory; opt_clean; \
    techmap; opt_clean; write_verilog -noattr -noexpr $work/in/candidate.v"

# Job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: 'mlse_tile'
verilog_design2_top: 'mlse_tile'
liberty_files: [${library_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 16
unset_registers: coupled
coarse_cells: true
fine_cells: both
clock: ['clk']
clock_gates: as_cells
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

cd "$work"
eqcheck --config job.yaml
