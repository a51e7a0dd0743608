#!/usr/bin/env bash
# Continuous-integration checks
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
failed=0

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

passed=0
failures=()

# Run the function checks beside the flow, since the mutants take as long
# as the flow does; their log is printed when they end
mkdir -p build/ci
signoff run signoff/suwannee_tm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function \
  > build/ci/function.log 2>&1 &
function_pid=$!

step "partition flow through global placement" \
  make gpl-port_sched NUM_THREADS="${threads}"

step "floorplan and scan targets" \
  make check-floorplan-port_sched

step "early signoff, partition" \
  signoff run signoff/port_sched.toml --early build/port_sched/global_place.odb --out build/ci/early_port_sched

step "top synthesis" \
  make synth-suwannee_tm NUM_THREADS="${threads}"

step "early signoff, top" \
  signoff run signoff/suwannee_tm.toml --early build/suwannee_tm/synth.v --out build/ci/early_suwannee_tm

# Collect the function checks started above
finish_function_checks() {
  local status=0
  wait "${function_pid}" || status=$?
  cat build/ci/function.log
  return "${status}"
}
step "function checks (lock, design, bench, coverage, mutants)" finish_function_checks

echo "${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
