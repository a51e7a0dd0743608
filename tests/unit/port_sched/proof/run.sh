#!/bin/sh
# Calendar property proof and its fault case
set -u
name=${1:?usage: run.sh low_first|prefetch}

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/unit/port_sched/proof
work=${PROOF_DIR:-$root/build/port_sched_rtl/${name}_proof}
mkdir -p "$work"

# Put the checker into a copy of the calendar
echo "preparing the calendar with the checker in $work"
sed -e '/^endmodule/,$d' "$root/rtl/port_sched/sched_calendar.sv" > "$work/sched_calendar.sv"
cat "$here/${name}_check.svh" >> "$work/sched_calendar.sv"
echo "endmodule" >> "$work/sched_calendar.sv"

# Leave the bucket write queue's outputs free, which only widens what they may do
sed -n '1,/^);/p' "$root/rtl/port_sched/sched_write_queue.sv" > "$work/sched_write_queue_box.sv"
cat >> "$work/sched_write_queue_box.sv" <<'STUB'
  (* anyseq *) logic                       free_hit;
  (* anyseq *) logic [WIDTH-1:0]           free_data;
  (* anyseq *) logic                       free_head;
  (* anyseq *) logic [7:0]                 free_row;
  (* anyseq *) logic [WIDTH-1:0]           free_head_data;
  (* anyseq *) logic [$clog2(DEPTH+1)-1:0] free_count;

  assign lookup_hit  = free_hit;
  assign lookup_data = free_data;
  assign head_valid  = free_head;
  assign head_row    = free_row;
  assign head_data   = free_head_data;
  assign count       = free_count;
endmodule
STUB
cp "$here/$name.sby" "$work/"

cd "$work" || exit 1
status=0
echo "running the $name proof"
if sby -f "$name.sby" proof > proof.log 2>&1 && grep -q "DONE (PASS" proof.log; then
  echo "proof: PASS"
else
  grep -E "summary|Assert|DONE" proof.log | tail -5
  echo "proof: FAIL"
  status=1
fi

# The fault case builds the checker with CUT_FAULT, which the calendar breaks, so it must fail
echo "running the fault case"
if sby -f "$name.sby" fault > fault.log 2>&1; then
  echo "fault case: passed, so the proof is broken"
  status=1
elif grep -q "DONE (FAIL" fault.log; then
  echo "fault case: failed as it must"
else
  grep -E "summary|DONE|ERROR" fault.log | tail -5
  echo "fault case: did not run"
  status=1
fi
exit $status
