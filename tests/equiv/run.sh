#!/bin/bash
# Combinational equivalence of the slice's union-find engine against an earlier revision.
# Usage: tests/equiv/run.sh GOLD_REVISION [GATE_DIRECTORY]
set -euo pipefail

gold_revision=${1:?usage: tests/equiv/run.sh GOLD_REVISION [GATE_DIRECTORY]}
gate=${2:-.}
build=${EQUIV_BUILD:-build/equiv}
rm -rf "$build"
mkdir -p "$build/gold"
git archive "$gold_revision" rtl | tar -x -C "$build/gold"

# CELLS OUTSIDE THE RTL
# The gating cell and the macro stay black boxes, so their pins become free inputs and
# checked outputs of both sides.
cat > "$build/cells.sv" <<'CELLS'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
CELLS

sources() {
  local root=$1
  ls "$root"/rtl/slice/*_pkg.sv
  ls "$root"/rtl/common/*.sv "$root"/rtl/slice/uf_*.sv | grep -v '_pkg\.sv$'
}

# Both sides are flattened and matched by signal name, so every register of the gold side
# must have its twin in the gate, and each matched signal must be proven equal.
read_side() {
  local name=$1 root=$2
  cat <<YOSYS
read_slang --top uf_engine $(sources "$root" | tr '\n' ' ') $build/cells.sv
hierarchy -top uf_engine
proc
memory -nomap
memory_map
flatten
opt_clean
async2sync
expose -evert t:sg13g2_slgcp_1 t:RM_IHPSG13_1P_256x32_c2_bm_bist
opt_clean
rename uf_engine $name
design -stash $name
YOSYS
}

{
  read_side gold "$build/gold"
  read_side gate "$gate"
  cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
YOSYS
} > "$build/equiv.ys"

if yosys -q -l "$build/equiv.log" "$build/equiv.ys" > /dev/null 2>&1 \
   && grep -q "Equivalence successfully proven" "$build/equiv.log"; then
  grep -m 1 "Of those cells" "$build/equiv.log"
  echo "EQUIVALENT: uf_engine against $gold_revision"
else
  grep -E "ERROR|FAIL|Timeout" "$build/equiv.log" | head -5 || true
  echo "NOT PROVEN: uf_engine against $gold_revision, see $build/equiv.log"
  exit 1
fi
