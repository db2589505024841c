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

# Both levels to GDS, the slice first since the top reads its views
step slice_build make gds-tru_slice final-views-tru_slice THREADS="$threads"
step top_build make gds-tru THREADS="$threads"

# The slice's whole sign-off first: the top's run reads the slice's own
# run (its power counts each slice at that run's figure, and its levels
# check asks for it). Run side by side, the top's power and IR drop had
# counted the slices without it (22.5 mW and 0.49% against 134.2 mW and
# 1.71%). Then the top's run beside the project's own checks, since none
# of them writes what another reads.
half=$(( threads > 1 ? threads / 2 : 1 ))
step slice_signoff signoff run signoff/tru_slice.toml --out "$out/tru_slice" -j "$threads"
step top_signoff signoff run signoff/tru.toml --out "$out/tru" -j "$half" &
(
  for target in $own_checks; do
    step "$target" make "$target" FLAT_THREADS="$half"
  done
) &
wait

# The late change as an ECO on the frozen routed slice, the top's GDS with
# it, their sign-off against the frozen databases, and flat timing again
eco_views="SLICE_NETLIST=build/eco/tru_slice/8_final.v SLICE_SPEF=build/eco/tru_slice/8_final.spef \
  SLICE_DB=build/eco/tru_slice/8_final.odb FLAT_OUT=build/flat_checks/eco"
step eco_build make eco-slice eco-slice-views eco-top build/eco/tree/build/tru/1_synth.v THREADS="$threads"
step eco_slice_signoff signoff run signoff/tru_slice_eco.toml --out "$out/tru_slice_eco" -j "$threads"
step eco_top_signoff signoff run signoff/tru_eco.toml --out "$out/tru_eco" -j "$half" &
(
  step eco-flat-timing make flat-timing $eco_views FLAT_THREADS="$half"
  step eco-flat-clock make flat-clock $eco_views FLAT_THREADS="$half"
) &
wait

# Hand-off views of the frozen design and of the ECO
step handoff make handoff THREADS="$threads"
step eco_handoff make handoff HANDOFF_VARIANT=eco HANDOFF_BUILD=build/eco THREADS="$threads"

# The summary in a fixed order; a step without a result line failed to run
for name in slice_build top_build slice_signoff top_signoff $own_checks eco_build eco_slice_signoff \
    eco_top_signoff eco-flat-timing eco-flat-clock handoff eco_handoff; do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result" >> "$summary"
  else
    printf "%-24s %-5s  no result\n" "$name" FAIL >> "$summary"
  fi
done

echo "signoff: summary in $summary"
cat "$summary"
! grep -q " FAIL " "$summary"
