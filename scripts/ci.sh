#!/usr/bin/env bash
# Continuous-integration checks
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-6}
failed=0
passed=0
failures=()
declare -A background_pids

# Run one named step and remember its verdict
step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    echo "--- ${name}: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "--- ${name}: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("${name}")
  fi
}

# Start a command beside the others, with its output kept for later
start_beside() {
  local key=$1
  shift
  "$@" > "build/ci/${key}.log" 2>&1 &
  background_pids[${key}]=$!
}

# Wait for a command started beside the others and print its output
collect() {
  local key=$1 status=0
  wait "${background_pids[${key}]}" || status=$?
  cat "build/ci/${key}.log"
  return "${status}"
}

mkdir -p build/ci

# Start the function checks first, since the mutants take as long as the
# partition's flow does
start_beside function \
  signoff run signoff/suwannee_tm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

# Synthesize both levels in one make, so that the files they share are
# prepared once
step "synthesis of both levels" \
  make -j 2 synth-port_sched synth-suwannee_tm NUM_THREADS="${threads}"

# The top's early sign-off needs only its own netlist
start_beside early_suwannee_tm \
  signoff run signoff/suwannee_tm.toml --early build/suwannee_tm/synth.v --out build/ci/early_suwannee_tm

step "partition flow through global placement" \
  make gpl-port_sched NUM_THREADS="${threads}"

start_beside early_port_sched \
  signoff run signoff/port_sched.toml --early build/port_sched/global_place.odb --out build/ci/early_port_sched

step "floorplan and scan targets" \
  make check-floorplan-port_sched

# Run the reset-edge test, which sign-off's bench leaves out because it binds a check
# into the design
step "reset edges at the two-clock FIFOs" \
  bash tb/run.sh resetedge

step "early signoff, partition" collect early_port_sched
step "early signoff, top" collect early_suwannee_tm
step "function checks (lock, design, bench, coverage, mutants)" collect function

echo "${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
