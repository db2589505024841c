#!/usr/bin/env bash
# Checks that run on every landing

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
threads="${THREADS:-4}"

# Run one named step, keep its log and its result
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.result"
    echo "ci: $name FAILED ($((SECONDS - start)) s), end of $log:"
    tail -n 30 "$log"
  fi
}

# Own check of the floorplan and scan targets, on its good and bad cases
step floorplan_check_cases make check-floorplan-cases

# Function at both levels (lock, design, bench and mutants), beside the flow
step slice_function signoff run signoff/tru_slice.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_tru_slice -j "$threads" &
step top_function signoff run signoff/tru.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_tru -j "$threads" &

# Slice through global placement with the flow's checks and early sign-off,
# then legal placement and the floorplan check, then the top's netlist
step slice_flow make ci-flow
step slice_place make place-tru_slice
step slice_floorplan_check python3 scripts/check_floorplan.py tru_slice build/tru_slice/5_place.odb
step top_early make ci-top-early
wait

# Count the results; a step without a result has failed
passed=0
failed=0
failures=""
for name in floorplan_check_cases slice_function top_function slice_flow slice_place \
    slice_floorplan_check top_early; do
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
  exit 1
fi
