Suwannee-TM specification
=========================

Suwannee-TM is the per-flow fair-queuing scheduler and head-cell cache of one
slice of a 3.2 Tb/s edge-router traffic manager. A slice serves eight 400GbE
egress ports and 8,192 flow queues whose cells wait in DRAM behind a
neighbouring buffer manager. The block is built in ASAP7 for 800 MHz at the
SS corner (0.63 V, 100 C) and has two levels:

* ``port_sched``, the hardened partition, schedules the 1,024 flows of one
  port by start-time fair queuing on a calendar. It is placed eight times,
  as ``u_port0`` to ``u_port7``.
* ``suwannee_tm``, the top, takes enqueues, keeps the two oldest cell
  descriptors of every flow in eight head-cell banks (``u_head0`` to
  ``u_head7``), refills them from DRAM and holds the APB registers.

The ports, words, handshakes and registers are given in the Suwannee-TM
interface document. This document gives the algorithm, the rates, the
sizes, the resets, the clocking and the floorplan. Figures marked as
estimates rest on the plan or on abstract SRAM models and are replaced by
measured ones as runs produce them.

Operation
---------

The core runs in slots of two core cycles. In every slot each partition can
take one enqueue and grant one departure, which is 400 M cells/s per port
against the 390.625 M cells/s that the port clock drains. Every SRAM is
single-port, so each macro offers two accesses per slot.

A cell goes through the block as follows:

#. An enqueue word arrives on the lane of its port pair. The top splits the
   lane to its two ports, holds the descriptor in the port's pending queue
   and passes the local flow to the partition.
#. The partition reads and rewrites the flow's descriptor row and increments
   the cell count. If the flow was idle it is activated and inserted into
   the calendar. The partition tells the top to cache the descriptor into
   one of the flow's two head-cell slots, or to drop it when the flow
   already has two cells ahead of it.
#. The select finds the first occupied calendar bucket at or after the
   virtual time's bucket and grants its head flow. The grant names the
   head-cell slot of the flow's oldest cell.
#. The top reads that slot from the head-cell bank and returns the
   descriptor to the partition. If the flow still holds two or more cells
   after this one, the top also sends a refill request naming the departing
   cell, so that the buffer manager returns the cell two links further on
   into the freed slot.
#. The partition computes the flow's new tag, reinserts the flow if its next
   cell is cached, and passes the departure through a release queue and a
   two-clock FIFO to the port clock, where a credit counter paces it to the
   MAC.
#. A refill response is written into the slot it names and reported to the
   partition, which inserts the flow if it was waiting for that cell.

Flow state
----------

Each partition keeps one 64-bit descriptor row per flow in four 256x64
descriptor banks (``u_desc0`` to ``u_desc3``). Flow f (local number, 10
bits) is held in bank f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8] at row
f[9:2]. The XOR fold spreads any run of flow numbers with a common stride
over the four banks.

.. list-table:: Descriptor row
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - [24:0]
     - F
     - start tag of the flow's last departure plus its increment, 25 bits, modulo 2^25
   * - [36:25]
     - winv
     - inverse weight, 12 bits
   * - [52:37]
     - count
     - cells of the flow in the block and in DRAM, 16 bits
   * - [62:53]
     - link
     - next flow in the same calendar bucket
   * - [63]
     - head
     - head-cell slot of the flow's oldest cell

The init sweep writes F = 0, winv = 0x100, count = 0, link = 0 and head = 0
into every row. A flow can hold at most 65,535 cells, and the buffer manager
must not enqueue more to one flow.

When a flow is appended behind the tail of a calendar bucket, the old tail's
link is normally not written into its row. It is kept in the link store, 48
entries of flow and link in flops, until the old tail is granted. The grant
takes the link from the store instead of the row and frees the entry, and a
grant in the cycle in which the link is stored takes it as well. The store
counts as full when fewer than two entries were free in the cycle before the
old tail arrives, which lets the decision be registered. A link that finds
the store full is written into the row, by a read and a write of the old
tail's row, so the link field of a row is current only for such a flow.

The state of the two head-cell slots of every flow is kept in flops, so
that a refill report never needs a bank access. Each flow has four bits:
a pending-refill mark per slot (a refill was asked for that slot and has
not arrived), a parked flag and a wake mark. The wake mark holds the parked
slot while the flow is parked and marks a woken flow that waits for the
parked-ready queue (see `Queues and FIFOs`_). No valid bit is
kept, because while the count is above zero the new head slot always holds
or awaits a cell, so a slot that is not pending holds its cell wherever
that matters.

A grant sets the pending mark of its slot when it asks for a refill and
clears it otherwise. A response is accepted exactly when the pending mark
of its slot is set. It clears the mark and, if the flow is parked on that
slot, clears the parked flag and wakes the flow. A woken flow waits in the
parked-ready queue for a read of its tag and is then inserted. A response for a
slot that is not pending changes nothing. If a response for the new head
slot is accepted in the cycle of the departure's release or the cycle
before, the release takes the cell as arrived and reinserts the flow
instead of parking it. Enqueues do not write the slot state.

A response is accepted in the cycle after it arrives on ``rsp_*``, which is
3 cycles after the top takes it on ``dram_rsp{i}`` and one cycle before the
decision leaves on ``rsp_dec_valid``. A departure is released when its
in-flight entry ends, 9 to 13 cycles after its grant (see Sizes), and the
partition raises ``grant_valid`` 2 cycles after the grant. A flow therefore
never parks at a grant if the response for its new head slot was taken on
``dram_rsp{i}`` no later than 6 cycles after that grant. How long a woken
flow then waits for its tag read and its insert depends on the other
traffic, so the pins do not show when it is back in the calendar. The
bounds are given in `Waits at a descriptor bank`_.

Each bucket of the calendar has one 32-bit word in the bucket macro: [9:0]
head flow, [19:10] tail flow, [30:20] number of flows, and [31] written as 0.

Head-cell slots
~~~~~~~~~~~~~~~

A flow always has min(count, 2) cells cached or requested. Its oldest cell
is in slot ``head`` and the next one in the other slot.

* An enqueue to a flow whose old count is 0 activates the flow and caches
  the cell into the head slot. With an old count of 1 the cell is cached
  into the other slot. With an old count of 2 or more the descriptor is
  dropped, and the cell stays in DRAM.
* A grant departs the cell in the head slot, decrements the count, toggles
  ``head`` and adds the increment to the tag. It asks for a refill
  (``grant_refill``) when the count before the departure is 3 or more,
  because then the cell two links after the departing one exists and is
  not cached.
* If cells remain and the new head slot's cell has arrived, the flow is
  reinserted within 12 core cycles of the grant. If it has not arrived, the
  flow is parked on that slot and inserted when the top reports that
  slot's refill.

Fair queuing
------------

Tags and virtual time are counted in units, and a calendar bucket is 2^10
units wide. The partition has ``CAL_BUCKETS`` buckets, numbered 0 to
``CAL_BUCKETS`` - 1. Tags and V are 25 bits wide and wrap modulo 2^25.
Below, W denotes the insert window (``CAL_BUCKETS`` - 1) x 1024 units.

Increment
   A departing cell of length L bytes (the length field plus one) adds
   inc = min(L x winv, (``CAL_BUCKETS`` - 2) x 1024 - 1) units to its
   flow's tag. The clamp keeps a tag that starts anywhere in V's bucket
   inside the insert window after its increment: the tag starts less than
   1024 units after V, so F' - V is at most W - 2.

