#!/usr/bin/env bash
# Top-level unit benches
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/top/unit
mkdir -p "$build"

# Build the two-clock FIFO bench
echo "building cdc_fifo_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module cdc_fifo_tb -Mdir "$build/cdc_fifo" \
  tests/unit/top/cdc_fifo_tb.sv rtl/common/cdc_fifo.sv rtl/common/sync_bit.sv \
  rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv >"$build/cdc_fifo_build.log" 2>&1 || {
  tail -20 "$build/cdc_fifo_build.log"
  echo "FAIL"
  exit 1
}

# Run it at unrelated clock ratios, both directions
status=0
seeds=${CDC_FIFO_SEEDS:-3}
for pair in "1250 2560" "2560 1250" "1250 10000" "10000 1250" "2560 10000" "1250 1250" "1250 2563"; do
  set -- $pair
  for seed in $(seq 1 "$seeds"); do
    echo "running cdc_fifo_tb wr $1 ps rd $2 ps seed $seed"
    log="$build/cdc_fifo_$1_$2_$seed.log"
    if ! "$build/cdc_fifo/Vcdc_fifo_tb" +wr_ps=$1 +rd_ps=$2 +seed=$seed +verilator+seed+$seed >"$log" 2>&1; then
      status=1
    fi
    grep -E "^(ERROR|written)" "$log" | head -10
    grep -qx "PASS" "$log" || status=1
  done
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
