Testbench: refill answers out of order, top mutants 5, 93, 96, 100 and 10
=========================================================================

The top's mutant draw on the RTL of 2cf3fdd left five survivors that this
record takes up. Three of them change how a refill answer clears a parked
flow in ``sched_slot_state`` (line 67), and the ``sweep`` run now catches
them. The other two cannot change a pin under stimulus that the interface
allows.

.. code-block:: text

   5,all,survived: rtl/port_sched/sched_slot_state.sv:67: u_port3.u_descriptor.u_slot_state.refill_slot
     stuck at 0 in 'refill_slot == mark[f]', in the logic of u_port3.u_descriptor.u_slot_state.parked
   93,control,survived: rtl/port_sched/sched_slot_state.sv:67: 'refill_slot == mark[f]' stuck at 1 in
     'refill_hit[f] && parked[f] && refill_slot == mark[f]', in the logic of u_port7.u_descriptor.u_slot_state.parked
   96,control,survived: rtl/port_sched/sched_slot_state.sv:67: u_port7.u_descriptor.u_slot_state.mark[782]
     stuck at 0 in 'refill_slot == mark[f]', in the logic of u_port7.u_descriptor.u_slot_state.parked
   100,control,survived: rtl/port_sched/sched_calendar.sv:232: 'current.count == '0 && ahead[0].valid'
     stuck at 1 in 'current.count == '0 && ahead[0].valid && ahead[0].loaded', in the logic of u_port0.u_calendar.use_ahead
   10,all,survived: rtl/common/sync_bit.sv:13: u_port2.u_departure.g_lost_sync[0].u_sync.rst_n stuck at 1
     in 'if (!rst_n) begin', in the logic of u_port2.u_departure.g_lost_sync[0].u_sync.q

Mutants 5, 93 and 96
--------------------

Line 67 clears a flow's parked flag when an answer arrives for the slot it
is parked on. The loop over the 1,024 flows is unrolled into one comparison
per flow, as the name of 96 shows, so each of these mutants acts on one
flow of one partition copy: flow 782 of port 7 for 96, and a flow that the
draw does not name for 5 (port 3) and 93 (port 7). Mutant 5 clears a flow
parked on slot 0 when its slot 1 answer arrives, 93 clears it on any
answer, and 96 clears flow 782 parked on slot 1 when its slot 0 answer
arrives. The flow is then either lost, since the answer for its parked slot
no longer wakes it, or woken before its head cell has arrived.

Both cases need a flow parked with its other slot's refill still
outstanding, and that answer taken first. The interface lets the buffer
manager answer accepted requests in any order, but the bench reached this
only by chance in its random runs, and for each flow rarely or never. A
scratch build that logged every answer for a parked flow counted such
answers in ``order``, ``resets``, ``minreset``, ``corners`` and
``resetedge``, on some flows of some ports, and at most 3 per port in
``sweep``, which took every flow through both slots with nearly all its
answers in order.

``sweep`` now gives every flow of every port seven cells, so that each flow
asks a refill at each of its first five grants, on slots 0, 1, 0, 1 and 0.
The buffer manager model holds the answers of slot 0 first, so every flow
parks on slot 0 at its second grant and takes its slot 1 answer while
parked. Then it holds slot 1, so every flow parks on slot 1 at its fifth
grant and takes a slot 0 answer while parked. After each phase the run
checks that every flow has sent exactly the cells before its held slot,
then releases the held answers and drains. Seven cells are the fewest that
give both cases on one flow. The last three cells of each flow are queued
while the flows wait on slot 0, so the run stays within the 45 us watchdog.

The mutants were applied by hand to a scratch copy of the RTL under
``build/``, each switched on in its own instance only, with the RTL
assertions left out as sign-off's mutant check leaves them out. Since the
netlist may share the comparison between ``parked`` and ``mark``, each was
run with the change in ``parked`` alone and in both.

.. list-table:: ``sweep`` with the hand-applied mutants (seed 1)
   :header-rows: 1

   * - mutant
     - flows changed
     - result
   * - 5, port 3
     - each of 0, 391, 782 and 1023 alone, ``parked`` alone and shared; all 1,024
     - FAIL: the flow sends 2 of its 5 cells before the slot 1 hold, ``parked on slot 1: port 3 flow 391 sent 2 cells, expected 5``
   * - 93, port 7
     - the same
     - FAIL, the same way
   * - 96, port 7
     - flow 782, ``parked`` alone
     - FAIL: port 7 stops granting after the early wake (40,514 of 40,960 requests taken)
   * - 96, port 7
     - flow 782, shared
     - FAIL: watchdog, the flow is lost

