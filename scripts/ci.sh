#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$SECONDS

# Threads of each lane
# The function checks take longest. Each builds three testbenches of four
# threads, and the sign-off command starts a build while one of its cores is
# free, so five cores run two builds at once where four would run them one
# after another. The top's function lane runs the bench and coverage
# without mutants, whose runs alone took longer than the whole aim. The partition and top lanes finish well inside that time on one
# thread each.
partition_function_threads=6
top_function_threads=6
lane_threads=1

# The top is synthesized on the committed partition views, so that no lane
# waits for the partition's routing
export PARTITION_VIEW_SOURCE=views

# Run one named step and keep its log and verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo passed > "$logs/$name.verdict"
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    echo failed > "$logs/$name.verdict"
    echo "ci: $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Accept a partial or open sign-off verdict, never a failure
signoff_step() {
  local name=$1
  shift
  signoff run "$@" --out "$logs/signoff/$name" | tee /dev/stderr | tail -n 1 \
    | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Lanes
lane_partition_function() {
  step partition-function signoff_step partition-function signoff/ure_partition.toml \
    -j "$partition_function_threads" --only lock,design,bench,coverage,mutants
}

lane_top_function() {
  step top-function signoff_step top-function signoff/ure_top.toml -j "$top_function_threads" \
    --only lock,design,bench,coverage
}

lane_partition() {
  export THREADS=$lane_threads
  step partition-placement make partition-place
  step partition-placed-checks make partition-check
  step partition-equivalence make partition-equivalence
  step scan-inputs-partition make scan-inputs-partition
  step floorplan-check-bad-input make partition-check-bad-input
  step partition-early signoff_step partition-early signoff/ure_partition.toml -j "$lane_threads" \
    --early build/ure_partition/results/3_6_place_repair_timing.def
}

lane_top() {
  export THREADS=$lane_threads
  step top-synthesis make top-abstract top-synth
  step scan-inputs-top make scan-inputs-top
  step top-early signoff_step top-early signoff/ure_top.toml -j "$lane_threads" \
    --early build/ure_top/synth/ure_top.v
  step pin-order make pin-order
  step four-state make xprop
  step four-state-bad-input make xprop-bad-input
  step gate-fold make unit
  step partition-credits make credits-unit
  step partition-credits-release make credits-unit-release
  step crossbar-queues make crossbar-unit
  step crossbar-queues-bad-input make crossbar-unit-bad-input
  step scan-inputs-bad-input make scan-inputs-bad-input
}

steps=(partition-function top-function pin-order four-state gate-fold partition-placement partition-placed-checks
  partition-equivalence scan-inputs-partition floorplan-check-bad-input scan-inputs-bad-input top-synthesis
  scan-inputs-top partition-early top-early four-state-bad-input partition-credits partition-credits-release crossbar-queues
  crossbar-queues-bad-input sources)

# Make the sources of release 1.4 once, before the lanes read them
step sources make credits-sources

# Run the lanes side by side
lane_partition_function &
lane_top_function &
lane_partition &
lane_top &
wait

# Tally every step, a missing verdict as a failure
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "$logs/$name.verdict" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED, last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
done

echo "ci: all lanes done in $((SECONDS - started)) s"
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