Virtual time
   V is the start of the bucket being served, so its low 10 bits are 0,
   and vb is that bucket's index, kept in its own counter because
   ``CAL_BUCKETS`` need not be a power of two. When the select moves from
   vb to the next occupied bucket b', found by a circular search from vb,
   V advances by ((b' - vb) mod ``CAL_BUCKETS``) x 1024 and vb becomes b'.

Windows
   Two windows are measured from V. A tag T is in the forward window when
   (T - V) mod 2^25 < W. It is in the lag window when it is not in the
   forward window and (V - T) mod 2^25 < ``CAL_BUCKETS`` x 1024, that is,
   when V has passed it by less than one calendar turn.

Activation
   An enqueue to a flow whose count was 0 and which is not in flight takes
   S = F if F is in the forward window of V, and S = V otherwise. The
   enqueue's own row write stores F = S with the new count, so this costs
   no extra access. The flow is then inserted by the rules for a parked
   flow below, with its S and V at insert time.

Reinsertion and parked flows
   A reinsertion uses its new tag F', and a parked flow its stored F, with
   V taken at insert time. A tag in the forward window goes to the tail of
   bucket (vb + (((T - V) mod 2^25) >> 10)) mod ``CAL_BUCKETS``. A tag in the
   lag window is kept and the flow goes to the head of V's own bucket. Any
   other tag is stale, and the flow goes to the tail of V's bucket and will
   start at V. An insert never changes the stored F.

Grant
   The select grants the head flow of V's bucket. At grant, S = F if F is
   in the forward or the lag window of the current V, and S = V otherwise,
   and the departure writes F' = S + inc. The descriptor read at grant
   provides F, winv and the count, and the write at reinsertion stores F',
   the count and ``head``.

A flow that V passes while it is in flight or parked therefore keeps its
credit, up to one calendar turn. It goes to the head of V's bucket because
every other flow there has a tag at or after V. At the tail it would be
served last, the grant that empties the bucket would move V on while the
flow is in flight again, and its lag would grow by one increment per round.

Prefetch
   The select runs up to two occupied buckets ahead of the one being
   served, and their head, tail and count are held in registers. While a
   register is free, the next occupied bucket is read from the bucket
   macro, one read per slot. The read waits while 3 or more bucket writes
   are queued, and a read of a row that is still in the write queue is
   served from the queue with no macro access. An insert into the current
   bucket or a prefetched one updates the registers only. An insert into a
   bucket held in the macro reads the row and writes it back, but the read
   is served from the queue while the row's last write waits there, so a
   run of inserts into one bucket costs one write each. An insert into the
   next occupied bucket before it has been read joins that read and is
   appended to the row as it arrives, with no access of its own, so a run
   of inserts into that bucket does not hold its read back. This is the
   usual case with equal increments, where every reinsertion goes to the
   same bucket. An insert into an empty bucket that lies between the
   current bucket and a prefetched one is placed straight into the prefetch
   registers. It displaces the farthest prefetched bucket, which is written
   back to the bucket macro if it was changed. A bucket change therefore
   costs no slot and no extra macro access, whatever the increments.

No insert lands behind V's bucket, because a tag behind V goes into V's
own bucket. The RTL asserts this, and also that a reinsertion is never taken
as stale while V has passed it by less than the lag window.

Idle flows and tag wrap
~~~~~~~~~~~~~~~~~~~~~~~

A flow that has been idle keeps its old F, and its activation uses only the
forward window. As long as V has advanced less than 2^25 - W units beyond
F, F is outside the forward window and the flow starts at V,
like a new flow. For ``CAL_BUCKETS`` = 256 that is 33,293,312 units, about
1,016 increments of a 128-byte cell at the default inverse weight.

If V has advanced further, the wrapped difference can fall inside the
window, and the flow is inserted with S = F. Its bucket is then at most
``CAL_BUCKETS`` - 2 buckets ahead of V's, so the first cell after the idle
period waits at most one calendar turn (W units of virtual time) longer
than that of a newly activated flow. The error is bounded and does not
repeat, because that cell's departure sets F' = S + inc from a tag inside
the window.

Counted in grants, the wait depends on the other flows of the port. Take a
port whose other flows all run at the clamped increment, as port 7 does in
the testbench run ``order`` with eight such flows. After the partition
issues the enqueue, the activation waits for at most four insert slots
taken by other flows, the slot of the given-up grant and the 12-cycle
in-flight time (see `Waits at a descriptor bank`_), so at most 11 grants
come before its insert. V can move on in that time, and the insert then
places S by the rules for a parked flow, with V at insert time. From the
insert to the flow's grant, V stays at or behind the flow's bucket. Every
grant ahead of it starts at a tag less than one calendar turn behind V's
bucket at the insert (the lag window) and no further on than the end of the
flow's own bucket, at most ``CAL_BUCKETS`` - 2 buckets ahead. That span is
less than three clamped increments, and each grant moves a flow's next
start on by at least one, so each other flow is granted at most three times
ahead of it. With eight other flows the first cell after the idle period is
therefore granted within 11 + 3 x 8 = 35 grants of the enqueue's issue.

At the MAC the cell also waits behind the cells granted before the issue
that are still in the release queue, the departure FIFO or the two output
registers, at most 16 + 16 + 2 = 34, so it leaves within 70 departures of
the issue. Most of a departure count is therefore the fill of the departure
path. The pins do not show the issue, so the testbench counts only the
cells that were taken on the lane after the idle flow's enqueue and leave
ahead of it. Each of them was issued after the activation and granted
before the flow, so the grant bound above holds for their number.

Weights
~~~~~~~

The inverse weight scales a flow's increment. Its reset value 0x100 gives a
128-byte cell an increment of 32,768 units (32 buckets). Because of the
clamp, inverse weights above ((``CAL_BUCKETS`` - 2) x 1024 - 1) / 128
give a 128-byte cell the same increment, which is 2,031 for 256 buckets.
Weight ratios beyond that are not kept for full-size cells. A weight write
passes the descriptor arbiter like an enqueue and merges into the flow's
in-flight entry if the flow is between grant and reinsertion, so the
reinsertion does not restore the old value.

Fairness
~~~~~~~~

Take two flows i and j that are both backlogged in the partition over an
interval, that is, both hold cells that have been enqueued and not yet
granted throughout. Over the cells granted in the interval, the sums of
their clamped increments differ by at most

   inc_max_i + inc_max_j + 2 x 1024 + lag_i + lag_j units,

where inc_max is the largest clamped increment of the flow in the interval
and lag is the larger of the flow's lag at the start and at the end of the
interval. A flow's lag is how far V has passed its tag (0 when the tag is at
or ahead of V), and the lag window keeps it below ``CAL_BUCKETS`` x 1024.
The bound holds over an interval in which neither flow's tag goes stale.
The tag of a backlogged flow i cannot go stale while

   min(1, inc_i / inc_1) + min(1, inc_i / inc_2) + ... + min(1, inc_i / inc_n) >= g,

summed over the n backlogged flows of the port, flow i included. Here inc_i
is the flow's smallest increment (its shortest cell times its inverse
weight), each other inc_j is that flow's largest clamped increment, and g is
6, or (R + 14) / 4 (about 44 at R = 160) while the port's departures park.
With equal increments the condition asks for g backlogged flows, as many as
keep the port full. A flow of 1-byte cells at inverse weight 0x80 (128
units) among flows of 128-byte cells at 0x100 (32,768 units) would need
1,281 backlogged flows at g = 6, more than a port has.

A flow whose lag would pass one calendar turn has a stale tag at its next
grant and restarts at V (see Grant). The restart forfeits the flow's lag,
which is less than one calendar turn plus V's advance in one round (see
below), and each restart inside an interval can add that much to the bound
for that flow. A flow granted N times in the interval restarts at most

   1 + N x (inc_max + 1023 - inc_i) / (``CAL_BUCKETS`` x 1024)

times in it, where inc_max is the largest increment among the port's
backlogged flows. The testbench's ``order`` run, draining with every MAC at
full rate, shows a restart (flow 454 of port 6 came back 146 buckets behind
V before it restarted). A parked flow keeps its tag, so the bound
also holds over an interval in which a flow parks, and the wait shows in its
lag term. The testbench checks this bound, over parks too. Cells that have
been granted and wait in the departure path or in the MAC do not count as
held, so a test of the bound must keep more cells queued per flow than the
departure path holds.

