#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/scan_shift_sim.sh partition|block [--bad-input]"
  exit 2
}
[ $# -ge 1 ] || usage
level=$1
bad_input=0
[ "${2:-}" = "--bad-input" ] && bad_input=1
case $level in
  partition|block) ;;
  *) usage ;;
esac

out=${SCAN_OUT:-build/checks/scan}
threads=${SCAN_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
partition_results=build/ure_partition/results
top_results=build/ure_top/results
if [ -z "${SCAN_PARTITION_NETLIST:-}" ]; then
  SCAN_PARTITION_NETLIST=$partition_results/6_final.v
  [ -s "$SCAN_PARTITION_NETLIST" ] || SCAN_PARTITION_NETLIST=$partition_results/3_6_place_repair_timing.v
fi
# The top's routed layout, or its placement before the tree where no route exists
if [ -z "${SCAN_TOP_DEF:-}" ]; then
  SCAN_TOP_DEF=$top_results/6_final.def
  [ -s "$SCAN_TOP_DEF" ] || SCAN_TOP_DEF=$top_results/3_5_place_dp.def
fi
top_def=$SCAN_TOP_DEF
partition_lef=${SCAN_PARTITION_LEF:-build/ure_top/abstract/ure_partition.lef}
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$platform/lef/fakeram_256x128.lef"

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

# Check the inputs
mkdir -p "$out"
for tool in yosys openroad verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$SCAN_PARTITION_NETLIST" ] || fail "no partition netlist $SCAN_PARTITION_NETLIST"
if [ "$level" = block ]; then
  [ -s "$top_def" ] || fail "no top layout $top_def"
  [ -s "$partition_lef" ] || fail "no partition abstract $partition_lef"
fi
echo "scan: $level, partition netlist $SCAN_PARTITION_NETLIST"

# Make the cell models from the slow Liberty
# Verilator reads no UDP tables, so the kit's own models can't be used. The
# Liberty functions lack the clock gates, which get the project's model.
cells=$out/cells.v
if [ ! -s "$cells" ]; then
  echo "scan: cell models from Liberty"
  mkdir -p "$out/liberty"
  reads=""
  for library in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*; do
    plain=$out/liberty/$(basename "${library%.gz}")
    case $library in
      *.gz) zcat "$library" > "$plain" ;;
      *) cp "$library" "$plain" ;;
    esac
    reads="$reads read_liberty -ignore_miss_func $plain;"
  done
  yosys -q -p "$reads write_verilog -noattr $cells.new" > "$out/cells.log" 2>&1 \
    || { tail -n 20 "$out/cells.log"; fail "cell models not written"; }
  mv "$cells.new" "$cells"
fi
grep -q "^module SDFHx1_ASAP7_75t_L" "$cells" || fail "$cells has no scan flop model"

# Trace one level's chains
trace() {
  local name=$1
  shift
  echo "scan: tracing the chains of $name"
  if ! env "$@" SCAN_LEFS="$lefs" openroad -no_init -exit scripts/scan_shift_sim.tcl > "$out/trace_$name.log" 2>&1; then
    grep "^scan trace" "$out/trace_$name.log"
    tail -n 5 "$out/trace_$name.log"
    fail "trace of $name"
  fi
  grep "^scan trace: chain\|^scan trace: PASS" "$out/trace_$name.log"
}

trace partition SCAN_TOP=ure_partition SCAN_NETLIST="$SCAN_PARTITION_NETLIST" \
  SCAN_CHAIN_FILE="$out/partition_chains.txt" SCAN_PORTS="$(seq -s ' ' 0 7)"
partition_netlist=$SCAN_PARTITION_NETLIST

sources=("$cells" tests/models/fakeram_256x128.sv tests/scan/ure_scan_chain_check.sv)
if [ "$level" = partition ]; then
  testbench=ure_partition_scan_tb
  chain_file=$out/partition_chains.txt
  expected="scan: partition: 8 passed, 0 failed"
else
  lefs="$lefs $partition_lef"
  trace top SCAN_TOP=ure_top SCAN_DEF="$top_def" SCAN_NETLIST_OUT="$out/ure_top.v" \
    SCAN_CHAIN_FILE="$out/block_chains.txt" SCAN_PORTS="$(seq -s ' ' 0 39)" \
    SCAN_INNER_CHAINS="$out/partition_chains.txt"
  testbench=ure_top_scan_tb
  chain_file=$out/block_chains.txt
  expected="scan: block: 40 passed, 0 failed, phases pass"
  sources+=("$out/ure_top.v")
fi

# Break one scan flop for the bad-input run
# Its scan enable is tied low, so it captures its functional input while the
# chain shifts, and exactly one chain must fail.
if [ $bad_input -eq 1 ]; then
  broken=$(grep -m 1 -o "SDFHx[0-9]_ASAP7_75t_[A-Z]* [^ ]* *(" "$partition_netlist" | awk '{print $2}')
  [ -n "$broken" ] || fail "no scan flop to break"
  BROKEN=$broken awk '
    $2 == ENVIRON["BROKEN"] { inside = 1 }
    inside && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); inside = 0 }
    { print }' "$partition_netlist" > "$out/broken_partition.v"
  grep -F -A 8 " $broken " "$out/broken_partition.v" | grep -q "\.SE(1'b0)" || fail "could not break $broken"
  echo "scan: bad input: $broken has its scan enable tied low"
  partition_netlist=$out/broken_partition.v
  expected="BAD INPUT"
fi
sources+=("$partition_netlist")

# Make a model of each clock gate cell in the netlists
for gate in $(grep -ho "ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" "${sources[@]:3}" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tests/models/ICGx1_ASAP7_75t_R.sv > "$out/$gate.sv"
  sources+=("$out/$gate.sv")
done
sources+=("tests/scan/$testbench.sv")

# Build and run
echo "scan: building $testbench"
build=$out/obj_${level}$([ $bad_input -eq 1 ] && echo _bad)
start=$SECONDS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module "$testbench" -Mdir "$build" -o "$testbench" \
    "${sources[@]}" > "$build.log" 2>&1; then
  tail -n 20 "$build.log"
  fail "build of $testbench"
fi
echo "scan: built in $((SECONDS - start)) s, running"
log=$out/${level}$([ $bad_input -eq 1 ] && echo _bad).log
start=$SECONDS
timeout 1200 "$build/$testbench" +chains="$chain_file" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
status=$?
grep "^scan" "$log"
echo "scan: ran in $((SECONDS - start)) s, log $log"
[ $status -eq 0 ] || fail "$testbench exited with $status"
if [ "$expected" = "BAD INPUT" ]; then
  failed=$(grep -c "^scan: chain .* FAIL$" "$log")
  if [ "$failed" -eq 1 ]; then
    echo "scan: bad input: exactly one chain fails, as it must"
    exit 1
  fi
  echo "scan: bad input: $failed chains failed instead of one"
  exit 0
fi
grep -qx "$expected" "$log" || fail "no '$expected' in $log"
echo "FIGURE scan_${level}_chains_failed 0"
