#!/usr/bin/env bash
# Reset X check in Icarus
#
# Usage: tests/xcheck/run.sh [fault case .sv]
# CYCLES sets the number of core cycles checked after the release (default 2000).
set -uo pipefail
cd "$(dirname "$0")/../.."

case_file=${1:-}
build=build/xcheck${case_file:+/$(basename "$case_file" .sv)}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found"

# Compile the RTL of designs/suwannee_tm.json with the macro and clock-gate models
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/suwannee_tm.json"))["files"]))') ||
  fail "cannot read designs/suwannee_tm.json"
tops="-s xcheck_tb"
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "fault case $case_file not found"
  tops="$tops -s $(basename "$case_file" .sv)"
  echo "fault case: $case_file"
fi
echo "compiling suwannee_tm with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s)
if ! iverilog -g2012 -o "$build/xcheck.vvp" $tops tb/models/*.sv $design_files \
    tests/xcheck/xcheck_tb.sv $case_file > "$build/compile.log" 2>&1; then
  grep -v -e "constant selects in always_" -e "cannot be synthesized" "$build/compile.log" | head -n 20
  fail "iverilog could not compile the design, see $build/compile.log"
fi
echo "compiled in $(( $(date +%s) - start )) s, $(grep -c 'constant selects in always_' "$build/compile.log") sensitivity notes in $build/compile.log"

# Run with a time limit, since a hung run must not pass. RTL assertion messages are
# counted, and only the first five are shown and kept.
start=$(date +%s)
timeout 900 vvp -n "$build/xcheck.vvp" +cycles=${CYCLES:-2000} 2>&1 | awk '
  /^ERROR: / { asserts++; if (asserts > 5) { skip = 1; next } }
  skip && /^ +Time: / { skip = 0; next }
  { skip = 0; print; fflush() }
  END { print "RTL assertion failures: " asserts + 0 }' | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "ran in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -qx "RTL assertion failures: 0" "$build/run.log" || fail "RTL assertions failed"
grep -qx "PINS PASS" "$build/run.log" || fail "unknown values at the pins"
echo "XCHECK PASS"
