#!/usr/bin/env bash
# Failing cases of the scan shift check
#
# Usage: scan_shift_bad.sh OUT_DIR CELL_MODELS SLICE_NETLIST

set -u -o pipefail

out=$1
cells=$2
netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
failed=0
mkdir -p "$out"
if [ ! -s "$netlist" ]; then
  echo "scan-shift-bad: missing input $netlist"
  echo "scan-shift-bad: FAIL"
  exit 1
fi

# Break the middle flop of chain 3. A cut link must stop the chain trace,
# and a flop with SE tied low must fail the shift of chain 3 alone.
for mode in cut enable; do
  echo "scan-shift-bad: case $mode"
  python3 "$root/scripts/scan_shift_mutate.py" --netlist "$netlist" --top tru_slice --chain 3 --mode "$mode" \
    --models "$cells" "$root"/sim/*.sv --out "$out/$mode.v" || { failed=1; continue; }
  bash "$root/scripts/scan_shift.sh" tru_slice "$out/$mode" "$cells" "$out/$mode.v" > "$out/$mode.log" 2>&1
  status=$?
  grep -E "FAIL" "$out/$mode.log" | sed 's/^/  /'
  case $mode in
    cut) expected="chains: chain 3 FAIL tru_slice: chain to scan_out\[3\] is broken at scan_mutant_tie/L" ;;
    enable) expected="scan shift: chain 3 length [0-9]+, [0-9]+ bits checked, [0-9]+ wrong, FAIL" ;;
  esac
  others=$(grep -E "chain [0-24-9][ :].*FAIL" "$out/$mode.log")
  if [ $status -ne 0 ] && grep -qE "$expected" "$out/$mode.log" && [ -z "$others" ]; then
    echo "scan-shift-bad: case $mode failed the check on chain 3 as expected"
  else
    echo "scan-shift-bad: case $mode did not fail as expected (exit $status), see $out/$mode.log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "scan-shift-bad: PASS, the check caught both broken netlists"
else
  echo "scan-shift-bad: FAIL"
  exit 1
fi
