Testbench runs during integration
=================================

The top-level bench was written from the interface document and the
specification, and ran against each RTL drop. Reports of RTL faults led to
these changes.

.. list-table::
   :header-rows: 1

   * - fault seen at the pins
     - cause
     - change
   * - every port departed 174 M cells/s
     - four response credits against a ten-cycle credit loop
     - 16 response credits per DRAM lane
   * - outputs one edge late after core reset
     - synchronized reset reaches output flops on the second edge
     - interface states the second edge
   * - byte addresses inside a register failed
     - paddr[1:0] decoded
     - paddr[1:0] ignored
   * - request-queue overflow assertion with dram_req_ready low
     - no cap on refill grants awaiting acceptance
     - at most 8 per port, request queue of 16 per lane
   * - a flow with twice the weight got an equal share
     - V passed an in-flight flow's tag and the flow restarted at V
     - lag window; the lagging flow keeps its tag and goes to the head of V's bucket
   * - enqueue lanes refused 8 to 25% of words under the sustained workload
     - an old tail read from the bucket macro blocked enqueue reads on all four banks
     - block only its own bank
   * - 1,400 core cycles/s in simulation
     - one clock gate per queue entry
     - one clock gate per queue structure

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passing
     - sustained workload, lowest port
   * - first drop
     - 2 of 10
     - 174 M cells/s
   * - top with 16 credits
     - 6 of 10
     - 390.6 M cells/s, backlog falling
   * - commit 73b735c
     - 9 of 10
     - 390.625 M cells/s, backlog held

The run still failing at 73b735c is test=order, listed in
``signoff/pending``.

Fairness miss in test=order
---------------------------

The fairness check of port 6 (16 weighted flows, one at the increment clamp,
random cell lengths of 1 to 128 bytes, MAC at half rate, refill latency 4)
prints the 40 errors that the bench shows at most. The first is flows 44 and
413 at 105.4% of the bound (spread 69,376 against 65,792 units), and the
worst the test reports is 131.4% (flows 249 and 290, 79,104 against
60,160). The RTL was traced with temporary prints in a scratch copy. Every
grant, insert window and bucket in the trace follows the specification.
One case is not written down there: an activated flow whose start S = V is
passed by V before its insert goes to the head of V's bucket by the lag
rule, as flow 413 did at cycle 3506.

Every pair over the bound spans a time in which one of its two flows held no
cell in the partition. The feeder tops each flow up to six cells, counted
like the scoreboard's backlog from enqueue to departure at the MAC. At half
drain rate up to 16 granted cells wait in the release path, so a flow whose
cells have all been granted has a count of 0 while the bench still counts
six. The release leaves the flow idle, and its next enqueue activates it by
the Activation rule: a tag behind V is outside the forward window, so the
flow restarts at V and its lag is dropped. The flow was therefore not
backlogged in the sense of the Fairness section.

The first error comes from flow 413. Cycles are core cycles at the grant,
tags and V are in units.

.. list-table::
   :header-rows: 1

   * - cycle
     - flow
     - event
     - tags and V
   * - 3064
     - 413
     - grant
     - S = 296,960, F' = 327,680, 29,184 ahead of flow 44 (lowest point of the pair)
   * - 3386
     - 413
     - grant, 15-byte cell
     - S = 373,760, F' = 377,600
   * - 3396
     - 413
     - reinsertion, lag window
     - V = 379,904 has passed F' by 2,304, head of V's bucket
   * - 3398
     - 413
     - grant, 1-byte cell
     - S = 377,600 (kept), F' = 377,856
   * - 3408 to 3440
     - 413
     - three reinsertions in the lag window, lag 3,072, 1,024 and 256
     -
   * - 3460
     - 413
     - grant of its last cell
     - F' = 393,216
   * - 3469
     - 413
     - release with count 0, flow idle
     - the six cells granted since 3386 still wait for the MAC
   * - 3490
     - 44
     - grant
     - V = 400,384, S = 401,152, F' = 433,408, 40,192 ahead of flow 413 (highest point)
   * - 3503
     - 413
     - activation
     - F = 393,216 is 11,264 behind V = 404,480, so S = V

The spread is 40,192 + 29,184 = 69,376 units. Over the window the 16 flows
went idle 80 times, and 27 activations dropped 125,952 units of lag in all
(11,776 at most). When the pair differences are taken only over intervals
in which neither flow went idle, no pair of the 120 exceeds the bound and
the worst is 98.5%.

Flow 413 ran empty because it was catching up a lag. After the grant at
3386, V advanced 6,144 units in the 10 cycles before the reinsertion
against an increment of 3,840, and after the grant at 3398, 1,024 against
256. To keep pace the flow needed a grant every 3.1 and 1.25 slots, beyond
the limit of one every five to six slots. It was then granted at that limit,
six cells in 74 cycles, faster than the feeder saw its cells leave.

A deeper feed target for port 6, set in a scratch copy of the bench, shows
the remaining margin. At 10 cells and more no flow went idle in the window.

.. list-table::
   :header-rows: 1

   * - feed target
     - reinsertions in the lag window
     - worst spread
   * - 6 (the test)
     - 149 of 1,626
     - 131.4%
   * - 10
     - 141 of 1,657
     - 103.0%, flows 413 and 536
   * - 16
     - 178 of 1,719
     - 97.1%
   * - 24
     - 160 of 1,761
     - 98.6%

At target 10 the lag alone breaks the bound. Flow 536 was granted a 7-byte
cell (increment 1,792) at cycle 4072, V advanced 6,144 units before its
reinsertion, and it came back 4,096 units behind V. The lag window kept the
credit, but until the flow caught up, flow 413's tag stood 37,632 units ahead
of it. The spread reached 69,120 against 67,072.

The stated bound therefore needs each increment to cover V's advance
during its flow's grant-to-reinsertion time, that is, the flow must ask for
at most one grant every five to six slots at every cell and not only on
average. In this test V advanced 961 units per grant (229 per core cycle),
up to about 5,800 units in 12 cycles of back-to-back grants, so cells shorter
than about 22 bytes at inverse weight 256 and 45 bytes at 128 ask for more.
The average shares are far below the limit (about 5.7% of the grants, or
11 M cells/s, for a flow at 256). With the limit read as an average, the
argument of the bound gives inc_max_i + inc_max_j + 2 x 1024 + lag_i + lag_j,
where lag is the largest distance by which V has passed the flow's tag at a
reinsertion, at most one calendar turn. A flow's tag is never more than its
increment plus one bucket ahead of V, because it was granted from V's bucket
or behind it. While the flow holds cells its tag is never more than its lag
behind V, because a lagging flow goes to the head of V's bucket and V cannot
move on before that flow is granted. The specification states neither form
yet.

Two things are left for the bench. Its backlog counts a cell until it leaves
the MAC, while the partition stops counting it at the grant, so the feed and
the "ran empty" test of the fairness check do not see an idle flow. And a
test of the bound with cells of a few bytes needs either the per-cell
condition above or the lag term in the specification.