The first three terms follow from the calendar. A backlogged flow's tag
never runs more than its increment and one bucket width ahead of V, and its
service over the interval is the advance of its tag. The lag terms come from
the re-grant limit of the next section. A flow is out of the calendar for 10
to 12 cycles after each grant, and when V moves on by more than the flow's
increment in that time, the flow falls behind its tag. This happens for a
single short cell even when the flow's average share is far below the limit.
The lag window keeps that credit, and the flow repays it from the head of V's
bucket. A flow whose every increment exceeds V's advance during its
reinsertion never lags, and the bound then has only the first three terms.
A parked flow keeps its credit while its tag stays in the lag window. A flow
that runs out of cells gives up its lag, because an activation uses only the
forward window.

The condition and the restart count follow from the flow's rounds, each from
one grant to its next. A lagging flow goes to the head of V's bucket, which V
leaves only once it is empty, so a lag grows only while the flow is out of
the calendar, by V's advance in the round less the flow's increment. A
lagging flow is back within 12 cycles and is granted in the next slot, so its
round lasts at most 6 slots, or (R + 14) / 4 slots on average when it parks
behind two refills. While V advances v units per slot, every backlogged flow
j keeps pace with V or lags, so it takes on average at least
min(v / inc_j, 1 / g) grants per slot. The port grants at most once per slot,
so under the condition v cannot exceed inc_i / g, and V advances at most
inc_i per round of flow i. Where the condition fails, V can still move in one
round only to buckets of tags that were at most inc_max + 1023 units ahead
of it when the round began (apart from the wrapped tag of a long-idle flow).
The lag then grows by at most inc_max + 1023 - inc_i per round, and a
restart takes at least ``CAL_BUCKETS`` x 1024 / (inc_max + 1023 - inc_i)
rounds after the one before. With mean increments in place of the extremes
the condition gives the long-run rule, which the sustained workload meets
(64 flows against g = 44).

The lag window exists because of this bound. A flow is out of the calendar
for 10 to 12 cycles between its grant and its reinsertion, and V can pass
its new tag in that time, most plainly when many flows share one bucket and
a heavier flow is granted last from it. With a plain stale rule, where a
tag behind V starts again at V, such a flow lost that service. The
partition's unit bench then found 23% of reinsertions overtaken and the
largest pair 20 to 38 bucket widths over the bound, and the testbench runs
``order`` and ``weights`` reached 165 to 167% of the bound without its lag
terms. With the lag window, the lag terms are what a short cell can leave
behind, never more than one calendar turn.

Throughput
----------

Refill latency and backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~

Full rate assumes a refill latency of R = 160 core cycles, counted from the
acceptance of a request on ``dram_req{i}`` to the response. A flow has at
most two refills in flight, so it can depart at most two cells every R
cycles, or 4/R of its port's slots. At R = 160 that is 1/40 of the port.
The block adds about 14 cycles of its own to each refill (request, report,
parked-flow read and insert), so the share is closer to 4/(R + 14), and a
port needs at least 44 backlogged flows to stay full.

Independently of R, a flow is out of the calendar from its grant to its
reinsertion, 10 to 12 cycles. One flow therefore gets at most one grant
every five to six slots, 67 to 80 M cells/s, whatever its weight. The
testbench run ``reinsert`` measured 49.5 M cells/s for a lone flow with a
refill latency of 6 cycles.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload is the one that full rate is specified and measured
for:

* every port has 64 backlogged flows, local flows 0 to 63, which the XOR
  fold spreads as 16 flows per descriptor bank;
* every flow keeps at least three cells queued, and its cells have random
  lengths of 1 to 128 bytes;
* all flows have the reset inverse weight 0x100;
* the buffer manager takes every request at once and answers it R = 160
  core cycles after acceptance;
* every MAC drains one cell per ``port_clk`` cycle;
* each enqueue lane alternates between its two ports.

The last rule matters. A random split of a lane between its two ports is a
random walk against each partition's fixed rate of one enqueue per slot,
and no finite pending queue lets it reach full rate.

Each port must then depart 390.6 M cells/s or more over the measurement
window, so that its MAC never waits. The testbench fills every flow to its
backlog with the ports stopped, starts them, and opens the window 400 core
cycles after the write that starts them completes. The window lasts 1,500
core cycles (1.875 us, about 732 port cycles). A port's rate is 390.625 M
cells/s times the share of the window's ``port_clk{p}`` cycles in which the
MAC samples ``dep{p}_valid`` = 1. The lanes must take the enqueues at the
same rate, so that the backlog lasts. Over the window a port's enqueues may
fall behind its departures by at most 32 cells, so its cells taken on the
lane and not yet departed may drop by no more than 32 from the window's
start to its end. A port that departs at full rate only while its backlog
runs down does not meet the target. With 64 flows each flow needs 1/64 of
the port, below its limit of 1/43.5. Two ports share one enqueue lane, which
needs 2 x 390.625 = 781.25 M words/s of its 800 M. Under this workload a
flow is granted about every 131 cycles, while its next head arrives R + 8
cycles after the request made two departures earlier, so nearly every
departure parks its flow.

Access budget
~~~~~~~~~~~~~

No macro has a write mask, so every partial update of a row is a read and a
write. The table gives the accesses per departure in the worst case, with
one enqueue per departure and every departure parking its flow.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - macros
     - accesses per departure
     - per slot
     - use at 390.625 M departures/s
   * - descriptor banks, 4 x 256x64
     - grant read, departure write, parked-flow read, old-tail read and write while the link store is full, enqueue read and write: 7
     - 8
     - 2,734 of 3,200 M accesses/s, 85.4%
   * - bucket macro, 256x32
     - insert into a non-empty bucket (read and write), or into an empty one (write) and its later prefetch read: 2
     - 2
     - 781 of 800 M accesses/s, 97.7%
   * - head-cell bank, 2048x39 (one per port)
     - departure read, fill write: 2
     - 2
     - 781 of 800 M accesses/s, 97.7%

Without parked flows the descriptor banks need six accesses, 73.2%. An old
tail whose link finds a free entry in the link store (see `Flow state`_)
needs no access, which leaves five, or four without parked flows. An
insert that joins the prefetch read of its bucket (see Prefetch) needs no
bucket access of its own, and an insert into a bucket whose row is still
queued needs only the write. Reads
have priority over writes, and among the reads the departure head comes
first, then the old tail, then the parked flow, the weight command and the
enqueue. Overload therefore lowers ``enq_ready`` before it delays a
reinsertion, but a grant goes ahead of a waiting parked-flow read, weight
command or enqueue only a few times (see `Waits at a descriptor bank`_).
Writes wait in a write queue per macro until a cycle without a read. A later
read of a queued row is served from the queue, and a second write to a
queued row is merged into its entry. The queue sizes and the marks at which
grants stop are given in `Queues and FIFOs`_.

The slot-level performance model (``model/perf_model.py --credits 12``,
seeds 1 and 2) gives the following for one partition. It charges accesses cycle by cycle with the
priorities and write queues above and assumes the pipeline latencies of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - case
     - M cells/s
     - descriptor accesses per grant
     - bucket accesses per grant
     - busiest descriptor bank, bucket macro
   * - sustained workload
     - 390.6
     - 5.8
     - 1.9
     - 85%, 93%
   * - sustained, mixed inverse weights 0x40 to 0x200
     - 390.6
     - 5.1
     - 0.7
     - 80%, 36%
   * - sustained, R from 160 to 224, responses reordered
     - 390.6
     - 5.8
     - 2.0
     - 87%, 96%
   * - one flow per bucket, 64 flows
     - 390.6
     - 4.9
     - 2.0
     - 74%, 97.7%
   * - one descriptor bank, 64 flows, enqueues offered continuously
     - 268.2
     - 3.0
     - 0.0
     - 100%, 0%

With the port not draining, the sustained workload leaves 0.997 grants per
slot against the 0.977 that 390.625 M cells/s needs, a margin of 2% that the
bucket macro sets. The model leaves out the enqueues of the lane's other
port, the exact RTL pipeline, weight commands and the init sweep.

In the RTL the narrowest resource is the insert slot. A partition inserts at
most one flow per slot, reinsertions first, then parked flows, then
activations. Under the sustained workload every grant needs one insert, so
the insert slot is 98% busy. The partition's unit bench measured 0.984 to
0.992 grants per slot (394 to 397 M cells/s) with 64 equal flows, R = 160
and every departure parking.

