#!/usr/bin/env bash
# Failing cases of the four-state check
#
# Usage: four_state_bad.sh OUT_DIR CELL_MODELS SLICE_NETLIST TOP_NETLIST

set -u -o pipefail

out=$1
cells=$2
root=$(cd "$(dirname "$0")/.." && pwd)
slice_netlist=$3
failed=0

expect_fail() {
  local name=$1 level=$2 netlist=$3 option=$4
  echo "four-state-bad: case $name ($level, $option)"
  local blocks=""
  # the top's slices from the slice netlist, as make four-state-tru runs them
  [ "$level" = tru ] && blocks=$slice_netlist
  BLOCK_NETLISTS="$blocks" bash "$root/scripts/four_state.sh" "$level" "$out/$name" "$cells" "$netlist" "$option" \
    > "$out/$name.log" 2>&1
  local status=$?
  grep -E "unknown at|FAIL" "$out/$name.log" | sed 's/^/  /'
  if [ $status -ne 0 ] && grep -q "^four-state: .* unknown at [0-9]* .*FAIL" "$out/$name.log"; then
    echo "four-state-bad: case $name failed the check as expected"
  else
    echo "four-state-bad: case $name did not fail as expected (exit $status), see $out/$name.log"
    failed=1
  fi
}

# Force bit 0 of the slice's FIFO fill count to X for one cycle after
# reset (its flop's state in the netlist that the check simulates, since
# Icarus cannot compile the slice's RTL), and
# leave the top's cfg_rst_n at X
mkdir -p "$out"
expect_fail register tru_slice "$3" '-DFORCE_X=u_design.\u_return.fill_q[0]_reg .IQN'
expect_fail reset tru "$4" -DLEAVE_X=cfg_rst_n

if [ $failed -eq 0 ]; then
  echo "four-state-bad: PASS, the check caught both unknown states"
else
  echo "four-state-bad: FAIL"
  exit 1
fi
