#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Accept a partial or open sign-off verdict, never a failure
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Expect a check to fail on a bad input
expect_failure() {
  ! "$@"
}

step partition-function signoff_step signoff/ure_partition.toml --only lock,design,bench,coverage,mutants
step top-function signoff_step signoff/ure_top.toml --only lock,design,bench,coverage,mutants
step pin-order make pin-order
step four-state make xprop
step gate-fold make unit
step partition-placement make partition-place
step partition-placed-checks make partition-check
step partition-equivalence make partition-equivalence
step scan-inputs-partition make scan-inputs-partition
step floorplan-check-bad-input make partition-check-bad-input
step scan-inputs-bad-input make scan-inputs-bad-input
step partition-views make partition-final partition-views
step top-synthesis make top-abstract top-synth
step scan-inputs-top make scan-inputs-top
step partition-early signoff_step signoff/ure_partition.toml --early build/ure_partition/results/3_6_place_repair_timing.def
step top-early signoff_step signoff/ure_top.toml --early build/ure_top/synth/ure_top.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
