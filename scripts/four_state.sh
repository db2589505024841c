#!/usr/bin/env bash
# Four-state reset check of one level
#
# Usage: four_state.sh LEVEL OUT_DIR CELL_MODELS NETLIST [IVERILOG_OPTION...]
# NETLIST is simulated only where Icarus cannot compile the level's RTL.
# BLOCK_NETLISTS (environment, space-separated) are synthesized netlists of
# blocks below NETLIST; a block that one of them defines is simulated from
# it, the other blocks from RTL.

set -u -o pipefail

level=$1
out=$2
cells=$3
netlist=$4
shift 4
options=("$@")
run_limit=${FOUR_STATE_RUN_LIMIT:-300}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)
bench="$root/tests/four_state/four_state_tb_$level.sv"
models=("$root"/sim/*.sv)

fail() {
  echo "four-state $level: $*"
  echo "four-state $level: FAIL ($(( $(date +%s) - start )) s)"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -s "$bench" ] || fail "missing testbench $bench"
mkdir -p "$out"
rtl=("$root/rtl/tru_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/tru_pkg.sv" ] || rtl+=("$file")
done

# Compile the RTL
iverilog -g2012 "${options[@]}" -o "$out/sim.vvp" -s "four_state_tb_$level" "$bench" "${rtl[@]}" "${models[@]}" \
  > "$out/compile_rtl.log" 2>&1
if [ $? -eq 0 ]; then
  echo "four-state $level: RTL compiled with Icarus"
else
  # Fall back on the netlist, with RTL for the blocks that it instantiates
  echo "four-state $level: Icarus cannot compile the RTL:"
  grep ": error:" "$out/compile_rtl.log" | sort -u | head -4 | sed 's/^/  /'
  read -r -a block_netlists <<< "${BLOCK_NETLISTS:-}"
  for file in "$cells" "$netlist" "${block_netlists[@]}"; do
    [ -s "$file" ] || fail "missing input $file"
  done
  netlist_modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist" "${block_netlists[@]}")
  blocks=()
  for file in "${rtl[@]}"; do
    defined=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file")
    if [ -z "$defined" ] || ! grep -qx "$defined" <<< "$netlist_modules"; then
      blocks+=("$file")
    fi
  done
  echo "four-state $level: simulating $netlist with cell models, blocks below it from${block_netlists[*]:+ ${block_netlists[*]} and} RTL"
  rm -f "$out/sim.vvp"
  # Icarus has been seen to exit with 0 after elaboration errors, without
  # writing its output: judge the output too
  if ! iverilog -g2012 "${options[@]}" -o "$out/sim.vvp" -s "four_state_tb_$level" "$bench" "$netlist" \
      "${block_netlists[@]}" "$cells" "${blocks[@]}" "${models[@]}" > "$out/compile_netlist.log" 2>&1 \
      || [ ! -s "$out/sim.vvp" ]; then
    grep -i ": error:" "$out/compile_netlist.log" | sort -u | head -5 | sed 's/^/  /'
    fail "netlist does not compile, see $out/compile_netlist.log"
  fi
fi

# Simulate
timeout "$run_limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^four-state:" "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ $status -ne 0 ] && fail "simulation exited with status $status, see $out/sim.log"

# Design assertions see unknown state at time zero, before any reset has
# reached them; one that fires later fails the check.
messages=$(grep -c "^ERROR:" "$out/sim.log")
late=$(grep -A1 "^ERROR:" "$out/sim.log" | grep "Time:" | grep -vc "Time: 0 ")
[ "$messages" != "0" ] && echo "four-state $level: $messages design assertion messages, $late after time zero"
result=$(grep -m1 -E "^FOUR STATE (PASS|FAIL)" "$out/sim.log" || echo "no result line in $out/sim.log")
[ "$result" = "FOUR STATE PASS" ] || fail "$result"
[ "$late" != "0" ] && fail "design assertions fired after time zero, see $out/sim.log"
echo "four-state $level: PASS ($(( $(date +%s) - start )) s)"
