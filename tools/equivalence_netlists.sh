#!/usr/bin/env bash
# Words: TOP REFERENCE REVISED WORK THREADS LIB_DIR MACRO_LIB
set -euo pipefail
top=$1 reference=$(realpath "$2") revised=$(realpath "$3") work=$4 threads=$5 lib_dir=$6 macro_lib=$7

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$revised" "$work/in/revised.v"

libs=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libs+=("$macro_lib")

# Both netlists hold the same registers under the same names, so they are paired one to one and
# compared in every mode: scan is neither held off nor taken out, and the control rule stays on.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/reference.v', 'in/revised.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: ['clk', 'ctrl_clk']
no_guess: true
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
