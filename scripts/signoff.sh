#!/usr/bin/env bash
# Whole sign-off of both levels

set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
out=build/signoff
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# Run one named step, keep its log, and note its result in the summary
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$log" | tail -1)
  printf "%-24s %-5s %6d s  %s\n" "$name" "$result" $((SECONDS - start)) "$verdict" | tee -a "$summary"
}

# Slice to GDS and its views, then its whole sign-off
step slice_build make gds-tru_slice final-views-tru_slice THREADS="$threads"
step slice_signoff signoff run signoff/tru_slice.toml --out "$out/tru_slice" -j "$threads"

# Top to GDS, then its whole sign-off
step top_build make gds-tru THREADS="$threads"
step top_signoff signoff run signoff/tru.toml --out "$out/tru" -j "$threads"

# The project's own checks
for target in scan-shift-tru_slice scan-shift-tru four-state-tru_slice four-state-tru \
    flat-timing flat-clock check-utilization check-channels check-slvt; do
  step "$target" make "$target"
done

echo "signoff: summary in $summary"
! grep -q " FAIL " "$summary"
