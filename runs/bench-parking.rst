Testbench: parked flows and two mutant catches
==============================================

The bench's tag model bounds the virtual time V of a tracked port from the
departures it sees, and the fairness check takes its lag terms from that
bound. The run ``+test=order +seed=1 +fair_latency=30``, which answers port
6's refill requests 30 cycles after they are taken so that flows park,
failed with 40 errors shown, the first at core cycle 3027:

.. code-block:: text

   ERROR  [3784000 core 3027] port 6: tag model has no start tag for flow 167 at grant 24 (range 22016 to 21503)
   ERROR  [3784000 core 3027] port 6: tag model bounds V at grant 24 from above by 20480, below its lower bound 21504

Cause
-----

The RTL was traced on port 6 with prints in a scratch copy. Over the run's
2,795 grants each departure was released exactly 9 cycles after its grant,
each response reached the partition's slot state 3 cycles after
``dram_rsp3``, and 1,048 releases parked their flow. Flows 372, 126 and 249,
granted at cycles 2962 to 2966 (grants 16 to 18), parked at their releases
at 2971, 2973 and 2975 and were inserted again at 2994, 2982 and 2990. The
model took every flow granted seven or more grants earlier as back in the
calendar and bounded V by the lowest such tag, so at grant 24 it counted
flows that were still parked, and its bound fell below V. The same
assumption raised the lower bound of a flow's start tag where V had passed
it while it was parked. The RTL followed the specification in every grant,
park and insert of the trace.

The specification did not give the timing that tells a park from the pins,
and it now does (Flow state): a response is accepted 3 cycles after
``dram_rsp{i}``, a departure is released 9 to 13 cycles after its grant,
and ``grant_valid`` leaves 2 cycles after the grant, so a flow never parks
if the answer for its new head slot was taken no later than 6 cycles after
the grant. When a parked flow is inserted again depends on the other
traffic and is not stated.

A scratch model from an earlier session passed the mix and failed with seed
2 and random request readiness at grant 25. Its code takes a release as no
earlier than the moment its own refill request was taken, but only the
departure's push into the departure FIFO waits for that, not the release
that parks the flow (``release_fire`` in the RTL). That model was read, not
run again.

Fix
---

