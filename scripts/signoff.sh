#!/usr/bin/env bash
# Whole sign-off of both levels

set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
out=build/signoff
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# Run one named step, keep its log, and write its result line to
# $out/NAME.result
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
  printf "%-24s %-5s %6d s  %s\n" "$name" "$result" $((SECONDS - start)) "$verdict" > "$out/$name.result"
  cat "$out/$name.result"
}

own_checks="scan-shift-tru_slice scan-shift-tru four-state-tru_slice four-state-tru \
  flat-timing flat-clock check-utilization check-channels check-slvt"
rm -f "$out"/*.result

# The slice to GDS and views first, since the top reads its views. Then
# the top's build beside the slice's own chain: the slice's whole
# sign-off (the top's run reads it: its power counts each slice at that
# run's figure, and its levels check asks for it; run beside the top's
# sign-off, the top's power and IR drop had counted the slices without it,
# 22.5 mW and 0.49% against 134.2 mW and 1.71%), then the late change as
# an ECO on the frozen routed slice and its sign-off. None of these reads
# what the top's build writes.
half=$(( threads > 1 ? threads / 2 : 1 ))
step slice_build make gds-tru_slice final-views-tru_slice THREADS="$threads"
(
  step slice_signoff signoff run signoff/tru_slice.toml --out "$out/tru_slice" -j "$half"
  step eco_slice_build make eco-slice eco-slice-views build/eco/tree/build/tru/1_synth.v THREADS="$half"
  step eco_slice_signoff signoff run signoff/tru_slice_eco.toml --out "$out/tru_slice_eco" -j "$half"
) &
step top_build make gds-tru THREADS="$threads"
wait

# The top's sign-off, the top's GDS with the ECO slice and its sign-off
# against the frozen databases, and the project's own checks with flat
# timing of the ECO, side by side: none of them writes what another reads.
eco_views="SLICE_NETLIST=build/eco/tru_slice/8_final.v SLICE_SPEF=build/eco/tru_slice/8_final.spef \
  SLICE_DB=build/eco/tru_slice/8_final.odb FLAT_OUT=build/flat_checks/eco"
quarter=$(( half > 1 ? half / 2 : 1 ))
step top_signoff signoff run signoff/tru.toml --out "$out/tru" -j "$half" &
(
  step eco_build make eco-top THREADS="$quarter"
  step eco-top-unchanged make eco-top-unchanged
  step eco_top_signoff signoff run signoff/tru_eco.toml --out "$out/tru_eco" -j "$quarter"
) &
(
  for target in $own_checks; do
    step "$target" make "$target" FLAT_THREADS="$quarter"
  done
  step eco-flat-timing make flat-timing $eco_views FLAT_THREADS="$quarter"
  step eco-flat-clock make flat-clock $eco_views FLAT_THREADS="$quarter"
) &
wait

# Hand-off views of the frozen design and of the ECO
step handoff make handoff THREADS="$threads"
step eco_handoff make handoff HANDOFF_VARIANT=eco HANDOFF_BUILD=build/eco THREADS="$threads"

# The summary in a fixed order; a step without a result line failed to run
for name in slice_build slice_signoff eco_slice_build eco_slice_signoff top_build top_signoff $own_checks \
    eco_build eco-top-unchanged eco_top_signoff eco-flat-timing eco-flat-clock handoff eco_handoff; do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result" >> "$summary"
  else
    printf "%-24s %-5s  no result\n" "$name" FAIL >> "$summary"
  fi
done

echo "signoff: summary in $summary"
cat "$summary"
! grep -q " FAIL " "$summary"
