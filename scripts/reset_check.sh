#!/usr/bin/env bash
# ============================================================================
# reset_check.sh : four-state reset simulation of pfu_top in Icarus
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

out=${RESET_CHECK_DIR:-build/reset_check}
mkdir -p "$out" || exit 1

fail() {
  echo "reset_check: $*" >&2
  echo "RESET CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"

name=reset_check
rtl=rtl

# The broken copy drops the reset of lbl_tvalid, which the check must catch
if [ "${RESET_CHECK_BREAK:-0}" = 1 ]; then
  name=reset_check_break
  rtl=$out/rtl_break
  rm -rf "$rtl"
  cp -r rtl "$rtl" || fail "cannot copy rtl/"
  sed -i "/^ *lbl_tvalid *<= *1'b0;/d" "$rtl/top_egress.sv"
  removed=$(diff rtl/top_egress.sv "$rtl/top_egress.sv" | grep -c '^<')
  [ "$removed" = 1 ] || fail "the break removed $removed lines from top_egress.sv instead of one"
fi

sources=()
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
  sources+=("$rtl/${file#rtl/}")
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

log=$out/$name.log
rm -f "$log" "$out/$name.vvp"
start=$(date +%s)

iverilog -g2012 -s reset_check -o "$out/$name.vvp" \
  "${sources[@]}" sim/*.v scripts/reset_check.sv > "$out/$name.compile.log" 2>&1 \
  || { cat "$out/$name.compile.log"; fail "compile failed"; }

timeout 300 vvp -n "$out/$name.vvp" 2>&1 | tee "$log"
status=$?

echo "reset_check: $(( $(date +%s) - start )) s, log in $log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$status" = 0 ] || fail "vvp ended with status $status"
case "$(tail -n 1 "$log")" in
  "RESET CHECK PASS") exit 0 ;;
  "RESET CHECK FAIL") exit 1 ;;
  *)                  fail "no verdict line in $log" ;;
esac
