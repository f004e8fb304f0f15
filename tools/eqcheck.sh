#!/bin/sh
# usage: eqcheck.sh WORK LEVEL NETLIST STAGES THREADS WALL LIBS -- RTL..
set -e
work=$1 level=$2 netlist=$3 stages=$4 threads=$5 wall=$6 libs=$7
shift 8
rm -rf "$work"
mkdir -p "$work/in"

# the reference loses the chain outputs, as the netlist copy does
gatesyn ref --threads "$threads" --top "$level" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
