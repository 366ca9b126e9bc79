#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/scan/bad.sh SLICE_ODB"
  echo "Puts known faults into copies of the slice database and expects the scan test to fail on each."
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
work=$root/build/scan/bad
database=$(realpath -m "$1")
[ -f "$database" ] || { echo "FAIL $database does not exist"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

failures=0
expect() {
  local log=$1 pattern=$2
  if grep -Eq "$pattern" "$log"; then
    echo "  found: $pattern"
  else
    echo "  MISSING: $pattern"
    failures=$((failures + 1))
  fi
}

# Each fault set goes into its own copy of the database, at the middle flop of a chain.
run_faults() {
  local name=$1 faults=$2
  local folder=$work/$name
  mkdir -p "$folder"
  echo "$name: $faults"
  if ! SCAN_ODB=$database SCAN_FAULTS=$faults SCAN_FAULTY_ODB=$folder/faulty.odb \
      openroad -no_init -no_splash -threads 4 -exit "$here/faults.tcl" > "$folder/faults.log" 2>&1 \
      || [ ! -f "$folder/faulty.odb" ]; then
    echo "FAIL the faults could not be made, see $folder/faults.log"
    exit 1
  fi
  if SCAN_WORK=$folder/scan bash "$here/run.sh" slice "$folder/faulty.odb" > "$folder/run.log" 2>&1; then
    echo "  MISSING: the scan test passed"
    failures=$((failures + 1))
  fi
  log=$folder/run.log
}

# OPEN, STUCK, INVERTED AND SKIPPED
# The reset tied low leaves the database's chains whole, so only the simulation
# can find it.
run_faults cells "0:open 1:stuck 2:inverted 3:skipped"
expect "$log" '^  FAIL chain 0: 0 scan inputs after'
expect "$log" '^  FAIL chain 2: the scan path inverts'
expect "$log" '^  FAIL chain 3: 2 scan inputs after'
expect "$log" '^  chain 1: [0-9]+ cycles$'
expect "$log" '^  chain 0: FAIL, no length from the database, ([0-9]+) of \1 bits unknown, unknown throughout'
expect "$log" '^  chain 1: [0-9]+ cycles FAIL, .*, 0 unknown, stuck at 0'
expect "$log" '^  chain 2: FAIL, .*, the pattern comes out inverted after [0-9]+ cycles'
expect "$log" '^  chain 3: FAIL, .*, the pattern comes out after [0-9]+ cycles'
expect "$log" '^SCAN slice FAIL'

# SWAPPED ENDS AND A FLOP OUT OF SHIFT
# Chain 3 is left whole and must still pass.
run_faults ports "0:swapped 2:enable"
expect "$log" '^  FAIL chain 0: scan_in\[0\] reaches scan_out\[1\]'
expect "$log" '^  FAIL chain 1: scan_in\[1\] reaches scan_out\[0\]'
expect "$log" '^  chain 2: [0-9]+ cycles$'
expect "$log" '^  chain 0: FAIL, .*, the pattern of chain 1 comes out after [0-9]+ cycles'
expect "$log" '^  chain 1: FAIL, .*, the pattern of chain 0 comes out after [0-9]+ cycles'
expect "$log" '^  chain 2: [0-9]+ cycles FAIL'
expect "$log" '^  chain 3: [0-9]+ cycles, [0-9]+ bits PASS'
expect "$log" '^SCAN slice FAIL'

if [ "$failures" -ne 0 ]; then
  echo "SCAN BAD FAIL, $failures expected findings missing, see $work"
  exit 1
fi
echo "SCAN BAD PASS, every fault was found"
