#!/usr/bin/env bash
# Build the top-level testbench once and run each test
#
# Usage: tb/run.sh [test ...]      (default: every test below)
# DESIGN_FILES overrides the design list of designs/suwannee_tm.json, and
# DUT=path/to/file.sv replaces rtl/top and rtl/port_sched with one model.
set -u

cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD:-$root/build/bench}
mkdir -p "$build/logs"

tests=(
  "+test=workload"
  "+test=order +seed=1"
  "+test=onebank"
  "+test=bucket"
  "+test=reinsert"
  "+test=resets"
  "+test=minreset +seed=3"
  "+test=errors"
  "+test=apb"
  "+test=weights +seed=2"
  "+test=corners +limit_us=80"
  "+test=sweep"

  # Sign-off leaves these out of its bench, because they reach inside the design
  "+test=resetedge"
)
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for entry in "${tests[@]}"; do
      case "$entry" in "+test=$name"|"+test=$name "*) selected+=("$entry");; esac
    done
  done
  if [ ${#selected[@]} -eq 0 ]; then
    echo "no test named $*"
    exit 1
  fi
  tests=("${selected[@]}")
fi

# Design files come from the design description unless DESIGN_FILES names them
design_files=${DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/suwannee_tm.json"))["files"]))')}
if [ -n "${DUT:-}" ]; then
  design_files=$(echo "$design_files" | tr ' ' '\n' | grep -v -e rtl/top/ -e rtl/port_sched/ | tr '\n' ' ')
  design_files="$design_files $DUT"
fi
bench_files="tb/cdc_fifo_reset_check.sv tb/tb_pkg.sv tb/enqueue_driver.sv tb/buffer_manager_lane.sv tb/mac_model.sv tb/test_program.sv tb/suwannee_tm_tb.sv"
model_files=$(ls tb/models/*.sv)

# Build once
echo "building suwannee_tm_tb"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module suwannee_tm_tb -Itb +define+RESET_EDGE_CHECK -j "${JOBS:-4}" --Mdir "$build/obj" -o suwannee_tm_tb \
      $model_files $design_files $bench_files > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry with the core clock period last, as the sign-off harness does
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${tests[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  timeout 300 "$build/obj/suwannee_tm_tb" $entry +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-26s %s  %6.2f s\n" "$name" "$verdict" "$seconds"
  grep -e '^FIGURE' "$log" | sed 's/^/    /'
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "all runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
