#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# RTL_DIR points the check at another copy of the RTL, for example a deliberately broken one.
rtl=${RTL_DIR:-rtl}
build=build/xcheck
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
rm -f "$build/xcheck.vvp"

# Icarus ignores the cells' ifnone timing paths and says so once per path.
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  $(ls "$rtl"/*/*.sv | grep '_pkg\.sv$' || true) \
  $(ls "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv | grep -v '_pkg\.sv$') \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/xcheck/xcheck_tb.sv 2>&1 | grep -v 'sorry: ifnone' || true
if [ ! -f "$build/xcheck.vvp" ]; then
  echo "XCHECK FAIL: Icarus did not build the design"
  exit 1
fi

timeout 900 vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"

# The verdict is the last line the bench prints, ahead of the simulator's own finish note.
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$build/xcheck.log" | tail -n 1)
[ "$verdict" = "XCHECK PASS" ] && ! grep -q '^ERROR' "$build/xcheck.log"
