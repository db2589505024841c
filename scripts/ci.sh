#!/usr/bin/env bash
# Checks that run on every landing

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads="${THREADS:-4}"
passed=0
failed=0
failures=""

# Run one named step, keep its log and count the result
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - start)) s), end of $log:"
    tail -n 30 "$log"
  fi
}

# Own check of the floorplan and scan targets, on its good and bad cases
step floorplan_check_cases make check-floorplan-cases

# Function at both levels: lock, design, bench and mutants
step slice_function signoff run signoff/tru_slice.toml --only lock,design,bench,mutants \
  --out build/signoff/ci_tru_slice -j "$threads"
step top_function signoff run signoff/tru.toml --only lock,design,bench,mutants \
  --out build/signoff/ci_tru -j "$threads"

# Slice through global placement, with the flow's own checks and early sign-off
step slice_flow make ci-flow
step slice_floorplan_check python3 scripts/check_floorplan.py tru_slice build/tru_slice/5_1_gpl.odb

# Top netlist and its early sign-off
step top_early make ci-top-early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
  exit 1
fi
