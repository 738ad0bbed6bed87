#!/bin/bash
# equivalence of a layout's netlist with the RTL, with scan held off and the scan outputs taken out of both
# words: top, netlist, RTL file list, synthesis stages, job folder, black boxes, clocks
set -euo pipefail
top=$1 netlist=$2 files=$3 stages=$4 job=$5 boxes=$6 clocks=$7

rm -rf "$job"
mkdir -p "$job/ref" "$job/net"
job=$(realpath "$job")
cp -r "$stages" "$job/stages"

box_flags=()
for box in $boxes; do
    box_flags+=(--blackbox "$box")
done
for lib in $SS_LIBS $MACRO_LIBS; do
    box_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${box_flags[@]}" --remove-port scan_out --threads "${EQUIV_THREADS:-4}" \
    --findings "$job/ref/findings.txt" -o "$job/ref/ref.v" $(cat "$files") > "$job/ref.log" 2>&1

python3 - "$netlist" "$job/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

libraries=$(printf "'%s', " $SS_LIBS $MACRO_LIBS)
cat > "$job/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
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
