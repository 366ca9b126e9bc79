#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/scan/run.sh slice SLICE_ODB
       tests/scan/run.sh top TOP_ODB SLICE_ODB

Writes the netlist of each database, follows every scan chain from scan_in to
scan_out in the database to count its flops, and shifts a pseudo-random pattern
through all chains of the netlist at 40 ns in Icarus. A chain passes when every
bit comes out of scan_out exactly as many cycles after it went in as the chain
has flops (a lockup latch adds none). The top is simulated with the slice
netlist in its four slice instances. The exit status is non-zero when a chain
cannot be followed, when any bit is wrong or unknown, or when a tool fails.
Outputs go to build/scan/LEVEL, or to SCAN_WORK when it is set.
EOF
  exit 2
}

[ $# -ge 2 ] || usage
level=$1
case $level in
  slice) [ $# -eq 2 ] || usage ;;
  top) [ $# -eq 3 ] || usage ;;
  *) usage ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
work=${SCAN_WORK:-$root/build/scan/$level}
mkdir -p "$work"
work=$(cd "$work" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if [ "$level" = top ]; then
  top_database=$(realpath -m "$2")
  slice_database=$(realpath -m "$3")
  [ -f "$top_database" ] || { echo "FAIL $top_database does not exist"; exit 1; }
else
  slice_database=$(realpath -m "$2")
fi
[ -f "$slice_database" ] || { echo "FAIL $slice_database does not exist"; exit 1; }
rm -f "$work"/*.v "$work"/*.chains "$work"/*.log "$work"/scan_chains.svh "$work"/sim.vvp

# CELL MODELS
# Yosys writes the standard cells from Liberty with the flops behind non-blocking
# assignments, so a bit never races through a clock tree of zero-delay buffers. The
# clock gate has no function in Liberty and gets its own model (sg13g2_slgcp_1.v).
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; opt_clean; write_verilog -noattr $work/cells.v" \
  > /dev/null || { echo "FAIL cell models, see $work/cells.log"; exit 1; }

# NETLISTS AND CHAINS
trace_failed=0
trace() {
  local database=$1 name=$2 slice_chains=${3:-}
  echo "$name: $database"
  if ! SCAN_ODB=$database SCAN_NETLIST=$work/$name.v SCAN_CHAINS=$work/$name.chains SCAN_SLICE_CHAINS=$slice_chains \
      openroad -no_init -no_splash -threads 4 -exit "$here/netlist.tcl" > "$work/$name.trace.log" 2>&1; then
    trace_failed=1
  fi
  grep -E '^(FAIL|chain|SCAN CHAINS)| scan flops$' "$work/$name.trace.log" | sed "s/^/  /" || true
  if ! grep -q '^SCAN CHAINS' "$work/$name.trace.log" || [ ! -s "$work/$name.v" ]; then
    echo "FAIL no netlist or chains from $database, see $work/$name.trace.log"
    exit 1
  fi
}

trace "$slice_database" rmu_slice
chains=$work/rmu_slice.chains
sources=("$here/rmu_slice_scan_tb.sv" "$work/rmu_slice.v")
if [ "$level" = top ]; then
  trace "$top_database" rmu "$work/rmu_slice.chains"
  chains=$work/rmu.chains
  sources=("$here/rmu_scan_tb.sv" "$work/rmu.v" "$work/rmu_slice.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v")
fi

awk '{ length_of[$1] = $2; if ($2 > longest) longest = $2; count++ }
  END {
    printf "localparam int CHAIN_COUNT = %d;\nlocalparam int LONGEST = %d;\n\n", count, longest
    printf "function automatic int chain_length(input int chain);\n  case (chain)\n"
    for (chain = 0; chain < count; chain++)
      printf "    %d: return %d;\n", chain, length_of[chain]
    printf "    default: return 0;\n  endcase\nendfunction\n"
  }' "$chains" > "$work/scan_chains.svh"

# SIMULATION
# The kit's SRAM models in their functional form. Their outputs reach only D pins,
# which scan_en masks in shift.
sources+=(
  "$here/scan_check.sv"
  "$here/sg13g2_slgcp_1.v"
  "$work/cells.v"
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
top_module=$(basename "${sources[0]}" .sv)
iverilog -g2012 -DFUNCTIONAL -I "$work" -s "$top_module" -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 || {
  echo "FAIL compile, see $work/compile.log"
  grep -m 10 -i error "$work/compile.log" || true
  exit 1
}
start=$(date +%s)
simulation=0
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || simulation=$?
echo "$top_module: $(( $(date +%s) - start )) s in vvp"
grep -E '^(FAIL|chain|SCAN SHIFT)' "$work/sim.log" | sed "s/^/  /" || true

# VERDICT
if [ "$simulation" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
  echo "SCAN $level FAIL, see $work/sim.log"
  exit 1
fi
if [ "$trace_failed" -ne 0 ]; then
  echo "SCAN $level FAIL, the chains in the database are broken"
  exit 1
fi
echo "SCAN $level PASS"
