#!/usr/bin/env bash
# Fault cases of the physical checks
set -uo pipefail
cd "$(dirname "$0")/../.."

dir=${FAULT_DIR:-build/faults}
mkdir -p "${dir}"
failed=0

# Run a check on its case, which must fail it on the named item
fault() {
  local target=$1 case=$2 item=$3
  shift 3
  local log=${dir}/${target}-$(basename "${case%.*}").log
  echo "faults: ${target} on ${case}"
  if make --no-print-directory "${target}" CHECK_FAULT="${case}" "$@" > "${log}" 2>&1; then
    echo "faults: ${target} passed on ${case}, so the check is broken (${log})"
    failed=$((failed + 1))
  elif ! grep -qF "check: FAIL ${item}" "${log}"; then
    echo "faults: ${target} failed, but not on '${item}' (${log})"
    grep -F "check: FAIL" "${log}" | head -5
    failed=$((failed + 1))
  else
    grep -F "check: FAIL ${item}" "${log}" | head -1
    echo "faults: ${target} failed on '${item}' as it must"
  fi
}

fault check-clock-port_sched tests/cases/clock_late_flops.tcl "core_clk skew"
fault check-hold-buffers-port_sched tests/cases/hold_buffer_area.tcl "hold buffer area"
fault check-cells-port_sched tests/cases/slvt_swap.tcl "SLVT share"
fault offset-table-port_sched tests/cases/sram_clock_late.tcl "SRAM offsets within" \
  OFFSET_CORNERS=SS OFFSET_DIR="${dir}"
fault flat-timing tests/cases/flat_late_clock.tcl "port_clk3 flat insertion delay" FLAT_MODES=func FLAT_CORNERS=SS \
  FLAT_DIR="${dir}"

# Parasitics are left out of the partition hold case to keep its session short
fault flat-timing tests/cases/flat_partition_hold.tcl "hold u_port5 SS func" FLAT_MODES=func FLAT_CORNERS=SS \
  FLAT_TOP_SPEF= FLAT_PARTITION_SPEF= FLAT_DIR="${dir}"
fault offset-compare tests/cases/offset_changed.py "offset table matches" \
  OFFSET_GENERATED=doc/integration.rst OFFSET_DIR="${dir}"

if [ "${failed}" -ne 0 ]; then
  echo "faults: ${failed} checks did not fail on their cases"
  exit 1
fi
echo "faults: every check failed on its case"
