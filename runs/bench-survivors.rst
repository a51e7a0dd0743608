Testbench: top mutants 23 and 7
===============================

The top's mutant draw at commit 66e78cb left mutant 23 as a survivor, and
``weights`` caught mutant 7 only when a refill answer took one particular
entry of lane 1. Mutant 23 is now proved to change no output of the
calendar. For mutant 7 the specification states no rule that would make
the catch deterministic.

Mutant 23
---------

Sign-off's mutant list (``mutants/mutants.csv`` of the top's draw at
66e78cb, and of run 11's sign-off run, which lists the same change) names
it as follows:

.. code-block:: text

   23,all,survived,,"rtl/port_sched/sched_calendar.sv:353: bit 1 of the value after
   'if (low_bits[i]) begin' stuck at 1 in 'if (low_bits[i]) begin', in the logic of
   u_port2.u_calendar.low_first (Yosys's $mux, pin A, bit 2 of 3)"

The mutated netlist (``mutants/mutated.v``) locates the mux. The select
``_004394_`` is ``occupied[93]`` (segment 5, bucket 13) with the wrap
condition, and the chain ends in ``seg_low_first[5]`` of ``u_port2``:

.. code-block:: text

   assign _051837_ = _039559_[1] | _051978_[23];
   assign _039554_ = _004394_ ? 3'h5 : { _051837_, _039559_ };
   assign _039559_ = _004412_ ? 2'h2 : { _004424_, _004424_ };
   assign _039550_ = _004376_ ? 3'h4 : _039554_;
   assign _039546_ = _004360_ ? 4'hb : { _039550_[2], _039550_ };
   ...
   \u_port2.u_calendar.seg_low_first [3'h5] <= _039496_;

Yosys narrows the chain to three bits for stages 15 to 12 and copies bit 2
into bit 3 at stage 11. With the mutant on, the else value of stage 13 has
bit 2 set, so a 0 from stages 15 to 13 (no low bucket there) becomes 12,
and 14 or 15 stays. Any set bucket in stages 12 to 0 overrides it, so
``low_first[5]`` reads 12 instead of 0 exactly when ``low_any[5]`` is
clear.

``make low-first-mutant-proof`` (``tests/unit/port_sched/proof/mutant.sh``)
builds a copy of ``sched_calendar`` from the RTL with that change as
parameters (segment 5, stage 13, bits 3 and 2, only where the stage's
bucket is clear), and a miter that drives the original and the copy from
the same inputs and asserts all 90 output bits equal in every cycle. Every
input is free, both copies start from zeros (flops and the bucket queue's
entries, which are mapped to flops first), the RTL assertions are left out
as in sign-off's mutant check, and the bucket queue's clock gate is held
open, since each of its entries is also enabled by its own push. ABC's PDR
decides it within ``PROOF_TIMEOUT`` (3,600 s). The fault case forces the
same two bits on segment 5's result after the last stage, whatever
``low_any`` holds, and must fail. A time-out or an unknown result fails the
target.

.. list-table:: Runs of the proof (one thread each, ``nice -n 19``, beside a 14-thread route)
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make low-first-mutant-proof`` at 8d2753c, mutant 23 (bits 3 and 2 at stage 13)
     - PASS
     - 941 s
   * - the same, fault case (bits 3 and 2 on the segment's result)
     - FAIL at step 24, as it must
     - 145 s
   * - the same target, whole run
     - make exit 0
     - 1,086 s
   * - earlier copy of the script (limit 1,800 s), mutant 23 and fault case
     - PASS; FAIL at step 31
     - 549 s; 311 s
   * - earlier copy with ``PROOF_TIMEOUT=20``
     - TIMEOUT in both tasks, make error
     - 22 s; 21 s
   * - by hand, one bit at stage 13 (bit 1, then bit 2 alone), the mutant's text read literally
     - PASS, PASS
     - 1,026 s; 1,350 s

The earlier copy differs from the committed script only in its default
limit and comments. In the fault case's first trace segment 5 holds a low
bucket at index 2 (``seg_low_any`` = 00100000), the copy reads 14, and
``bucket_addr[3:2]`` differs from the original. The first version of the miter failed at step
0 because the bucket queue's memories were left free in each copy and so
started apart. Mapping them to flops before the zero start fixed it.

The existing ``low-first-proof`` stays as it was. It sticks one bit at a
time at stages 13 to 15 of its own copy of the chain, while the netlist's
mutant sets two bits at once, and the new proof takes that change as it
is, on the calendar's own outputs. Sign-off's count of 23 does not change,
since its own proof of that run did not finish.

Mutant 7
--------

.. code-block:: text

   7,all,caught,"test=weights,seed=2","rtl/top/refill_lane.sv:263: 'lookup_valid[p] && entry_valid[e]'
   stuck at 1 in 'lookup_valid[p] && entry_valid[e] && entry_accepted[e]', in the logic of
   g_refill[1].u_lane.hit_vector"

The mutated netlist places it at port 3 (p = 1) and entry 13 of lane 1:
``_035046_`` is the word of ``g_refill[1].u_lane.g_entry[13]`` (its flop
is clocked by that entry's clock gate), and its bit 0, the port, is taken
true.

.. code-block:: text

   assign _054522_ = _035393_ && _035038_[13];
   assign _051818_ = _054522_ | _051978_[7];
   assign _054523_ = _051818_ && _035037_[13];
   assign _054524_ = _054523_ && _035046_[0];

An accepted entry is always valid, so the mutant differs from the RTL only
in cycles in which ``lookup_valid[1]`` is 0. There it releases an accepted port 3 answer in
entry 13 unwritten if its flow and slot equal the lookup lines, and the
flow later sends a stale cell. Two things decide whether that happens, and
neither is stated in ``doc/spec.rst`` or ``doc/interface.rst``:

* Which entry an answer takes. The RTL takes the lowest free entry
  (``free_index = lowest(entry_free)``). The specification says only that
  the response queue has 16 entries, one per credit (Queue sizes), and the
  interface that a credit comes back for every response the block has
  finished with. Credits tell the buffer manager how many responses the
  block still holds, never in which entries, so no stimulus can place an
  answer in entry 13 under another allocation order.
* What the lookup lines carry while ``lookup_valid`` is 0. They are head
  slice 3's copies of the partition's ``grant_flow`` and ``grant_slot``.
  The partition table of the interface defines these only for a
  departure (with ``grant_valid``). In the RTL ``grant_slot`` is 0 between
  grants and ``grant_flow`` follows the calendar's candidate
  (``grant_modify_flow <= cand_flow`` in ``sched_descriptor``), granted or
  not.

``weights`` meets both only through the RTL's choices: port 3's single
flow is flow 0 and its answer is for slot 0, which matches the idle lines,
and the answer is placed 18th in each of 14 held bursts of at least 20
answers, where the lane's 14th entry is about to be taken. Since the
specification states no rule that fixes the entry or the idle lines, no
stimulus catches the mutant whatever entry the answer lands in, and the
bench is left as it is.

Not run
-------

A scratch build of the bench that logs the entry of each port 3 answer, to
count the bursts in which entry 13 is taken, was started twice and stopped
for memory (the machine fell under 12 GB available beside the route). The
figure of 9 in 14 bursts in the README therefore still comes from an
earlier scratch trace.
