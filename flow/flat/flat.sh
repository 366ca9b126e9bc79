#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${FLAT_SLICE_OUT:?}" "${FLAT_TOP_OUT?}" "${FLAT_DIR:?}" "${FLAT_MODES:?}" "${FLAT_CORNERS:?}"
: "${FLAT_SKEW_LIMIT:?}" "${FLAT_UNANNOTATED_LIMIT:?}" "${FLAT_SLICE_COPIES:?}" "${FLAT_STDCELL_DIR:?}"
: "${FLAT_JOBS:=4}" "${FLAT_TIMEOUT:=3600}"

# FOLDERS
export FLAT_ROOT=$root FLAT_SKEW_LIMIT FLAT_UNANNOTATED_LIMIT FLAT_SLICE_COPIES
export FLAT_SLICE_OUT=$(realpath -m "$FLAT_SLICE_OUT")
export FLAT_STDCELL_DIR=$(realpath -m "$FLAT_STDCELL_DIR")
if [ -n "$FLAT_TOP_OUT" ]; then
  export FLAT_TOP_OUT=$(realpath -m "$FLAT_TOP_OUT")
fi
out=$(realpath -m "$FLAT_DIR")
mkdir -p "$out"
rm -f "$out/verdict.txt"

# SESSIONS
# One sta session per mode and corner, at most FLAT_JOBS at a time.
run_session() {
  local mode=$1 corner=$2
  local dir=$out/$mode/$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  (cd "$dir" && FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$FLAT_TIMEOUT" \
    sta -no_init -no_splash -threads 1 -exit "$root/flow/flat/flat.tcl" >sta.log 2>&1
   echo $? >rc)
}

running=0
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    if [ "$running" -ge "$FLAT_JOBS" ]; then
      wait -n
      running=$((running - 1))
    fi
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# VERDICT
# A session passes only with exit status 0 and its own verdict line. A crash, a
# time-out or a missing line fails it.
skews=()
skew_status=PASS
{
  if [ -n "$FLAT_TOP_OUT" ] && [ -f "$FLAT_TOP_OUT/ESTIMATE" ]; then
    echo "NOTE top parasitics are estimated: $(cat "$FLAT_TOP_OUT/ESTIMATE")"
  fi
  if [ -z "$FLAT_TOP_OUT" ]; then
    echo "NOTE no top output given, so the slice is timed alone"
  fi
  for mode in $FLAT_MODES; do
    for corner in $FLAT_CORNERS; do
      dir=$out/$mode/$corner
      rc=$(cat "$dir/rc" 2>/dev/null || echo none)
      line=$(grep "^FLAT $mode $corner:" "$dir/sta.log" 2>/dev/null | tail -1)
      if [ "$rc" = 124 ]; then
        line="FLAT $mode $corner: ERROR timed out after $FLAT_TIMEOUT s"
      elif [ -z "$line" ]; then
        line="FLAT $mode $corner: ERROR sta ended with status $rc and no verdict (see $dir/sta.log)"
      fi
      if [ "$rc" != 0 ]; then
        case $line in
          *": PASS") line="${line%PASS}FAIL (status $rc)" ;;
        esac
      fi
      echo "$line"
      grep "^FAIL " "$dir/sta.log" 2>/dev/null | sed "s/^FAIL /  /"
      skew=$(awk -F'\t' '$1 == "skew" { print $2 } $1 == "skew_early" { print $2 }' "$dir/summary.tsv" 2>/dev/null | sort -g | tail -1)
      if [ -z "$skew" ]; then
        skew_status=FAIL
        skews+=("$mode $corner none")
      else
        if awk -v skew="$skew" -v limit="$FLAT_SKEW_LIMIT" 'BEGIN { exit !(skew > limit) }'; then
          skew_status=FAIL
        fi
        skews+=("$mode $corner $skew")
      fi
    done
  done
  echo "FLAT SKEW core_clk (limit $FLAT_SKEW_LIMIT ns): $(IFS=,; echo "${skews[*]}" | sed 's/,/, /g'): $skew_status"
} | tee "$out/verdict.txt"

if grep -q ": \(FAIL\|ERROR\)" "$out/verdict.txt"; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
