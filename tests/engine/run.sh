#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/engine
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=(tests/cases/engine_*.hex)
fi
if [ ! -f "${cases[0]}" ]; then
  echo "no engine case found: ${cases[0]}"
  exit 1
fi

# Verilator cannot read the kit's cell library, so the clock gate gets a behavioural model for this run.
cat > "$build/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
EOF

# Packages go first, because each file is read once in the order given.
sources=(
  $(ls rtl/common/*.sv rtl/slice/*.sv | grep '_pkg\.sv$' || true)
  $(ls rtl/common/*.sv rtl/slice/*.sv | grep -v '_pkg\.sv$')
  "$build/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/engine/uf_engine_tb.sv
)

failures=0
runs=0
for slots in 4 5 8 16; do
  objects=$build/slots$slots
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 --top-module uf_engine_tb -GUF_SLOTS=$slots \
    --x-assign unique --x-initial unique \
    -Mdir "$objects" -o engine_tb "${sources[@]}" > "$objects.build.log" 2>&1 || {
    echo "UF_SLOTS=$slots: build failed, see $objects.build.log"
    grep -m 10 '%Error' "$objects.build.log" || true
    runs=$((runs + 2 * ${#cases[@]}))
    failures=$((failures + 2 * ${#cases[@]}))
    continue
  }

  # Every case runs from all-zero state and from random state, memories included.
  for case in "${cases[@]}"; do
    for start in 0 2; do
      runs=$((runs + 1))
      log=$objects/$(basename "$case" .hex).start$start.log
      timeout 120 "$objects/engine_tb" +case="$case" +seed=$slots \
        +verilator+rand+reset+$start +verilator+seed+$((slots + runs)) > "$log" 2>&1 || true
      if tail -n 5 "$log" | grep -q '^ENGINE PASS'; then
        [ $start -eq 0 ] && grep 'sort_done to done' "$log" | tail -n 1
      else
        echo "FAIL $case UF_SLOTS=$slots, start $([ $start -eq 0 ] && echo zero || echo random), see $log"
        grep -m 12 -E 'ERROR|ENGINE FAIL' "$log" || tail -n 5 "$log"
        failures=$((failures + 1))
      fi
    done
  done
done

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
