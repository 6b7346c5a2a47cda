#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of every mode and corner
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_ROOT:-build}
export FLAT_RUNS=${FLAT_RUNS:-$build/signoff}
export FLAT_OUT=${FLAT_OUT:-$build/flat}
export TMPDIR=/tmp
sta=${STA:-sta}
modes=${*:-func shift}
mkdir -p "$FLAT_OUT"

# One corner per session, so that no view of another corner is read
status=0
rows=()
for mode in $modes; do
  for corner in slow fast; do
    log=$FLAT_OUT/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner "$sta" -no_splash -no_init -threads 4 -exit scripts/flat_timing.tcl \
      > "$log" 2>&1
    session=$?
    grep -E "^(FAIL|NOTE) " "$log"
    summary=$(grep -m1 "^SUMMARY " "$log")
    if [ "$session" -ne 0 ] || ! grep -q "^FLAT TIMING PASS" "$log" || [ -z "$summary" ]; then
      status=1
      [ -n "$summary" ] || summary="SUMMARY $mode $corner - - - - - - - - FAIL"
    fi
    rows+=("${summary#SUMMARY }")
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

printf "%-6s %-6s %12s %12s %8s %12s %12s %8s %10s %12s %s\n" mode corner "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing unclocked unannotated verdict
for row in "${rows[@]}"; do
  printf "%-6s %-6s %12s %12s %8s %12s %12s %8s %10s %12s %s\n" $row
done
echo "Slack in ps. Reports in $FLAT_OUT/MODE_CORNER.rpt"

if [ "$status" -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit "$status"
