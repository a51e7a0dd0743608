#!/usr/bin/env bash
# Scan shift flush of a placed netlist in Verilator
#
# Usage: tests/scan/run.sh LEVEL [NETLIST]
# NETLIST defaults to build/LEVEL/place.v. For the top, PARTITION_NETLIST names the
# port_sched netlist (default build/port_sched/place.v). LIB_DIR holds the Liberty files.
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?level}
netlist=${2:-build/$level/place.v}
partition_netlist=${PARTITION_NETLIST:-build/port_sched/place.v}
lib_dir=${LIB_DIR:-build/lib}
build=${SCAN_BUILD:-build/scan_flush/$level}
threads=${NUM_THREADS:-2}

fail() {
  echo "$1"
  echo "FLUSH FAIL"
  exit 1
}

for tool in verilator yosys tclsh python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$build"
mkdir -p "$build"

# Cell and macro models
tests/scan/cell_models.sh "$lib_dir" build/scan_flush/cells.v || fail "cannot build the cell models"
macro_models="tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
netlists=$netlist
partition_args=()
if [ "$level" = suwannee_tm ]; then
  [ -f "$partition_netlist" ] || fail "no partition netlist $partition_netlist"
  macro_models="$macro_models tb/models/fakeram7_2048x39.sv"
  netlists="$partition_netlist $netlist"
  partition_args=(--partition "$partition_netlist")
fi

# Trace the chains in the netlist
echo "tracing the chains of $netlist"
python3 tests/scan/scan_chains.py "$level" "$netlist" "${partition_args[@]}" \
  --models build/scan_flush/cells.v $macro_models --out "$build" || fail "the chain trace did not run"
trace_problems=$(wc -l < "$build/trace_problems.txt")

# Build the bench
echo "building the flush bench with $threads threads"
start=$(date +%s)
if ! timeout 1800 verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --timescale 1ns/1ps --top-module scan_flush_tb -I"$build" -j "$threads" \
      --Mdir "$build/obj" -o scan_flush_tb build/scan_flush/cells.v $macro_models $netlists \
      tests/scan/scan_flush_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  fail "the bench did not build, see $build/build.log"
fi
echo "built in $(( $(date +%s) - start )) s"

# Shift every chain
start=$(date +%s)
timeout 1200 "$build/obj/scan_flush_tb" +chains="$build/chains.txt" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "ran in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "the bench ended with status $status"
[ "$(grep -v "^- " "$build/run.log" | tail -n 1)" = "FLUSH PASS" ] || fail "the flush failed"
[ "$trace_problems" -eq 0 ] || fail "the trace found $trace_problems problems"
echo "FLUSH PASS"
