#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of one placed level
# ============================================================================

set -u

level=${1:-${LEVEL:-}}
if [ -z "$level" ]; then
  echo "usage: scan_shift.sh LEVEL"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_ROOT:-build}
build_dir=$build/$level
scan_dir=$build/scan/$level
openroad=${OPENROAD:-openroad}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# SCAN_DB names another database of the level, such as its final one. The
# trace reads place.odb under BUILD_DIR, so the file is linked under that name
# into a folder of its own, which also takes the netlist.
if [ -n "${SCAN_DB:-}" ]; then
  [ -r "$SCAN_DB" ] || fail "FAIL  read             $SCAN_DB cannot be read"
  scan_dir=$build/scan/$level-$(basename "$SCAN_DB" .odb)
  build_dir=$scan_dir/database
  mkdir -p "$build_dir"
  ln -sfn "$(realpath "$SCAN_DB")" "$build_dir/place.odb"
fi

mkdir -p "$scan_dir"
rm -f "$scan_dir"/scan_shift_dut.svh "$scan_dir"/scan_shift_stubs.v "$scan_dir"/scan_shift_broken.v \
  "$scan_dir"/netlist.v "$scan_dir"/sim.vvp

# ----------------------------------------------------------------------------
# Trace and netlist
# ----------------------------------------------------------------------------

LEVEL=$level BUILD_DIR=$build_dir SCAN_DIR=$scan_dir TMPDIR=/tmp \
  "$openroad" -no_init -exit scripts/scan_shift.tcl > "$scan_dir/trace.log" 2>&1
trace_status=$?
grep -E "^(PASS|FAIL|NOTE) |^SCAN TRACE|ERROR" "$scan_dir/trace.log"
grep -q "^SCAN TRACE PASS" "$scan_dir/trace.log" || trace_status=1

[ -s "$scan_dir/scan_shift_dut.svh" ] || fail "no bench written, see $scan_dir/trace.log"
netlist=$build_dir/scan_shift.v
case ${SCAN_SHIFT_BREAK:-0} in
  0) ;;
  *) netlist=$scan_dir/scan_shift_broken.v ;;
esac
[ -s "$netlist" ] || fail "no netlist written, see $scan_dir/trace.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit has behavioural models for RVT only, and the flavours differ in
# timing alone, so every cell is simulated as its RVT twin.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$scan_dir/netlist.v"

# The project's clock gate model is left out, because the kit's sequential
# file holds the same cell.
iverilog -g2012 -o "$scan_dir/sim.vvp" -s scan_shift_tb -I "$scan_dir" \
  scripts/scan_shift_tb.sv sim/fake*.v "$scan_dir/scan_shift_stubs.v" "$scan_dir/netlist.v" \
  "$cell_dir"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$cell_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cell_dir"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cell_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cell_dir"/empty.v > "$scan_dir/compile.log" 2>&1 \
  || { tail -n 20 "$scan_dir/compile.log"; fail "bench does not compile"; }

vvp -n "$scan_dir/sim.vvp" > "$scan_dir/sim.log" 2>&1
sim_status=$?
grep -E "^(PASS|FAIL) |^SCAN SIMULATION" "$scan_dir/sim.log"
grep -q "^SCAN SIMULATION PASS" "$scan_dir/sim.log" || sim_status=1

if [ "$trace_status" -eq 0 ] && [ "$sim_status" -eq 0 ]; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