At every departure the model bounds the grant's cycle from below: one slot
after the previous grant, after the departure 36 grants earlier left the
pins (the departure path's capacity), and no earlier than 2 cycles after the
head cell's own answer. The grant may have parked the flow unless the answer
for the new head cell was taken at most 6 cycles after that bound. Such a
flow is out of the calendar for the model until its next grant: it no longer
bounds V, its next grant may follow any earlier move of V, and its start tag
is not raised. The fairness check still ends an interval only where a flow
may have run empty, since a parked flow keeps its tag and its wait shows in
its lag term; the specification's fairness section now says so.

The run ``order`` now answers lane 3 30 cycles after the request for the
first two idle probes and 4 cycles after it for the third, each its own
fairness window, and fails if the first sees fewer than 100 possible parks.
Up to the third probe this is the stimulus of the failing mix, and the
previous model fails this run with 950 errors from grant 24 on (scratch
build of the committed bench with the earlier scoreboard).

.. list-table:: Runs of ``order`` on the RTL (scratch builds of the bench)
   :header-rows: 1

   * - run
     - result
     - pair checks, parked window / other
     - worst spread
     - grants that may have parked in the first window
   * - ``+seed=1`` (the listed run)
     - pass
     - 9,540 / 16,845
     - 97.6%
     - 353
   * - ``+seed=1 +fair_latency=30``
     - pass
     - 9,540 / 16,605
     - 97.6%
     - 353
   * - ``+seed=2 +fair_latency=30``
     - pass
     - 9,720 / 16,590
     - 98.0%
     - 368
   * - ``+seed=2 +fair_latency=30 +park_ready_pct=60``
     - pass
     - 9,585 / 17,490
     - 96.1%
     - 391
   * - ``+seed=3 +park_ready_pct=60``
     - pass
     - 9,945 / 17,130
     - 95.4%
     - 402
   * - ``+seed=4 +park_ready_pct=50``
     - pass
     - 9,075 / 17,430
     - 96.8%
     - 391

On the traced RTL every actual park was flagged (1,011 of 1,011 in the mix,
237 of 237 in the listed run), and the lower bound of the grant's cycle never
passed the grant (3 cycles below it at the closest). The bound is loose: in
the listed run 1,153 grants were flagged for 237 parks, and with answers 50
or 60 cycles after the request the bound on V grows so far that the worst
spread falls to 5% of the bound, which passes but checks little. Ending the
fairness intervals at possible parks was tried and dropped, because with
refill latency 6 in ``corners`` nearly every grant is flagged and that run's
check fell from 6,811 pair checks to 3.

Hold-off at the limit
---------------------

Partition mutant 22 (``rd_clear_done`` inverted in the departure FIFO) ends
the read side's reset handshake one port edge early. In ``minreset``,
``resets``, ``workload`` and ``order`` with that mutant nothing else
failed. The interface states the hold-off exactly, and the
MAC model fails a word before the tenth port edge, but only a word that is
waiting when the port may first send shows it. ``minreset`` and ``resets``
now fail unless some reset of every port is followed by a word at exactly
the tenth edge. On the RTL that happens 2 or 3 times per port in each run.
With mutant 22 on ``u_port0`` in a scratch copy of the RTL, ``minreset``
fails with three words at the ninth edge, and ``resets`` with two and the
new check on port 0.

Mutant 7 of the top
-------------------

Top mutant 7 ties ``lookup_valid && entry_valid`` to 1 for entry 13 of
refill lane 1 and port 3. An accepted answer there that matches port 3's
last grant is then taken as matched by a grant and freed without being
written, so the flow later sends a stale cell. The rules it breaks are
stated in the interface (no fill is lost, the departure carries the cell
its grant named, a refill request names the departing cell), and the
scoreboard and the buffer manager model check them at every departure and
request; with the mutant in a scratch copy of the RTL ``weights`` fails from
core cycle 3400. The entry a response takes is the lane's lowest free one,
which the pins do not show, so no stated rule can steer an answer into entry
13. Traced in a scratch copy, the answer that matches port 3's last grant
took entry 13 in 9 of the 14 held bursts of ``weights`` (entries 10 and 11
in the others). Sweeping its place through the burst instead of keeping it
at 17 spread it over entries 4 to 14 but hit entry 13 at most 4 times, so
the run is unchanged.

Bench length
------------

All runs together take 167,102 core cycles (167,110 before).

Mutant draws
------------

Both draws were run at commit 66e78cb with ``signoff run signoff/<level>.toml
--only lock,design,bench,mutants -j 4``, each in its own output folder.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all
     - control logic
     - run that caught 7 or 22
   * - suwannee_tm
     - 24 of 24 items
     - 28 of 30 (survivors 15, 23)
     - 19 of 20 (survivor 95)
     - 7: ``weights``, from core cycle 3400
   * - port_sched
     - 16 of 16 items
     - 29 of 30 (survivor 9)
     - 18 of 20 (survivors 105, 107); 104 caught by ``fastrefill``
     - 22: ``minreset``, port edge 9 on ports 0 and 1

The survivors are those of the earlier draws. The top's bench runs read 36.5 s
of wall time in all (35.9 s of CPU) on a machine at load 17, and sign-off
printed no note on their length. ``signoff run signoff/suwannee_tm.toml
--only lock,design,coverage`` at the same commit passes with 100% of 1,419
lines and 510 of 511 branches (the ``else`` at ``register_block.sv:121``,
uncovered before too). ``make bench`` (into a scratch build folder) passes
12 of 12 runs in 49.3 s at load 12 to 17. Gate-level runs and ``make test``
were not run.
