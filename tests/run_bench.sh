#!/usr/bin/env bash
# Testbench build and runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the output folder from BENCH_OUT, relative to the repository root
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Build once for every run
sources=(tests/models/*.sv rtl/*.sv tests/ure_ref_model.sv tests/ure_tb.sv)
echo "building the bench in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ure_tb -Mdir "$out/obj" -o ure_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "BENCH BUILD FAILED"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=same_index"
  "+test=threshold"
  "+test=contention"
  "+test=ahb"
  "+test=backpressure"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=test_mode"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=saturation +sram_preload_ns=400 +sram_preload_address=250 +sram_preload_counts=fffffffefffffffffc17"
)

# Keep only the runs whose names start with one of the arguments, if any are given
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for prefix in "$@"; do
      case "$run" in "+$prefix"*) chosen+=("$run"); break ;; esac
    done
  done
  if [ ${#chosen[@]} -eq 0 ]; then
    echo "no run matches $*"
    exit 1
  fi
  runs=("${chosen[@]}")
fi

# Run each entry as sign-off does, with the core period last
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +sram_preload.*//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/ure_tb" $run +period_ns=0.943 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$result" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.2f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
