#!/usr/bin/env bash
# Full sign-off sequence: both levels from RTL to GDS, signoff run on each,
# and the project's own checks of what the command does not measure.
#
# Run it in a clean checkout (build/ empty, or a link to an empty folder). With
# KEEP_BUILD=1 it starts from what build/ holds, and make redoes each stage
# whose inputs changed in content. Every step runs; the exit status is 1 if any
# step failed, and the summary lists each step's verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/signoff
if [ "${KEEP_BUILD:-0}" != 1 ] && [ -d build ] && [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "signoff: build/ is not empty; run in a clean checkout or set KEEP_BUILD=1"
  exit 2
fi
mkdir -p "$out"

verdicts=()
failed=0
step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@" > "$out/${name}.log" 2>&1; then
    verdicts+=("pass  ${name} ($((SECONDS - start)) s)")
  else
    verdicts+=("FAIL  ${name} ($((SECONDS - start)) s), see $out/${name}.log")
    failed=1
  fi
  tail -3 "$out/${name}.log"
}

# Layout: the partition first, since the top reads its views
step flow_port_sched make gds-port_sched abstract-port_sched NUM_THREADS="$threads"
step flow_suwannee_tm make gds-suwannee_tm NUM_THREADS="$threads"
step views_suwannee_tm make build/suwannee_tm/suwannee_tm.lef build/suwannee_tm/suwannee_tm_SS.lib \
  build/suwannee_tm/suwannee_tm_FF.lib build/suwannee_tm/suwannee_tm_TT.lib NUM_THREADS="$threads"

# The sign-off command at each level, whole
step signoff_port_sched signoff run signoff/port_sched.toml -j "$threads" --out "$out/port_sched"
step signoff_suwannee_tm signoff run signoff/suwannee_tm.toml -j "$threads" --out "$out/suwannee_tm"

# Project checks on the routed databases
for level in port_sched suwannee_tm; do
  step "clock_${level}" make "check-clock-${level}"
  step "hold_buffers_${level}" make "check-hold-buffers-${level}"
  step "cells_${level}" make "check-cells-${level}"
  step "offset_table_${level}" make "offset-table-${level}"
done
step flat_timing make flat-timing NUM_THREADS="$threads"

# Offset table of the routed databases against the integration notes' copy
step offset_check make offset-check NUM_THREADS="$threads"
step xcheck make xcheck
step scan_flush_port_sched make scan-flush-port_sched NETLIST=build/port_sched/final.v NUM_THREADS="$threads"
step scan_flush_suwannee_tm make scan-flush-suwannee_tm NETLIST=build/suwannee_tm/final.v \
  PARTITION_NETLIST=build/port_sched/final.v NUM_THREADS="$threads"

# Every project check must still fail on its fault case
step check_faults make check-faults

# Hand-off views
step handoff make handoff NUM_THREADS="$threads"

echo
echo "signoff sequence:"
printf '  %s\n' "${verdicts[@]}"
exit "$failed"
