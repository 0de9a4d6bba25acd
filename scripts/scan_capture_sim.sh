#!/usr/bin/env bash
# Scan capture simulation of the slave's multiplexed flops

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad_input=0
case "${1:-}" in
  "") ;;
  --bad-input) bad_input=1 ;;
  *)
    echo "usage: scripts/scan_capture_sim.sh [--bad-input]"
    exit 2
    ;;
esac

out=${CAPTURE_OUT:-build/checks/capture}
threads=${CAPTURE_THREADS:-4}
top_def=${CAPTURE_TOP_DEF:-build/ure_top/results/6_final.def}
partition_netlist=${CAPTURE_PARTITION_NETLIST:-build/ure_partition/results/6_final.v}
partition_lef=${CAPTURE_PARTITION_LEF:-build/ure_top/abstract/ure_partition.lef}
broken_flop=${CAPTURE_BROKEN_FLOP:-u_ahb_slave.reset_hold\$_DFF_PP1_}
flops='u_ahb_slave.reset_hold$_DFF_PP1_ u_ahb_slave.ready$_DFF_PP1_ u_ahb_slave.hresp$_DFF_PP0_'
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$platform/lef/fakeram_256x128.lef $partition_lef"

fail() {
  echo "capture: FAIL: $*"
  exit 1
}

# Check the inputs
mkdir -p "$out"
for tool in yosys openroad verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$top_def" ] || fail "no top layout $top_def"
[ -s "$partition_netlist" ] || fail "no partition netlist $partition_netlist"
[ -s "$partition_lef" ] || fail "no partition abstract $partition_lef"
case $threads in
  1|2|3|4) ;;
  *) fail "CAPTURE_THREADS must be 1 to 4, not $threads" ;;
esac
echo "capture: top layout $top_def, partition netlist $partition_netlist"

# Make the cell models from the slow Liberty
# Verilator reads no UDP tables, so the kit's own models can't be used. The
# Liberty functions lack the clock gates, which get the project's model.
cells=$out/cells.v
if [ ! -s "$cells" ]; then
  echo "capture: cell models from Liberty"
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
for model in SDFHx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L AO22x1_ASAP7_75t_L; do
  grep -q "^module $model(" "$cells" || fail "$cells has no model of $model"
done

# Trace the top's own chains and probe the three flops
echo "capture: tracing chains 32 to 39"
rm -f "$out/ure_top.v" "$out/top_chains.txt" "$out/chain_map.txt" "$out/capture_probes.svh" "$out/capture_muxes.txt"
if ! env SCAN_LEFS="$lefs" SCAN_TOP=ure_top SCAN_DEF="$top_def" SCAN_NETLIST_OUT="$out/ure_top.v" \
    SCAN_CHAIN_FILE="$out/top_chains.txt" SCAN_PORTS="$(seq -s ' ' 32 39)" \
    CAPTURE_MAP="$out/chain_map.txt" CAPTURE_PROBES="$out/capture_probes.svh" \
    CAPTURE_MUXES="$out/capture_muxes.txt" CAPTURE_FLOPS="$flops" \
    openroad -no_init -exit -threads 1 scripts/scan_capture_trace.tcl > "$out/trace.log" 2>&1; then
  grep "trace: " "$out/trace.log"
  tail -n 5 "$out/trace.log"
  fail "trace of the top"
fi
grep "^scan trace: chain\|^scan trace: PASS\|^capture trace" "$out/trace.log"
top_netlist=$out/ure_top.v

# Make one multiplexer take its scan input in capture too
# A2 is tied low and B2 high, so shift still works and only the capture of
# that flop must fail.
run=capture
if [ $bad_input -eq 1 ]; then
  run=capture_bad
  mux=$(awk -v flop="$broken_flop" '$1 == flop { print $2 }' "$out/capture_muxes.txt")
  [ -n "$mux" ] || fail "no multiplexer found for $broken_flop"
  MUX=$mux awk '
    $2 == ENVIRON["MUX"] && $1 ~ /^AO22/ { inside = 1 }
    inside { tied += gsub(/\.A2\([^)]*\)/, ".A2(1'"'"'b0)"); tied += gsub(/\.B2\([^)]*\)/, ".B2(1'"'"'b1)") }
    inside && /;/ { inside = 0 }
    { print }
    END { if (tied != 2) exit 1 }' "$out/ure_top.v" > "$out/ure_top_bad.v" || fail "could not tie the inputs of $mux"
  echo "capture: bad input: $mux ($broken_flop) has A2 tied low and B2 tied high"
  top_netlist=$out/ure_top_bad.v
fi

sources=("$cells" tests/models/fakeram_256x128.sv "$partition_netlist" "$top_netlist")

# Make a model of each clock gate cell in the netlists
for gate in $(grep -ho "ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" "$partition_netlist" "$top_netlist" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tests/models/ICGx1_ASAP7_75t_R.sv > "$out/$gate.sv"
  sources+=("$out/$gate.sv")
done
sources+=(tests/scan/ure_top_capture_tb.sv)

# Build and run
echo "capture: building ure_top_capture_tb with $threads threads"
build=$out/obj_$run
start=$SECONDS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module ure_top_capture_tb -Mdir "$build" -o ure_top_capture_tb \
    "+incdir+$out" "${sources[@]}" > "$build.log" 2>&1; then
  tail -n 20 "$build.log"
  fail "build of ure_top_capture_tb"
fi
echo "capture: built in $((SECONDS - start)) s, running"
log=$out/$run.log
start=$SECONDS
timeout 1200 "$build/ure_top_capture_tb" +chains="$out/top_chains.txt" +map="$out/chain_map.txt" \
  +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
status=$?
grep "^capture" "$log"
echo "capture: ran in $((SECONDS - start)) s, log $log"
[ $status -eq 0 ] || fail "ure_top_capture_tb exited with $status"
grep -q "^capture: [0-9]* flops passed, [0-9]* failed$" "$log" || fail "no result line in $log"

# Judge the bad input: exactly the broken flop must fail
if [ $bad_input -eq 1 ]; then
  failed=$(grep "^capture: [^ ]*: FAIL$" "$log" | awk '{print $2}' | tr -d ':' | tr '\n' ' ')
  if [ "$failed" = "$broken_flop " ]; then
    echo "capture: bad input: only $broken_flop failed, as it must"
    exit 1
  fi
  echo "capture: bad input: failed flops '$failed' instead of $broken_flop alone"
  exit 0
fi
grep -qx "capture: 3 flops passed, 0 failed" "$log" || fail "not every flop passed, see $log"