With 96 in ``parked`` alone or shared, the other eleven runs pass, as
sign-off found. On the RTL the run passes with seeds 1 to 5, and the other
runs keep their cycle counts.

.. list-table:: ``sweep`` before and after
   :header-rows: 1

   * - run
     - core cycles
     - wall time here
   * - before (four cells per flow, answers in order)
     - 19,028
     - 9.4 to 9.8 s
   * - after (seven cells, both holds), seeds 1 to 5
     - 31,628 to 31,692
     - 15.3 to 21.6 s, beside a route on the same machine

The twelve sign-off runs now take 200,510 core cycles together (187,910
before). ``signoff run signoff/suwannee_tm.toml --only design,bench`` at
this commit passes design (14 of 14) and bench (24 of 24), with the note
that the runs took 89 s in all, over the 40 s at which gate-level and
mutant runs slow down. A first attempt of the same command stopped after
the design check with no bench result and no verdict, and was run again.

Mutant 100
----------

``use_ahead`` (``sched_calendar.sv`` line 232) feeds only ``cand_valid``,
and only where ``use_current`` is 0, that is with ``current.count`` at 0.
The mutant therefore differs only in a state with ``ahead[0].loaded`` set
and ``ahead[0].valid`` clear. ``loaded`` is set only by a fetch into a
register that the same fetch made valid (``fetch_entry``) or by an insert
that creates a valid, loaded register (``created``), and every clear
(reset, and the shift of ``ahead[1]`` into ``ahead[0]`` with ``'0`` behind
it) clears both. ``make prefetch-proof`` proves by k-induction that no
prefetch register is ever loaded without being valid, from a zero start
with every input of the calendar and the bucket queue's outputs free
(4 s). Its fault case, which asserts that ``ahead[0]`` is never loaded with
the current bucket empty, fails at step 7 as it must. The mutant thus
changes no output of the calendar, and the hand-applied mutant passes all
twelve runs. The README's mutant 95 of an earlier draw rests on the same
invariant.

Mutant 10
---------

The mutant removes the core-reset clear of the first of the two
synchronizers that carry a lost-word pulse (``lost_level[0]``) from port 2's
clock into the core clock (``sched_departure.sv``, ``g_lost_sync``). The
synchronizer's output reaches a pin only through ``drop_count``, statistic
1 of ``PORT_STAT``, which the core reset holds at 0 until the same edge at
which the synchronizer's reset releases (both come from
``u_core_reset``). Without its reset the synchronizer passes the pulse
during the core reset, and ``lost_seen_last`` is held at 0, so a pulse
still in its flops at the release is counted once. The RTL counts it only
if ``lost_level[0]`` is still high at the release.

``lost_level[0]`` is high for two port cycles, starting a few port edges
after a port 2 reset takes effect with a word in the partition's output
register. During a core reset the port can hold a word only in the 2 core
cycles and 5 port cycles that the interface allows after the assertion
(section Ports during reset), so the pulse ends within about 28 ns of the
core reset's assertion. The synchronizer samples it for the last time 2
core edges before the release, which comes at least 40 ns (the minimum core
reset, specification section Resets) plus its own two edges after the
assertion. No legal stimulus leaves a pulse there.

A scratch test applied a port 2 reset under traffic at 24 offsets from
-2.0 to 16.4 ns from core resets of 40 ns, and of 30, 26, 22 and 16 ns for
contrast, and read statistic 1 after each. The pulse ended at least
26.25 ns before the synchronizer's release at 40 ns (5.00 ns at 16 ns),
statistic 1 read 0 in all 120 cases with and without the mutant, and a
port reset alone read 5. The mutant passes all twelve runs.

Not run
-------

Sign-off's mutant check was not run, so the draw's counts are not
measured again. The hand-applied mutants model the draw's single
comparison for 5 and 93 on four flows each and on all flows, and 96 on flow
782. The scratch test for mutant 10 did not reach a core reset short
enough to show the mutant, so the difference it makes was not shown in
simulation either.
