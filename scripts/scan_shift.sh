#!/usr/bin/env bash
# Scan shift check of one level
#
# Usage: scan_shift.sh LEVEL OUT_DIR CELL_MODELS NETLIST [BLOCK_NETLIST...]

set -u -o pipefail

level=$1
out=$2
cells=$3
shift 3
netlists=("$@")
threads=${THREADS:-4}
build_limit=${SCAN_SHIFT_BUILD_LIMIT:-600}
run_limit=${SCAN_SHIFT_RUN_LIMIT:-300}
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
  echo "scan-shift $level: $*"
  echo "scan-shift $level: FAIL ($(( $(date +%s) - start )) s)"
  exit 1
}

# Check the inputs
for file in "$cells" "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$out"
echo "scan-shift $level: netlists ${netlists[*]}"

# Trace the chains from the netlist
python3 "$root/scripts/scan_shift_chains.py" --netlist "${netlists[@]}" --top "$level" \
  --models "$cells" "$root"/sim/*.sv --report "$out/chains.txt" \
  --include "$out/scan_shift_chains.svh" --instance "$out/scan_shift_design.svh" \
  || fail "chain trace failed"

# Build the simulation. A block below the level is verilated on its own,
# which keeps the top's build to about two minutes.
config="$out/blocks.vlt"
echo '`verilator_config' > "$config"
hierarchy=()
for netlist in "${netlists[@]:1}"; do
  for block in $(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist"); do
    if grep -q "^ *$block " "${netlists[0]}"; then
      echo "hier_block -module \"$block\"" >> "$config"
      hierarchy=(--hierarchical)
    fi
  done
done
echo "scan-shift $level: building with Verilator, $threads threads"
build_start=$(date +%s)
rm -rf "$out/obj"
timeout "$build_limit" verilator --binary --timing "${hierarchy[@]}" -j "$threads" -fno-dfg \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$out/obj" -I"$out" "$config" \
  "$root/tests/scan/scan_shift_tb.sv" "${netlists[@]}" "$cells" "$root"/sim/*.sv \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out after $build_limit s, see $out/build.log"
[ $status -ne 0 ] && { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
echo "scan-shift $level: built in $(( $(date +%s) - build_start )) s"

# Shift
run_start=$(date +%s)
timeout "$run_limit" "$out/obj/Vscan_shift_tb" > "$out/shift.log" 2>&1
status=$?
grep "^scan shift:" "$out/shift.log" | grep -v " cycle [0-9]* of "
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ $status -ne 0 ] && fail "simulation exited with status $status, see $out/shift.log"
echo "scan-shift $level: simulated in $(( $(date +%s) - run_start )) s"
grep -qx "SCAN SHIFT PASS" "$out/shift.log" || fail "$(grep -m1 "SCAN SHIFT FAIL" "$out/shift.log" || echo "no result line")"
echo "scan-shift $level: PASS ($(( $(date +%s) - start )) s)"
