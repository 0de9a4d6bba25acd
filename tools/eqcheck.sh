#!/bin/sh
# Equivalence of a level's netlist with its RTL
#
# usage: tools/eqcheck.sh TOP NETLIST WORK_DIR RTL_FILES...
# Libraries come from SYNTH_LIBS, as for synthesis. Scan is held off
# (scan_en = 0) and scan_out is taken off both sides, since the chains are
# stitched in layout and have no counterpart in the RTL.
set -eu
top=$1
netlist=$2
work=$3
shift 3

# Work in the real folder, inputs one folder below
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
echo "eqcheck: $top, $netlist"

# Write the reference from the RTL
library_options=$(for library in $SYNTH_LIBS; do printf -- '--lib %s ' "$library"; done)
gatesyn ref --top "$top" $library_options --blackbox fakeram_256x128 \
  --remove-port scan_out -o "$work/in/reference.v" "$@" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist with scan_out made internal
sed -e '/^module '"$top"' *(/,/);/{s/\bscan_out, *//;s/, *scan_out\b//}' \
    -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/netlist.v"

# Write the job
libraries=$(printf "'%s', " $SYNTH_LIBS | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a pass
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)"
  exit 1
fi
echo "eqcheck: PASS"
