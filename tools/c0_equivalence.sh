#!/usr/bin/env bash
# Words: PURPOSE TOP BEFORE AFTER WORK THREADS LIB_DIR MACRO_LIB
# PURPOSE is points (list every compare point that differs) or proof (exit 0 only if equal).
set -euo pipefail
purpose=$1 top=$2 before=$(realpath "$3") after=$(realpath "$4") work=$5 threads=$6 lib_dir=$7 macro_lib=$8

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/run.log"
mkdir -p "$work/in"
cp "$before" "$work/in/before.v"
cp "$after" "$work/in/after.v"

libs=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libs+=("$macro_lib")

# Registers are paired by name from the first frame, so every compare point (data, clock-gate
# enable, bank pin, output) is judged on its own cone. For the points, one sweep decides every
# compare point and lists those that differ; it ends with exit 2 when any does.
# Keys that let something off, and why each is needed:
# constants: scan_en is held off, since only the layout has scan flops; the scan shift simulation covers the chains.
# control_rule off: the two clocks and the clock gates count as several clocks, as in the check against the RTL.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/before.v', 'in/after.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: ['clk', 'ctrl_clk']
control_rule: off
constants: {scan_en: 0}
no_guess: true
threads: $threads
budget_wall_s: 1200
max_reported_differences: 100000
$(test "$purpose" = points && echo "search: points")
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
case $purpose in
  points) test $status -eq 0 -o $status -eq 2 ;;
  proof) exit $status ;;
  *) echo "c0-equivalence: unknown purpose $purpose"; exit 4 ;;
esac
