#!/usr/bin/env bash
# Window link proof

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/formal/window_proof.sh PATCH FOLDER [prove|search]"
  exit 2
fi
patch_file=$1
out=$2
task=${3:-prove}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Build the mutated window from the patch
echo "window proof: mutating the window with $patch_file"
if ! patch -s -o - rtl/ure_part_window.sv "$patch_file" > "$out/patched.sv"; then
  echo "window proof: ERROR, $patch_file does not apply"
  exit 2
fi
sed 's/^module ure_part_window /module ure_part_window_mutant /' "$out/patched.sv" > "$out/ure_part_window_mutant.sv"
if cmp -s rtl/ure_part_window.sv "$out/patched.sv" || ! grep -q "^module ure_part_window_mutant " "$out/ure_part_window_mutant.sv"; then
  echo "window proof: ERROR, the patch leaves no mutated window"
  exit 2
fi

# Read and flatten the miter
echo "window proof: reading the miter"
rtl="rtl/ure_clock_gate.sv rtl/ure_part_intake.sv rtl/ure_part_window.sv rtl/ure_part_commit.sv rtl/ure_part_counter.sv"
if ! yosys -q -l "$out/read.log" -p "read_verilog -lib tests/formal/ICGx1_ASAP7_75t_R.v; \
    read_slang --top ure_window_miter $rtl $out/ure_part_window_mutant.sv \
      tests/formal/ure_window_set.sv tests/formal/ure_window_miter.sv; \
    hierarchy -top ure_window_miter; proc; flatten; opt_clean; write_rtlil $out/raw.il" > /dev/null; then
  grep -m 5 -i "error" "$out/read.log"
  echo "window proof: ERROR, the miter was not read"
  exit 2
fi

# Turn clock gates into enables and tie the start state
if ! python3 tests/formal/prepare_miter.py "$out/raw.il" "$out/miter.il" tests/formal/may_differ.txt; then
  echo "window proof: ERROR, the miter was not prepared"
  exit 2
fi

# Prove by induction, or search 40 cycles for a counterexample
# A search that finds none is not a pass.
echo "window proof: running the $task task"
cp tests/formal/window_proof.sby "$out/window_proof.sby"
rm -rf "$out/window_proof_$task"
start=$(date +%s)
(cd "$out" && timeout "${WINDOW_PROOF_SECONDS:-3600}" sby -f window_proof.sby "$task" > "sby_$task.log" 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 "$out/window_proof_$task/status" 2>/dev/null)
grep -a "summary:" "$out/sby_$task.log" | sed 's/^SBY .*summary: /    /'
case "$task:$status" in
  prove:PASS)
    echo "window proof: PASS, no output differs, induction depth 3, $seconds s"
    exit 0
    ;;
  search:PASS)
    echo "window proof: UNDECIDED, no counterexample within 40 cycles, $seconds s"
    exit 1
    ;;
  *:FAIL)
    echo "window proof: FAIL, counterexample in $out/window_proof_$task/engine_0, $seconds s"
    exit 1
    ;;
  *)
    echo "window proof: UNDECIDED (${status:-no status}), $seconds s"
    exit 1
    ;;
esac
