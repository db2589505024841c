#!/bin/bash
# Staging merge equivalence against the frozen RTL
#
# Proves that rtl/tru_staging.sv behaves exactly as the file at the freeze
# commit, with the bank SRAMs as black boxes. Pass a file as the second
# argument to prove that one instead (a bad copy must fail).
set -euo pipefail
frozen=${1:-8cf133e}
candidate=${2:-rtl/tru_staging.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "staging-equiv: rtl/tru_staging.sv at $frozen against $candidate"
git show "$frozen:rtl/tru_staging.sv" | sed 's/module tru_staging/module tru_staging_frozen/' > "$work/frozen.sv"
sed 's/module tru_staging/module tru_staging_new/' "$candidate" > "$work/new.sv"
cat > "$work/sram.sv" <<'V'
(* blackbox *)
module tru_sram_64x256 (input logic clk, input logic enable, input logic write, input logic [5:0] address,
  input logic [255:0] write_data, output logic [255:0] read_data);
endmodule
V

# Match registers by name, then prove every output and register input
yosys -q -l "$work/equiv.log" -p "
  read_slang rtl/tru_pkg.sv $work/frozen.sv $work/new.sv $work/sram.sv --top tru_staging_frozen --top tru_staging_new --ignore-assertions
  proc
  opt_clean
  equiv_make tru_staging_frozen tru_staging_new equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct
  tee -o $work/status.txt equiv_status
" > /dev/null 2>&1 || true
if grep -q "Equivalence successfully proven" "$work/status.txt" 2>/dev/null; then
  grep -E "Of those cells" "$work/status.txt"
  echo "staging-equiv: PASS"
else
  tail -5 "$work/equiv.log"
  echo "staging-equiv: FAIL"
  exit 1
fi
