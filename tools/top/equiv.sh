#!/bin/bash
# equivalence of the top's layout netlist with the RTL, the engines compared at their pins as black boxes, scan held
# off, and the engines' scan inputs joined as the RTL joins them
# words: layout netlist, synthesized netlist, RTL file list, synthesis stages, job folder, engine library
set -euo pipefail
netlist=$1 synth=$2 files=$3 stages=$4 job=$5 engine_lib=$(realpath "$6")

rm -rf "$job"
mkdir -p "$job/ref" "$job/net"
job=$(realpath "$job")
cp -r "$stages" "$job/stages"

lib_flags=()
for lib in $SS_LIBS $engine_lib; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top me_top --blackbox me_engine "${lib_flags[@]}" --remove-port scan_out --threads "${EQUIV_THREADS:-4}" \
    --findings "$job/ref/findings.txt" -o "$job/ref/ref.v" $(cat "$files") > "$job/ref.log" 2>&1
python3 tools/top/equiv_netlist.py "$synth" "$netlist" "$job/net/net.v"

# Two clocks leave the checks of pulses and crossings to the sign-off's own crossing check. Three reads in the RTL
# can pass the end of their array (the reference's findings name them), where simulation gives x and the netlist
# any value, so an x of the reference may stand for any value.
libraries=$(printf "'%s', " $SS_LIBS $engine_lib)
cat > "$job/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'me_top'
verilog_design2_top: 'me_top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
YAML

cd "$job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
