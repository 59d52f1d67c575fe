#!/bin/sh
# arguments: top netlist folder; LIBERTY and RTL in the environment
set -eu

top=$1
netlist=$2
mkdir -p "$3/in"
folder=$(cd "$3" && pwd -P)

# reference and candidate, one folder below the job; the stitched scan outputs are left out of both
sed -e '/^    scan_out,$/d' -e 's/^ output \[\(.*\)\] scan_out;/ wire [\1] scan_out;/' "$netlist" > "$folder/in/net.v"
libraries=""
listed=""
for library in $LIBERTY; do
    real=$(realpath "$library")
    libraries="$libraries --lib $real"
    listed="$listed${listed:+, }'$real'"
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" $libraries --threads "${THREADS:-4}" --remove-port scan_out \
    --findings "$folder/findings.txt" -o "$folder/in/ref.v" $RTL > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$listed]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_WALL_S:-1200}
threads: ${THREADS:-4}
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict" eqcheck.log || tail -5 eqcheck.log
exit $status
