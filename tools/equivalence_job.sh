#!/usr/bin/env bash
# Words: TOP NETLIST STAGES WORK THREADS LIB_DIR MACRO_LIB RTL_FILES..
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4 threads=$5 lib_dir=$6 macro_lib=$7
shift 7
rtl=$(realpath "$@")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
cp "$netlist" "$work/in/net.v"

libs=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libs+=("$macro_lib")

# Reference without the scan outputs, which only the stitched chains drive.
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# Keys that let something off, and why each is needed:
# mode replace: the reference names its registers by cell, so they are matched through the synthesis ladder and not by name.
# coarse_cells: the reference is the word-level print of the RTL.
# control_rule off: the two clocks and the clock gates count as several clocks, and the rule then needs paired registers.
# constants: scan_en is held off for the functional mode, and the scan shift simulation covers the chains.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['clk', 'ctrl_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
