#!/usr/bin/env bash
# Window mutant proof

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
case "$task" in prove|search) ;; *) echo "window proof: ERROR, unknown task $task"; exit 2 ;; esac
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.sv "$out"/*.il "$out"/may_differ.txt

# Find the mutated module from the patch
target=$(sed -n 's|^+++ b/\(rtl/ure_part_[a-z_]*\.sv\).*|\1|p' "$patch_file" | sort -u)
case "$target" in
  rtl/ure_part_window.sv|rtl/ure_part_commit.sv) ;;
  *)
    echo "window proof: ERROR, $patch_file must change exactly one of the window and the commit"
    exit 2
    ;;
esac
echo "window proof: mutating $target with $patch_file"

# Build the mutated module and a renamed copy of the other
for module in window commit; do
  source=rtl/ure_part_$module.sv
  if [ "$source" = "$target" ]; then
    if ! patch -s -o "$out/patched.sv" "$source" "$patch_file" || cmp -s "$source" "$out/patched.sv"; then
      echo "window proof: ERROR, $patch_file does not change $source"
      exit 2
    fi
  else
    cp "$source" "$out/patched.sv"
  fi
  sed "s/^module ure_part_$module /module ure_part_${module}_mutant /" "$out/patched.sv" > "$out/ure_part_${module}_mutant.sv"
  if ! grep -q "^module ure_part_${module}_mutant " "$out/ure_part_${module}_mutant.sv"; then
    echo "window proof: ERROR, no mutated $module module"
    exit 2
  fi
done

# Take the registers that may differ and the linked entry from the patch
sed -n 's/^may differ: *//p' "$patch_file" > "$out/may_differ.txt"
linked=$(sed -n 's/.*u_window\.g_entry\[\([0-9]*\)\].*/\1/p' "$out/may_differ.txt" | sort -u)
if [ "$(echo "$linked" | grep -c .)" -gt 1 ]; then
  echo "window proof: ERROR, registers of more than one entry may differ"
  exit 2
fi
linked=${linked:-11}
echo "window proof: $(grep -c . "$out/may_differ.txt") registers may differ, linked entry $linked"

# Read and flatten the miter
echo "window proof: reading the miter"
rtl="rtl/ure_clock_gate.sv rtl/ure_part_intake.sv rtl/ure_part_window.sv rtl/ure_part_commit.sv rtl/ure_part_counter.sv"
if ! yosys -q -l "$out/read.log" -p "read_verilog -lib tests/formal/ICGx1_ASAP7_75t_R.v; \
    read_slang --top ure_window_miter -G LINKED=$linked $rtl \
      $out/ure_part_window_mutant.sv $out/ure_part_commit_mutant.sv \
      tests/formal/ure_window_set.sv tests/formal/ure_window_miter.sv; \
    hierarchy -top ure_window_miter; proc; flatten; opt_clean; write_rtlil $out/raw.il" > /dev/null; then
  grep -m 5 -i "error" "$out/read.log"
  echo "window proof: ERROR, the miter was not read"
  exit 2
fi

# Turn clock gates into enables and share the unchanged registers
if ! python3 tests/formal/prepare_miter.py "$out/raw.il" "$out/miter.il" "$out/may_differ.txt"; then
  echo "window proof: ERROR, the miter was not prepared"
  exit 2
fi

# Prove by induction, or search for a counterexample from reset
# Both tasks stop at their time limit, and a search that finds none is not
# a pass.
seconds_limit=${WINDOW_PROOF_SECONDS:-1200}
echo "window proof: running the $task task, limit $seconds_limit s"
sed "s/^timeout .*/timeout $seconds_limit/" tests/formal/window_proof.sby > "$out/window_proof.sby"
rm -rf "$out/window_proof_$task"
start=$(date +%s)
(cd "$out" && timeout -k 30 $((seconds_limit + 120)) sby -f window_proof.sby "$task" > "sby_$task.log" 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 "$out/window_proof_$task/status" 2>/dev/null)
grep -a "summary:" "$out/sby_$task.log" | sed 's/^SBY .*summary: /    /'

# Name the registers whose next states differ
grep -a -o "assert_next_assert_[0-9]*" "$out/sby_$task.log" | sort -u | sed 's/^assert_//' | while read -r check; do
  echo "    $check is the next state of $(sed -n "s/^$check //p" "$out/next_state.txt")"
done
case "$task:$status" in
  prove:PASS)
    echo "window proof: PASS, no output differs, induction depth $(sed -n 's/^prove: depth *//p' "$out/window_proof.sby"), $seconds s"
    exit 0
    ;;
  search:PASS)
    echo "window proof: UNDECIDED, no counterexample within $(sed -n 's/^search: depth *//p' "$out/window_proof.sby") cycles, $seconds s"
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
