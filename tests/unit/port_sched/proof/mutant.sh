#!/bin/sh
# Equivalence of the calendar and its top mutant 23
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/unit/port_sched/proof
work=${PROOF_DIR:-$root/build/port_sched_rtl/mutant_proof}
limit=${PROOF_TIMEOUT:-3600}
mkdir -p "$work"

# Copy the calendar and its queue, and make the mutated copy
# The mutant sticks bit 2 of the else value at stage 13 of segment 5's low chain. Yosys
# carries that value in three bits through stages 15 to 12, where bit 3 equals bit 2, and
# copies bit 2 into bit 3 at stage 11, so the copy forces both bits (a 0 from stages 15 to 13
# becomes 12, and 14 or 15 stays).
echo "preparing the calendar and its mutated copy in $work"
cp "$root/rtl/port_sched/sched_calendar.sv" "$root/rtl/port_sched/sched_write_queue.sv" \
   "$here/clock_gate_open.sv" "$here/mutant_miter.sv" "$work/"
sed "s/^timeout .*/timeout $limit/" "$here/mutant.sby" > "$work/mutant.sby"
awk '
  /^module sched_calendar #\($/ { print "module sched_calendar_mutant #("; named++; next }
  /^  parameter int CAL_BUCKETS = 128$/ {
    print $0 ","
    print "  parameter int         STUCK_SEGMENT = 5,"
    print "  parameter int         STUCK_STAGE   = 13,"
    print "  parameter bit         STUCK_ALWAYS  = 0,"
    print "  parameter logic [3:0] STUCK_MASK    = 4'\''b1100"
    sized++; next
  }
  { print }
  /^          low_first\[g\] = 4'\''\(i\);$/ { chain = 1; next }
  chain && /^        end$/ {
    print "        if (g == STUCK_SEGMENT && i == STUCK_STAGE && (STUCK_ALWAYS || !low_bits[i])) begin"
    print "          low_first[g] = low_first[g] | STUCK_MASK;"
    print "        end"
    stuck++
  }
  { chain = 0 }
  END { if (named != 1 || sized != 1 || stuck != 1) exit 1 }
' "$root/rtl/port_sched/sched_calendar.sv" > "$work/sched_calendar_mutant.sv"
if [ $? -ne 0 ]; then
  echo "mutant: the calendar source no longer has the lines that the copy changes"
  echo "mutant proof: FAIL"
  exit 1
fi

cd "$work" || exit 1
status=0

# Prove the outputs equal with the mutant in place
echo "running the equivalence proof of mutant 23"
start=$(date +%s)
if timeout $((limit + 120)) sby -f mutant.sby mutant > mutant.log 2>&1 && grep -q "DONE (PASS" mutant.log; then
  echo "mutant proof: PASS in $(( $(date +%s) - start )) s"
else
  grep -E "summary|Assert|DONE|ERROR" mutant.log | tail -5
  echo "mutant proof: FAIL (not proved in $(( $(date +%s) - start )) s)"
  status=1
fi

# The fault case forces the same bits on the segment's result whatever low_any holds
echo "running the fault case"
start=$(date +%s)
if timeout $((limit + 120)) sby -f mutant.sby fault > fault.log 2>&1; then
  echo "fault case: passed, so the proof is broken"
  status=1
elif grep -q "DONE (FAIL" fault.log; then
  echo "fault case: failed as it must, in $(( $(date +%s) - start )) s"
else
  grep -E "summary|DONE|ERROR" fault.log | tail -5
  echo "fault case: not decided"
  status=1
fi
exit $status