Waits at a descriptor bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

A woken flow's tag read, a weight command and an enqueue each wait at the
head of their own queue until their descriptor bank is free. An activated
flow waits for an insert slot that no reinsertion or woken flow uses, and
after four such slots it goes ahead of the woken flows and one grant is
given up. A grant to the
bank counts against such a request when the request is ready (for a tag
read the wake queue has room, for an enqueue the activation queue has room)
and has already waited a cycle. After three counted grants, grants to that
bank are held until the request has been issued. The held request goes
ahead of the other tag reads, commands and enqueues of its bank and may use
the grant's load mark. At most four grants to its bank therefore go ahead of
a request that stays ready: the three counted ones and one in the cycle in
which it became ready. For an enqueue, grants are held after one counted
grant instead of three while every in-flight entry of the partition, at
least two, belongs to its bank. That is the case when all active flows of
the port are in one bank (see `All flows in one descriptor bank`_), and at
most two grants then go ahead of the enqueue.

Once grants to the bank are held, the bank is read only by old tails whose
links find the link store full, in the second cycle of a slot, and by held
requests, which are issued in the order tag read, command, enqueue. The
bank's in-flight entries are released within 12 cycles, and a write drains
in every cycle without a read, so the load falls to the grant mark within
16 cycles. Each old-tail read to the
bank in that time adds one slot. While grants to the bank are held, a new
old tail in that bank can come only from its flows already in flight or
held, so these reads end after one for each calendar bucket whose tail flow
is in the bank. The table gives the longest waits. The measured figures are
the largest seen in the unit bench's tests, in runs of the unit bench
outside its test list (64 backlogged flows in one bank, a weight read every
50 cycles among them, and 250 or 1,000 parked flows whose refills come back
one per cycle) and, for the APB access, in a run of the testbench outside
its test list.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - request
     - derived bound
     - measured
   * - tag read, weight command or enqueue at its bank, from ready to issue
     - four grants to the bank, then 16 cycles, plus one slot for each old-tail read to the bank and for each held request ahead
     - 23 cycles
   * - woken flow, from the accepted response to its tag read
     - the flows woken before it while nothing is marked, or at most one visit of each other group of 32 flows while flows are marked, each flow then waiting at its bank as above
     - 45 cycles under the sustained workload, 179 cycles with 64 backlogged flows in one bank, 1,246 cycles with 1,000 flows woken one per cycle
   * - weight command, ``cfg_valid`` to ``cfg_rvalid`` at the partition
     - 4 cycles and the wait at its bank
     - 27 cycles
   * - APB access, from its setup phase to ``apb_pready``
     - the commands ahead of it in the command FIFO (at most three) and its own, each 8 core cycles plus the command's wait at its bank, and the two crossings of the APB FIFOs
     - 88 core cycles (110 ns) for a read after a ``FLOW_SEL`` and ``FLOW_WINV`` write, with 64 backlogged flows of one port in one bank
   * - enqueues of a one-bank port while they wait
     - at least one for every two grants
     - 168 to 171 M enqueues/s at 201 to 203 M cells/s (testbench run ``onebank``, seed 1)
   * - activation, from the enqueue's issue to the flow's insert
     - four insert slots taken by reinsertions or woken flows, then one grant is given up and the insert takes the slot that this leaves free, within the 12-cycle in-flight time
     - 20 cycles (port 7's idle probe in the testbench run ``order`` with seed 6)

A flow that waits while V passes its tag keeps its credit as long as the
wait stays within the lag window (see `Fairness`_).

All flows in one descriptor bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When every active flow of a port falls into one descriptor bank, that bank
alone offers two accesses per slot to all the traffic. The old tails' links
wait in the link store (see `Flow state`_), so a departure costs about four
accesses at the bank: the grant read, the departure write, and the read and
write of one enqueue. The port therefore reaches about one departure every
two slots, 200 M cells/s, with enqueues at nearly the same rate. Enqueues
have the lowest priority, so they lose to departures, but while all
in-flight entries are in their bank at most two grants go ahead of a waiting
enqueue (see `Waits at a descriptor bank`_). A one-bank port therefore takes
at least one enqueue for every two grants while enqueues wait. Because the
lane alternates between its ports, its other port takes enqueues at about
the same rate.

The performance model, which has neither the grant hold nor the link store,
gives 268 M cells/s with write merging and 203 M cells/s without it. The
partition's unit bench (``tests/unit/port_sched/run.sh``, seeds 1 to 3)
measured 208 to 209 M cells/s with 32 flows in bank 0 and enqueues offered
continuously.

The testbench run ``onebank`` uses 64 backlogged flows on every port, all in
descriptor bank 0, equal weights, R = 160 and enqueues offered
continuously, and requires at least 180 M cells/s over its measurement
window. Its second part keeps 64 backlogged flows of port 0 in bank 0 while
port 1 has flows in every bank, and requires at least 150 M cells/s from
port 1. With its default seed the run measured the following. Port 1
departs faster than it takes enqueues only while it sends the cells that
were queued before the window.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - port
     - M cells/s
     - M enqueues/s
   * - all flows of every port in bank 0
     - 0 to 7
     - 200.6 to 202.8
     - 168.1 to 170.2
   * - second part, 64 flows of port 0 in bank 0
     - 0
     - 201.9
     - 171.1
   * - second part, the other port of lane 0
     - 1
     - 293.1
     - 170.7

One flow per calendar bucket is the case that prefetching serves. Because
the select runs two buckets ahead, a bucket change costs no slot, and the
port reaches full rate with the bucket macro at 97.7%.

Queues and FIFOs
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - queue
     - size
     - reason
   * - departure FIFO, per port
     - 16 x 48
     - covers the crossing loop and stalls of the release, derived below
   * - departure credits, per port
     - 8
     - covers the credit loop through the MAC, derived below
   * - release queue, per partition
     - 16
     - grants stop while queued and in-flight departures reach 16
   * - in-flight table, per partition
     - 8
     - an entry lives from the cycle after its grant to its release, 8 to 12 cycles, with one grant per slot
   * - enqueue queue, per partition
     - 8
     - ``enq_ready`` is 1 while at most 3 enqueues are queued or in the input register, so the 3-cycle skid and the registers fit
   * - write queue, per descriptor bank
     - 8 rows
     - see below
   * - link store, per partition
     - 48 x 20
     - old-tail links waiting for the tail's grant, see below
   * - write queue, bucket macro
     - 4
     - a slot queues at most two writes, both in its second cycle, and two only when its insert leaves no read for the next first cycle, which then drains. At most 3 writes are therefore queued when a second cycle begins, and its prefetch read takes the macro only while at most 2 are queued, so the queue never holds more than 4
   * - parked-ready queue, per partition
     - 16
     - woken flows waiting for their tag read, in the order of their responses. A flow woken while the queue is within 2 entries of full, or while other flows are marked, is marked instead (next row). Grants are held while 16 or more flows are woken and not yet read, so that each held grant leaves its insert slot to a woken flow
   * - wake marks, per partition
     - 1,024 x 1
     - the wake mark of each flow's slot state, no extra flop. A flow is woken at most once per park and cannot park again before its tag read, so the marks hold every woken flow whatever the pattern of responses. A picker moves marked flows into the parked-ready queue, one per cycle, taking the groups of 32 flows in turn
   * - wake queue, per partition
     - 4
     - parked flows with their tag, waiting for an insert slot. With 2 entries the insert slot went unused 5% of the time under the sustained workload
   * - pending queue, per port (top)
     - 16
     - descriptors wait here from the lane until the partition's decision, about 10 cycles at full rate, and 3 entries stay free for words already on their way (8 entries gave 0.469 instead of 0.488 departures per core cycle)
   * - refill request queue, per port (top)
     - 8
     - the partition keeps at most 8 refill grants not yet accepted, derived below
   * - response queue, per refill lane (top)
     - 16
     - one entry per response credit, derived below

A descriptor bank's write queue coalesces writes to one row and forwards
queued rows to later reads. Grants are issued to a bank only while its load
(queued writes, in-flight entries of that bank and operations in their
modify cycle) is at most 6, and parked-flow reads, weight commands and
enqueues only while it is at most 4. A request for which grants to the bank
are held takes the grant's mark of 6 instead (see `Waits at a descriptor
bank`_). Above those marks only old-tail reads use the bank, at most one per
slot, so every slot drains at least one write and 8 entries are enough. The
RTL asserts that no queue overflows. The slot-level performance model sees
up to 12 writes queued when the queues are not bounded, and a queue of 6
lets the port fall to 323 to 346 M cells/s.

The link store needs an entry for each flow that waits in a calendar bucket
behind which another flow was appended. With 64 backlogged flows in one bank
nearly all flows wait in buckets, and 48 entries leave about 2% of the links
to the rows (testbench runs ``onebank`` and ``workload``). Most of those go
to the rows when the 64 flows are activated together and enter one bucket.
A link that finds the store full costs a read and a write of the old tail's
row, as in the `Access budget`_.

The bucket macro's queue is smaller in the RTL than in the performance
model. The model also queues prefetch write-backs there and needs 6 entries
to keep full rate when responses are reordered (4 entries give 382 to
387 M cells/s). The RTL's 4 entries rest on the bound in the table, which the RTL asserts.

Departure FIFO
~~~~~~~~~~~~~~

The departure FIFO is a two-clock FIFO on the model of the SAPHO
Peripherals document, section FIFOs, 16 words deep. A word written on
``core_clk`` is visible on ``port_clk`` two to three port cycles later, and
a word read frees its entry for the writer two to three core cycles later.
The core side can write one word per slot, 400 M words/s, which is faster
than the port drains, so under load the FIFO runs full and the release
queue behind it holds the rest.

The FIFO must keep the port busy while the writer learns that an entry is
free and fills it again. That loop takes at most 3 core cycles for the
pointer, 1 for the write and 3 port cycles until the word is visible:
3.75 + 1.25 + 7.68 = 12.7 ns, about 5 port cycles. A full FIFO of 16 words
covers it three times over, and the rest lets the port keep sending while
the release stalls. Sixteen words last 16 port cycles (41 ns, 32 core
cycles). A departure that waits for its refill request to be taken, or a
run of bank conflicts in front of the release, can stall the release for
that long before the port waits. The path from a grant to the release queue
takes 2 + k + 1 core cycles, where k is the top's head latency given in the
interface document, section Partition interface, so 16
words also cover a release queue that has run empty.

Departure credits
~~~~~~~~~~~~~~~~~

A word leaves the partition's output flop, passes the top's boundary
register in ``port_clk{p}`` and reaches the MAC's buffer. The MAC drains it
and returns a credit, which passes the top's input register and the
partition's before the counter sees it. With a MAC that returns the credit
in the cycle after the word arrives, that loop takes about seven port
cycles (estimate), so eight credits let the port send a word in every
cycle.

Refill requests and response credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A departure that asked for a refill stays in the release queue until its
request has been accepted, and a request is never dropped, however long
``dram_req{i}_ready`` stays low. The partition counts its refill grants
minus its ``req_accept`` pulses and grants no departure that would ask for
a refill while that count is 8. The top's request queue of 8 per port
(16 per lane) therefore never overflows. Eight outstanding requests are
enough for full rate: a request normally reaches ``dram_req{i}_valid`` 5
cycles after its grant and is taken at once, and its ``req_accept`` pulse
reaches the partition 3 cycles later, so about four per port are
outstanding at one grant per slot.

Under the sustained workload every departure asks for a refill, so one lane
carries 2 x 390.625 = 781.25 M responses/s, 0.977 per core cycle. With C
credits and a credit loop of L core cycles (from the response at the pins
to the credit back at the responder, the responder's own cycle included) a
lane carries at most C / L responses per cycle, so C must be at least
0.977 x L. The top returns a credit only after the partition's decision and
the head-bank write, and the loop was measured by the testbench run
``workload`` at 9 to 12 cycles. That needs at least 12 credits, and
RSP_CREDITS is 16, with one response-queue entry per credit. An earlier
design with 4 credits limited every port to 174 M cells/s.

Resets
------

Each domain has its own reset synchronizer at each level, with asynchronous
assertion and a two-flop synchronous release. In scan mode ``test_mode``
bypasses it. Every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. A reset of one domain clears
both sides of every two-clock FIFO it touches through a synchronized reset
handshake, and each side's valid and ready stay low until both sides are
out of reset.

Each side of a two-clock FIFO must see its reset change only at an edge of
its own clock. The pointers and the entry clock gates have no reset and the
other side reads them, so a reset that asserted between edges could advance
a pointer at one edge while the entry it names kept its old word, and the
other side would then read that stale word. Each reset synchronizer
therefore also drives a clocked reset: its output ORed with a copy of it in
a flop without asynchronous clear. The copy holds the clocked reset
released while the output falls between edges, so the clocked reset asserts
at the first clock edge after the reset pin falls, and it releases at the
same edge as the synchronizer. A reset that asserts within one cycle of the
previous release is the exception, since the copy is then still low, and
the clocked reset asserts at once. The first stage feeds only the second,
as a synchronizer's must. The
partition's departure unit takes the clocked core and port resets, and the
APB side of both APB FIFOs takes the clocked APB reset. These FIFO sides
therefore enter reset one cycle after the rest of their domain. The core
side of the APB FIFOs takes the top's registered core reset described below,
which also changes only at a clock edge. Because the MAC stops taking words
one port cycle before the departure unit enters reset, the unit counts the
words in its output register at both of those edges as flushed.

At the top, the synchronized core reset passes one register in front of
each unit (every enqueue lane, refill lane and head slice, the register
block and the core side of the APB bridge), so that no reset net crosses the
die within one cycle. The top's core logic therefore enters and leaves reset
one ``core_clk`` cycle after its synchronizer. The top waits for every
partition's ``init_done`` after a release, so the time to the first accepted
transfer does not change. The shift is much shorter than the fourth
``apb_clk`` cycle that the minimum lengths below keep for the asynchronous
assertion, so those lengths still hold.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 26

   * - reset
     - what it does alone
     - minimum
     - why
   * - ``core_rst_n``
     - stops grants, lowers every lane's ready, clears the core state, returns every register except ``FIFO_DROP`` to its reset value, flushes the departure FIFOs and the APB FIFOs, then runs the init sweep. The buffer manager's responder is reset with it.
     - 40 ns
     - four ``apb_clk`` cycles, the slowest clock whose FIFOs it flushes
   * - ``port_rst_n{p}``
     - flushes port p's departure FIFO, counting the words, and sets its credit count to 8. The MAC is reset with it. Departures wait in front of the FIFO.
     - 10.24 ns
     - four ``port_clk`` cycles, the slowest clock it reaches
   * - ``apb_rst_n``
     - returns every register to its reset value, core-side ones included, pulses ``stat_clear`` to the partitions and flushes the APB FIFOs. Flow weights and traffic are not touched.
     - 40 ns
     - four ``apb_clk`` cycles

A reset must last four cycles of the slowest clock that it has to reach.
The two-clock FIFOs latch a request to clear on either side, so they catch
a reset of any length while both clocks run. At power-up, however, both
sides of every FIFO must be in reset together for three cycles of each
clock, and the fourth cycle covers the assertion, which a FIFO side sees
through the clocked copy one clock edge after the rest of its domain. A
core reset reaches the APB FIFOs, so it is measured in ``apb_clk`` cycles.

The interface document, section Ports during reset, gives what each port
shows during a reset and which cells a reset removes.

Init sweep
~~~~~~~~~~

After a core reset is released, each partition writes all 256 rows of its
four descriptor banks in parallel, one row per cycle, with ``enq_ready``
low. It then raises ``init_done``. When all eight partitions have done so,
the top raises the lanes' ready, sets ``STATUS[0]`` and starts handing
over the response credits, one per cycle. The sweep takes 256 core cycles,
and with the synchronizers and the boundary registers the block is ready
within 300 core cycles (375 ns) of the release of ``core_rst_n``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - clock
     - period
     - pin
     - tree
   * - ``core_clk``
     - 1.25 ns
     - southwest corner
     - balanced trunk to the eight partition pins and the center column
   * - ``port_clk0`` .. ``port_clk7``
     - 2.56 ns
     - north, above each port
     - one small tree per port from its pin
   * - ``apb_clk``
     - 10 ns
     - west
     - small tree in the APB block

All clocks are asynchronous to each other and meet only in two-clock FIFOs
and synchronizers. In scan shift every clock runs at 10 ns from the tester.
Setup uncertainty is 40 ps on ``core_clk``, 80 ps on the port clocks and
300 ps on ``apb_clk``, and hold uncertainty is 10 ps.

Core clock
~~~~~~~~~~

``core_clk`` enters at the southwest corner. A trunk of BUFx16f repeaters
carries it along the south edge channel and up the center column to a tap
south of the head banks, 503 um from the pin. From the tap, branches run
through the channels to the eight partition ``core_clk`` pins (234 to 387
um) and to the zones of the top's own registers, and every repeater stands
in a channel or in the column while the wires cross the partitions on M6
and M7. Early branches take delay repeaters at the tap, so that the
partition pins arrive within 20 ps of each other.

The trunk's long nets use a non-default rule on M6 and M7, 0.16 um wide at
0.072 um spacing. The layers' width tables allow 0.032 um and then 0.16 um,
and any wire wider than 0.032 um needs 0.072 um of spacing, so a
double-width rule is not legal in this kit. The repeated wire delay at SS
(``scripts/trunk_wire.tcl``, a chain of BUFx16f at even steps) sets the
repeater step:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - wire
     - step
     - per stage
     - per um
     - slew
   * - M5, 0.024 um
     - 120 um
     - 50.8 ps
     - 0.423 ps
     - 73.1 ps
   * - M7, 0.032 um
     - 160 um
     - 51.0 ps
     - 0.319 ps
     - 72.3 ps
   * - M6, 0.16 um
     - 200 um
     - 48.3 ps
     - 0.242 ps
     - 57.7 ps
   * - M7, 0.16 um
     - 200 um
     - 45.4 ps
     - 0.227 ps
     - 52.7 ps

The 0.16 um figures scale the platform's resistance per um by the width and
take an estimated capacitance (0.25 fF/um on M6, 0.22 fF/um on M7), so they
are estimates until an extracted route confirms them. The trunk uses a
200 um step.

The top's own registers are grouped in zones: the two halves of the column,
the two halves of the channel between the partition rows, and the north and
south half of each vertical channel. A trunk branch drives each zone at its
middle, and the zone's tree is built from there, with a tree of its own
below each clock gate. Each clock gate of the top is first moved to the
middle of the registers that it drives. The ungated register tree of each
zone is then delayed to meet the registers behind its gates, and each zone
is delayed at the tap to meet the partitions' registers, whose mean lies
296 ps behind their pin.

The insertion delay is at most 600 ps to any flop or macro at SS. It is
shared out by segment as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - segment
     - budget
     - basis
   * - pin to tap, 503 um
     - 130 ps
     - three 200 um steps and the tap repeater at 0.23 ps/um
   * - tap to the farthest partition pin, 387 um
     - 130 ps
     - two steps at 0.23 ps/um and the tap's fanout; the nearer pins are delayed to it
   * - partition pin to its latest flop
     - 330 ps
     - the partition's own tree (318.6 ps routed in partition run 14; 299.9 ps at the clock-tree stage with the branch tree of its next build; 200 ps was planned)
   * - top's zone trees from the tap
     - to the partitions' window
     - delayed at the tap to the partitions' mean flop arrival
   * - total
     - 590 ps
     -

On run 10's placement (trial of the clock-tree stage, see
``runs/suwannee_tm-clock-trunk.rst``) the partition pins arrive at 279 to 290
ps and the zones' mean flop arrivals at 576 to 590 ps against their goal of
581 ps. The partitions' latest flops then lie near 619 ps, over the 600 ps
limit by the excess of the partition's own tree over its plan, so the
partition's tree must come down at its next build.

Skew stays within 80 ps inside a partition. With the 20 ps match at the
partition pins, skew across the hierarchy stays within 100 ps. Scheduled
offsets are exceptions to both and are listed in the offset table.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Three kinds of offset are planned:

* Every SRAM clock pin is about 40 ps early against the mean of its
  partition's flops. The SRAM inputs need 50 ps of hold at every corner,
  and the early clock cuts the hold buffers at those pins to the 10 ps of
  hold uncertainty. The SRAM output paths gain the same 40 ps, which the
  0.22 ns clock-to-output needs.
* The select-loop registers get the offset that the loop's slack needs,
  within the 70 ps above.
* Useful skew, set in the routed ECO (``flow/useful_skew.tcl``): a register
  whose data input still misses setup at SS after routing gets a late
  offset by a buffer on its clock pin, where the paths that it launches
  and the hold check at its data input can give up the buffer's delay. The
  buffers are named ``useful_skew_*``, and the checks take each register
  behind one as a scheduled offset.

The SRAM clock pins are taken off the net before the tree is built and hung
on the register tree after it, so that the tool does not balance them with
the flops. The offset table lists every scheduled offset at each SRAM clock
pin, loop register and useful-skew register, with setup and hold slack on
both sides, read from the routed database.

Port and APB clocks
~~~~~~~~~~~~~~~~~~~

Each port clock has its own small tree from its north pin to the port's
registers in the partition and in the top's channel. The port registers sit
within 5% of the period (128 ps) or 30 ps of their mean, whichever is
smaller. ``apb_clk`` has a small tree of its own in the APB block on the
west side of the center column.

Fixed paths
-----------

Three paths are fixed by the architecture and cannot be pipelined further:

#. The select loop, from the last selected bucket through the find-first
   and back into that register, is two register stages (segment
   find-first, then segment select) and selects one bucket per slot.
#. An insert's bucket-macro read gives the old tail, which drives a
   descriptor bank's address in the next cycle through the bank-select
   mux, macro output to macro input. The path has 1250 - 40 - 220 - 50 =
   940 ps for the wire and the mux before OCV, with 40 ps of uncertainty,
   0.22 ns clock-to-output and 50 ps setup.
#. A granted flow whose next head is cached is back in its bucket, with
   its bitmap bit set, within 12 core cycles of the grant. The RTL asserts
   this.

RTL freeze
----------

The RTL of both levels is frozen at commit 3eb8c54. Its last changes each
answered a report: the descriptor write queues look up the row in the cycle
of the bank read (partition run 9 missed setup by 272 ps through the
forwarding), and the top's unit assertions start once the unit has been in
reset (the gate-level runs of partition run 9 fired them from random
starts). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit. One such change followed: commit
6a1db35 starts the partition's assertions once the unit has been in reset,
because the top's gate-level runs fired one from random starts; it is
simulation only. Commit a806d6b mends four faults seen at the pins, each
with a testbench case that fails on the frozen RTL: the parked-ready queue's
overflow, unbounded waits at a busy descriptor bank, slots lost at bucket
changes with equal increments, and resets that reached the two-clock FIFOs
between clock edges. Commit ccd061d restructures the descriptor lookup
path that partition run 17 missed by 75.7 ps, and commit 88b7a23 the
clocked reset that run 17's crossing check refused; neither changes the
bench's results. Commit 2cf3fdd adds the link store, because the testbench
run ``onebank`` showed a one-bank port stalling its lane's other port, and
decodes the refilled flow per flow in the slot state, because that mark
path ended partition run 19's setup repair; the second changes no bench
result. The die outline derived from the frozen RTL is in
Floorplan, below.

Floorplan
---------

The die is a 2:1 rectangle with the partitions in two rows of four around a
center column that holds the head-cell banks and the top logic. Every
partition is the same abstract. Ports 0 and 1 are in the westmost column
and ports 2 and 3 in the next, with the even port in the north row. Ports 4
to 7 fill the east half the same way, and their partitions are mirrored
about the vertical axis (MY), so that every partition's interface edge
faces the center column.

Center column
~~~~~~~~~~~~~

The eight 2048x39 head-cell banks (20.33 x 166.6 um) stand at mid-height in
four mirrored pairs. Each pair faces a shared 8 um pin channel, and the
pairs are 1.08 um apart, so the banks need
4 x (2 x 20.33 + 8) + 3 x 1.08 = 197.88 um of width. The enqueue lanes and
pending queues sit south of the banks, the refill logic north of them and
the APB block on their west side.

Die
~~~

With partitions of width w and height h, channels of width c and a center
column of width C, the die is 4w + 6c + C wide and 2h + 3c high. There are
six vertical channels (the two die edges, the channel between the two
partition columns of each half and the channels on both sides of the
center column) and three horizontal ones (the two die edges and the one
between the rows). The die is 2:1 when 4w + 6c + C = 2 x (2h + 3c), that is
when h - w = C / 4 = 49.47 um. The partition's outline is set to meet this.

Channels are at most 12 um wide, and the flow uses 10.8 um, which is on the
placement grid in both directions. A channel holds the boundary registers of the partitions
beside it, the trunk buffers and the port clock buffers, and the east edge
channel holds the refill lanes' registers. One partition needs about 200
boundary flops (its core ports in both directions and its departure port),
about 70 um2, against about 1,400 um2 of a 10.8 um channel beside it
(estimate).

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - standard cells, about 22,000 (first estimate)
     - 2,800 um2
   * - four 256x64 macros, 16.72 x 42.0 um each
     - 2,809 um2
   * - one 256x32 macro, 8.36 x 42.0 um
     - 351 um2
   * - cells and macros
     - 5,960 um2
   * - core at 53% starting utilization, 5,960 / 0.53
     - 11,245 um2

A core of w x (w + 49.47) = 11,245 um2 would give w = 84.2 um and h = 133.6
um, and a die of 599.3 x 299.6 um (estimate). The flow's synthesis of the
partition gives about three times the estimated cell count, so the outline
is derived from the frozen RTL instead (see RTL freeze below).

Derived outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 3eb8c54. The flow derives both outlines from
the synthesized partition with the rule above, and the figures below are
those of its run at that RTL (``make floorplan-port_sched`` and ``make
floorplan-suwannee_tm``, partition run 10 and top run 6):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - partition standard cells after synthesis, 62,548 logic cells
     - 9,164.3 um2
   * - scan allowance (each flop swapped to its SDFH twin)
     - 793.2 um2
   * - four 256x64 macros and one 256x32 macro
     - 3,160.1 um2
   * - core at 53% starting utilization, 13,117.6 / 0.53
     - 24,750.2 um2
   * - core width w from w x (w + 49.47 - 2 x 2.16 + 2 x 0.864) = 24,750.2 um2
     - 135.62 um, 135.648 um on the 0.432 um grid
   * - core height, on the 2.16 um row grid
     - 183.600 um (starting utilization 52.7%)
   * - partition outline with its core margins (0.864 um and 2.16 um)
     - 137.376 x 187.920 um
   * - center column (four bank pairs, 197.88 um, on the grid)
     - 202.176 um
   * - die width, 4 x 137.376 + 6 x 10.8 + 202.176
     - 816.480 um
   * - die height, 2 x 187.920 + 3 x 10.8
     - 408.240 um
   * - die_area_um2
     - 333,319.8

The RTL of commit a806d6b, which mends four faults found after the freeze,
synthesizes to 68,549 logic cells (12,908.5 um2 with macros, partition run
17). That of commit 2cf3fdd, which adds the link store and the slot state's
per-flow decode, synthesizes to 76,544 logic cells and 11,640 flops
(13,756.3 um2 with macros, partition run 20). It keeps the outline above
and fills its core to 58.9% at the floorplan, with the scan allowance, which
misses the 53% starting utilization of the requirements.

The partition outline is 50.544 um taller than wide rather than 49.47 um,
because its width is rounded to the site grid and its height to whole rows.
The flow makes the center column 4 x (187.920 - 137.376) = 202.176 um wide,
which holds the 197.88 um of head-cell banks, so the die is exactly 2:1.

The floorplan settings of both levels hold these outlines as fixed figures
(``die_width`` and ``die_height``), so that every machine builds the same
die, whatever its synthesis gives. The partition's floorplan stage reports
the starting utilization that it gets.

The four descriptor banks stand in two stacks of two against the
partition's west and east edges with their pins facing the core. The
bucket macro stands against the west edge above the west stack, its pins
facing east. No macro stands between the stacks, because a route on M2 or
M4 cannot pass over a macro and M5 runs north to south, so a macro in the
middle makes every east-west route along its height go round it. The
departure FIFO and the port logic sit at the north end under the port
pins. Macros sit on the placement grid with halos and a strip beside each
pin edge that leaves room for about five hold buffers per input pin.

Planned sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimates of the cell counts did not hold. Both levels synthesize
to about three times their first estimate, and the planned sizes are
corrected to the frozen RTL. The sign-off ceiling on logic cells is twice
the planned size.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 14 36

   * - level
     - first estimate
     - planned at RTL freeze
     - ceiling
     - cause
   * - ``port_sched``
     - 22,000 cells
     - 64,000 cells
     - 128,000
     - per-flow state held in flops (four bits for each of 1,024 flows) with its decode, read and write logic, and the forwarding write queues of the four descriptor banks
   * - ``suwannee_tm``
     - 14,000 cells
     - 65,000 cells
     - 130,000
     - the 16-entry pending queues with forwarding of the eight head slices and the 16-entry response pools of the four refill lanes, all in flops

With eight partition copies the whole design holds about 575,000 cells
(8 x 64,000 + 65,000) against the first estimate of about 190,000. No logic
is added or removed to move either count.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - side
     - top
     - partition
   * - north
     - departure ports and port clocks, each above its partition's column, in port order from west to east
     - departure port, ``port_clk``, ``port_rst_n``, port scan chain
   * - east
     - refill request and response lanes, evenly spaced over the edge, lane by lane from the south
     - every other pin, facing the center column (west after the MY mirror)
   * - south
     - enqueue lanes, evenly spaced below the center column
     - ``core_clk``
   * - west
     - APB, every reset, scan and test pins, evenly spaced over the edge
     -
   * - southwest corner
     - ``core_clk``
     -

The port budgets, the driver and the load are listed in the Suwannee-TM
integration notes, section Pins and timing.

Layers and power
----------------

The partitions route signals on M2 to M5 and carry supply up to M5, with M1
and M2 rails, M5 straps over every macro and supply pins on M5. The top
routes signals up to M7 and crosses the partitions on M6 and M7. Its grid
has M1 and M2 rails in every top row (channels included), M5 straps over
the head-cell banks, whose supply pins are horizontal M4, and in every
channel, M6 and M7 straps, and an M8 and M9 mesh fed from a 50 um bump
array, which signoff takes as the power sources. The mesh carries no
signal, so it is dense: 1.6 um straps of each rail every 12.5 um on both
layers, with every VDD bump on a crossing of VDD straps and every VSS bump
on a VSS M9 strap, 2.4 um from a VSS M8 strap. The channel straps reach the
rows next to the partitions and banks. The M6 pairs repeat every 10.8 um,
the height of the channel between the partition rows, and one pair lies in
the middle of that channel, so that its M5 straps take vias to both rails.
The M7 pairs (0.544 um) also repeat every 10.8 um. Along the middle of
each partition row's supply pins the top adds two M6 pairs (0.544 um), and
an M8 pair (1.0 um) in the middle of the mesh gap that holds that line,
for the reason given below.

SLVT cells stay under 25% of the cells at each level, and hold buffers
under 8% of the cell area.

Static IR drop
~~~~~~~~~~~~~~

The requirements allow a static drop of 3% of the supply on each rail, from
the bumps to any cell. The drops of the two levels add, so the budget is
shared: 1% for a partition and 2% for the top. Sign-off takes the drop at
the power of the sustained workload in the typical corner, so at 0.7 V the
shares are 7 mV and 14 mV.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - share
     - fed at
     - drop read at
     - run
   * - partition, 1%
     - its M5 supply pins, held at the supply
     - its own cells and macros
     - partition sign-off, ``ir`` group (run 20: 4.97 mV on VDD, 5.63 mV
       on VSS)
   * - top, 2%
     - the bump pads on M9 listed in ``signoff/suwannee_tm.toml``
     - the partition pins, and the top's own cells and head-cell banks
     - top sign-off, ``ir`` group (run 19: 17.0 mV on VDD, 12.2 mV on VSS)

Each bump is a pad of 12 um, whose via array lands on the M9 strap of its
rail along 12 um of the strap. Sign-off therefore feeds each rail at points
1.3 um apart along that length of strap under every bump, which
``scripts/bump_sources.py`` writes into ``signoff/suwannee_tm.toml``. With
one point per bump, the whole current of a bump enters one 1.6 um square of
M9, and run 19's final database read 18.9 mV on VDD and 20.8 mV on VSS.

The partition's share therefore ends at its pins, and the top's share
starts at the bumps and ends at those same pins. The top takes each
partition as its abstract (``port_sched.lef``) with the power of the
partition's own sign-off run, 35.67 mW in run 13, and each head-cell bank
with 3.0 mW. The analysis draws a partition's whole current at one node,
which is joined to the middle of each of its 25 M5 supply pins per rail,
and the drop that it reports for a partition is the drop at that node (top
run 11: u_port1 at x = 77.856, y = 104.76 um, the middle of a VDD pin).
The top's grid must therefore bring about 51 mA per rail and partition to
the middle line of the pins, not only spread it over their length. That is
what the centre pairs and the M7 pairs every 10.8 um do. Without them, in
run 11, the current ran along the 0.12 um pins from M6 straps 2.4 and 8.4
um away, and along the M6 and M7 straps to that line. With the M5 pins
taken as ideal conductors, the flow's estimate at the partitions fell from
34.9 to 2.4 mV on that grid.

You can estimate the drop before a sign-off run with ``make
ir-estimate-suwannee_tm`` (``DB=`` for another database). The estimate is
OpenROAD's static analysis, with bumps on a 50 um grid, 35.7 mW for each
partition, 3.0 mW for each bank and the cells at the timer's default
activity. It joins each partition to its pins in the same way, but reads
less than sign-off: 34.9 mV on VDD for run 11, where sign-off read 43.9
mV. Keep the estimate about a quarter below the share. IR analysis takes
the macro powers below (estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - macro
     - power
     - per level
   * - 256x64 descriptor bank
     - 1.5 mW
     - 6.0 mW per partition
   * - 256x32 bucket macro
     - 1.0 mW
     - 1.0 mW per partition
   * - 2048x39 head-cell bank
     - 3.0 mW
     - 24 mW at the top

Scan
----

Flops are swapped for scan flops (SDFH) after the floorplan and stitched by
placement after global placement. No chain mixes clock domains, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - chains
     - content
   * - partition
     - 2
     - chain 0 on ``core_clk``, chain 1 on ``port_clk``
   * - top
     - 17
     - chains 0 to 7 on ``core_clk`` (partition p's core chain and a share of the top's core flops), 8 to 15 on ``port_clk0`` to ``port_clk7`` (partition p's port chain and the top's port flops), 16 on ``apb_clk``

In scan mode ``test_mode`` = 1 bypasses the reset synchronizers and enables
the clock gates' test input. The asynchronously cleared flops of the reset
synchronizers and the first stages of the data synchronizers are left out of
the chains or kept away from chain ends, so that a shift never depends on a synchronizer's
first stage. Scan outputs are tied to 0 in the RTL and the chains are
stitched by the flow.

Protocol models
---------------

The head-cell cache protocol (enqueue fill, departure read, refill request
and response, credits and departure release) and the partition's
grant-to-reinsertion pipeline are model-checked in Murphi. ``make model``
runs both models and the slot-level performance model outside CI.

Head-cell cache protocol
~~~~~~~~~~~~~~~~~~~~~~~~

The model holds one port with two flows (flow 0 up to four cells, flow 1 up
to two), six DRAM buffers that are reused as soon as their cell has been
sent, and one response credit. The buffer manager links each new cell at
enqueue, resolves the two-link walk when it accepts a request and frees a
buffer when the MAC sends its cell. Responses may come in any order, and a
response to a slot that is not waiting for a refill is an error.

It checks that a request names a live cell of its flow and that the walk
ends two cells later in the same flow, that cells leave each flow in order
without loss or duplication, that the cached cells are always the flow's
next two, that a flow is parked exactly when its head slot is awaited, that
credits are conserved, and that every queue can drain from every reachable
state. The run explores 139,712 states in 8 s with no error, and its cover
checks reach two outstanding refills, a parked flow, a response after the
second departure, responses out of order and a responder waiting for a
credit. Planted faults are found: departures not held for ``req_accept``,
a response that unparks a flow whatever its slot, and a responder that
ignores credits.

The model settled these rules, which this specification states:

* The walk is resolved at acceptance, so the only ordering rule is that a
  departure is released after its request has been accepted.
* The MAC frees cells in send order.
* An enqueue at count 1 goes to the slot that is not the head, which is
  then empty.
* A grant never finds its head slot awaited, because the flow is parked
  instead.

The model leaves out timing, the lane's second port, check fields and
reserved bits, resets, the head-cell bank's write queue and forwarding, and
it uses one credit, with which the credit wait is reachable. A variant with
four credits, three cells per flow and seven buffers ran for 13 minutes
without error and is not part of ``make model``. The counterexample that
the model finds without the release rule is the testbench run ``weights``,
which holds ``dram_req{i}_ready`` low after a departure that asked for a
refill while the buffer manager reuses freed buffers at once.

Partition pipeline
~~~~~~~~~~~~~~~~~~

The pipeline model follows the partition cycle by cycle from the grant to
the reinsertion: the slot phase, the bank arbiter with its gating marks,
the coalescing write queue with forwarding, the modify stage one cycle after
every read, the in-flight table with enqueue and weight merges, the
release, one insert per slot, the bucket registers with the successor
register, the old-tail read and the parked-flow path. It uses three flows in
one descriptor bank, so that every request collides, counts up to two, one
calendar bucket, head latency k = 6 and at most three enqueues and one
weight command per run.

It checks every read against a reference count, weight and tag per flow,
that a flow with cells is in exactly one place, that the select grants the
list head, that a reinsertion is placed within 12 cycles of
``grant_valid``, that the write queue never overflows, and that every flow
can drain. The run explores 169,350 states in 20 s with no error, and its
cover checks reach an enqueue and a weight write merged into an in-flight
entry, a grant served from the write queue and a parked flow woken. Planted
faults are found: an enqueue or a weight write to an in-flight flow that
goes to the bank (the cases of rows R4 and C6 of the design review), no
forwarding, no successor register, and k = 7. Keeping the old-tail write to
a flow in flight instead of dropping it gives no error, because the release
always writes a newer image of the row. The RTL drops it to save a write.

The model decided that enqueue and weight modifies run before the release
in the same cycle, so a merge in the release cycle is carried, and that a
parked-flow report counts only for a flow that is already parked. It leaves
out tags, V, the select loop, prefetch, the bucket macro, several banks,
response decisions, resets and the departure FIFO, which the performance
model and the testbench cover. With four enqueues the safety check passes
1,710,000 states in 38 s, but the liveness proof runs past the time limit,
so ``make model`` uses three.

Calendar size
-------------

``CAL_BUCKETS`` is a parameter of ``port_sched`` (128, 192 or 256) and sets
the bitmap, the select and every size that depends on the calendar. It is
planned at 256, the value that the first synthesis checks against the cell
target of about 22,000 cells per partition. The throughput does not depend
on it. The first synthesis at 256 gave about 68,000 cells, so ``CAL_BUCKETS``
is set to 128, the value that comes nearest the target (record
runs/port_sched-synth-cal-buckets.rst). The partition stays about three times
the planned size at 128, because the per-flow slot state (four flops for each
of 1,024 flows, with their decode and read ports) and the four forwarding
write queues of the descriptor banks alone exceed the plan's estimate. No
logic is added or removed to move the count.
