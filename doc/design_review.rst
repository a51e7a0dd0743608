Suwannee-TM design review
=========================

The plan was reviewed against the requirements before design work began.
The reviewers worked concrete cases through it and reported only faults
that they could show. Rows R1 to R9 come from that review. Rows C1 to C6
come from a second review of the plan by reading, in which nothing was run,
and each of its six cases held. The fixes are part of the specification,
and each row names the testbench run (``test=NAME``), model or flow check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A backlogged flow has cells A and B cached and C and D in DRAM. If a
       refill names the cached cell after the departing one, the departure
       of A costs a read of A, a second read of B to form the request and a
       write of the response: three head-bank accesses against two per slot,
       267 M cells/s. When B leaves before C returns, nothing cached is left
       to name, so refills serialize.
     - high
     - The request names the departing cell and the buffer manager returns
       the cell two links after it. The request carries the port bit, the
       local flow and the freed slot, and the response echoes them. The bank
       sees one read and one write per departure, two refills can be in
       flight per flow, and no tag table is needed.
     - ``make model`` (head-cell protocol), ``test=workload``, ``test=order``
   * - R2
     - Without a write mask, every partial update is a read and a write, so
       the descriptor banks need eight accesses per departure when refill
       reports touch the banks (97.7% of four banks). With the bank taken
       from f[1:0], flows 0, 4, 8 and so on all fall into bank 0 and the
       port drops to about 100 M cells/s.
     - high
     - Slot state lives in flops, the bank is an XOR fold of the flow
       number, reads come before writes and enqueues come last. The
       specification gives the budget and the rate when all flows share one
       bank. C2 later raised the budget to seven accesses.
     - ``make model`` (performance model), ``test=onebank``, ``test=workload``
   * - R3
     - With one flow per occupied bucket, each grant waits for the
       find-first, the update of V and a bucket-macro read before the next
       head is known: one grant every three to four cycles, 200 to 267 M
       cells/s.
     - high
     - The select runs up to two buckets ahead of the one being served and
       their heads are prefetched into registers.
     - ``test=bucket``
   * - R4
     - A grant reads count 1 at cycle 0, an enqueue reads 1 and writes 2 at
       cycle 2, and the reinsertion writes 0 from its cycle-0 copy at cycle
       10. The new cell is stranded.
     - high
     - A table of the flows between grant and reinsertion is compared by
       flow, enqueues to those flows merge into it, and the reinsertion
       decides from the merged count.
     - ``make model`` (pipeline), ``test=reinsert``
   * - R5
     - V advances during a reinsertion and while a flow is parked, so F'
       can fall behind V's bucket and the flow waits a whole calendar turn.
       A bucket number taken from the bits of V skips buckets at the wrap
       when there are 192 buckets, and a flow idle for half the tag range
       compares wrongly.
     - medium
     - Every insert uses V at insert time, and V's bucket is kept in its
       own counter. A tag ahead of V within the window goes to its bucket, a
       tag that V passed by less than one calendar turn goes to the head of
       V's bucket and keeps its credit, and any other tag starts at V. The
       effect of a long idle time is bounded to one calendar turn.
     - RTL assertion that no insert lands behind V, in every run;
       ``test=order`` (a flow left idle across the tag wrap)
   * - R6
     - A core reset clears the departure FIFO's write pointer while the
       port side keeps its read pointer, and the port sends 27 stale
       departures. An APB reset alone replays stale commands and returns
       stale read data.
     - high
     - Either side's reset clears both sides of every two-clock FIFO
       through a synchronized handshake. Each side stays closed until both
       are out of reset, and flushed words are counted. An APB access
       during a core reset ends with ``pslverr``.
     - ``test=resets``, ``test=minreset``, ``test=apb``
   * - R7
     - After a core reset the descriptor rows keep their counts (and hold
       unknown values after power-up), so flows are never activated again.
       Refill responses from before the reset arrive after it, and credits
       are lost.
     - high
     - Every core reset is followed by an init sweep of all rows with the
       lanes held off. The buffer manager's responder shares
       ``core_rst_n``, and the top returns response credits only after the
       sweep. Reset lengths and the init time are specified.
     - ``test=resets``, ``test=minreset``, four-state simulation
   * - R8
     - The boundary registers and the trunk and port buffers sit in
       channels without rails, and the head-cell banks' horizontal M4
       supply pins have no M5 to connect to.
     - high
     - Rails run in every top cell row, channels included, with M5 straps
       over the head-cell banks and in every channel, joined to M6 and up.
     - flow check for unconnected supplies at placement; signoff grid and IR checks
   * - R9
     - Partitions 86 um wide with a 200 um column and six 12 um channels
       give a die of 616 x 298 um, which is not 2:1.
     - medium
     - Partitions of about 84 x 134 um give a die of about 608 x 304 um.
       The die is now derived from the partition's outline, which is made
       49.47 um taller than wide so that the die is 2:1 with any cell count.
     - floorplan check
   * - C1
     - Flow f holds A, B and C. The departure of A asks for C by naming A,
       but the request waits on ``dram_req_ready`` while A leaves on its
       port. The buffer manager frees A and gives it to another flow, which
       rewrites A's link. When the request is finally taken, the walk ends
       in the other flow's list and a wrong cell is cached and sent.
     - high
     - A departure that asked for a refill is released to its port only
       after its request has been taken. The buffer manager resolves the
       walk at acceptance and frees no cell that an accepted, unanswered
       request needs.
     - ``test=weights`` (request held by ``dram_req_ready``), ``make model`` (head-cell protocol with buffer reuse)
   * - C2
     - A flow whose head is in slot 1 gets slot 0's refill and must not be
       inserted. A parked flow gets slot 1's refill and then slot 0's, and
       must be inserted on the second. The slot-valid flops look the same
       in both cases. Deciding also needs the head bit and F from the bank,
       which raises the budget to seven or eight accesses per departure.
     - high
     - Each flow has a pending-refill mark per slot, a parked flag and the
       parked slot in flops. A parked flow's refill reads its row once. The
       start tag is derived from V at grant and not written on insert, so
       the budget is seven accesses.
     - ``make model`` (pipeline and performance), ``test=workload``, ``test=order``
   * - C3
     - Bucket 10 is served and 12 and 14 are prefetched. An insert into
       empty bucket 11 flushes the prefetch, which costs two extra reads.
       With one such flush every ten grants the bucket macro needs 859 M
       accesses/s of its 800 M.
     - medium
     - A newly occupied bucket between the current and a prefetched one
       goes straight into the prefetch registers and displaces the farthest
       bucket, which is written back if changed. The budget stays at two
       accesses per departure.
     - ``test=bucket``, ``test=weights`` (a heavier flow reinserted between
       the current and a prefetched bucket), ``make model`` (performance)
   * - C4
     - With 256 buckets, a flow at 10.8 bucket widths with a clamped
       increment of 254.9 widths gets F' = 265.7 while V is still at 10.
       That is outside the 255-width window, so the tag is taken as stale
       and the flow is served again at once. Low-weight flows get about
       twice their share.
     - medium
     - The increment is clamped below ``CAL_BUCKETS`` - 2 bucket widths, so
       a tag that starts in V's bucket stays inside the window.
     - ``test=order`` (fairness bound with a flow at the clamp)
   * - C5
     - The planned head-cell protocol model uses two-cell queues. A refill
       needs a flow of three cells and two refills in flight need four, so
       the model never sends a request, parks a flow or uses a credit.
     - medium
     - The model holds at least four cells for one flow, lets responses
       come in any permitted order and shows by cover checks that two
       outstanding refills, a parked flow and a response after the second
       departure are reached.
     - ``make model``
   * - C6
     - Flow 5 is granted at cycle 0 with its old inverse weight. A weight
       write at cycle 4 rewrites its row, and the reinsertion at cycle 11
       writes back the whole row with the old weight. The write completed
       without error and is lost.
     - medium
     - Weight writes pass the descriptor arbiter like enqueues and merge
       into the flow's in-flight entry.
     - ``test=weights``, ``make model`` (pipeline)

The implementation was read again after top run 11, from its records,
pictures, floorplan, clock trunk and constraint scripts. Rows I1 to I10
come from that reading; nothing was run for it. Each row names the run or
check that covers the fix, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - I1
     - The top's register tree starts at the southwest pin and spans the
       whole die: 908.4 ps of insertion, 203.7 ps of skew and the partition
       pins 48.3 ps apart.
     - high
     - A BUFx16f trunk every 200 um to a tap in the column and on to each
       partition pin, and 14 zones of the top's registers, each driven from
       the tap and built as trees of their own.
     - clock trial 8 (``runs/suwannee_tm-clock-trunk.rst``), pins 13.7 ps
       apart; insertion and skew still open
   * - I2
     - The plan's double-width trunk rule is not legal on M6 and M7, whose
       width tables allow 0.032 um and then 0.16 um.
     - medium
     - A 0.16 um rule at 0.072 um spacing. The global router stops on any
       rule (GRT-0228), so the rule goes on the trunk's long nets before
       detailed routing.
     - not yet routed
   * - I3
     - The partition's own tree takes 328.8 ps against the 200 ps planned,
       so the partitions' latest flops lie near 619 ps with the new trunk.
     - high
     - The partition's tree is to be designed at its next build.
     - open
   * - I4
     - The top's cells pack around the head banks, and refill lane 3 and
       head slices 6 and 7 stand scattered in the channel between the east
       partition rows, where the route fails most and the gated trees are
       long.
     - high
     - Placement by the data flow that the specification gives.
     - open
   * - I5
     - Static IR drop at the top reads 6.27% on VDD, built up along the
       partitions' 0.12 um M5 supply pins.
     - high
     - Centre pairs of M6 and M8 straps along each partition row's pins,
       and M7 pairs every 10.8 um.
     - flow estimate 6.98 mV (``runs/suwannee_tm-ir-drop.rst``); sign-off
       not run
   * - I6
     - The top repairs no hold after routing, and the threshold-voltage ECO
       may swap the BUFx2 cells that hold repair placed.
     - medium
     - Not yet done.
     - open
   * - I7
     - Flat timing listed only each clock's worst endpoint, so a miss inside
       a partition behind the top's worst was not shown.
     - medium
     - Flat timing reports the worst endpoints of each partition copy and
       counts a miss there.
     - ``make flat-timing``: -2.2 ps inside u_port0 at SS (run 11 with
       partition run 13)
   * - I8
     - The partition signs off with 0.025 ps of setup and 0.124 ps of hold,
       and its routed ECO stops with DRT-1231.
     - medium
     - The ECO repairs setup to 5 ps. The DRT-1231 cause is the route
       stage's wires over M2 pin strips across global-route cell lines, and
       the routed ECO reroutes those nets.
     - ``runs/port_sched-eco-route-drt1231.rst``; the routed ECO stays off
       until a route finishes with it
   * - I9
     - The fairness bound claimed that the lag window keeps every lag, but
       a flow whose lag passes one turn restarts at V and loses it.
     - low
     - The bound is stated for intervals in which no tag goes stale.
     - ``test=order`` (full-rate drain)
   * - I10
     - Both levels synthesize to about three times their planned cell
       counts.
     - low
     - The planned sizes are corrected to the frozen RTL, with their cause.
     - synthesis of both levels

Rows I11 to I17 come from the clock, route and ECO stages of top run 13 and
partition run 15, and from the probes read beside them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - I11
     - The odd ports' departure registers arrive 70 to 156 ps apart. The
       tree builder rooted each port clock's register tree halfway to the
       partition pin in the other row, and the placer put each port's
       reset synchronizer and credit registers beside that partition.
     - medium
     - Each port clock drives its registers and its partition pin through
       chains of their own, and a port's registers farther than 30 um from
       their group are brought to it before the tree is built.
     - top run 13, check-clock at the clock-tree stage: every port clock's
       registers within 1.5 ps of their mean
   * - I12
     - A zone branch's last buffer stood up to 200 um short of the zone's
       centre, and the zone net from there (no trunk rule) took 234 ps at FF
       on the placement estimate; a zone along a whole channel reached the
       refill lanes' response registers with 257 ps of clock slew.
     - high
     - Each zone branch ends with a buffer at the zone's centre, and zones
       longer than 120 um are split into pieces of equal length.
     - top run 13 (second clock stage)
   * - I13
     - Registers moved onto one point before the tree came out of the tree
       builder without a clock (25 on run 13's first clock stage).
     - high
     - Each moved register gets its own spot, and the clock build stage
       stops on any register without a clock.
     - the stop condition, run on the first clock stage's database (fails,
       25 registers) and on run 12's (passes)
   * - I14
     - The trunk's parasitic estimate stopped every session with both
       corners loaded, since a partition pin has a Liberty pin in each
       view (STA-2201 in the top's route stage).
     - high
     - The estimate takes the first Liberty pin.
     - top run 13's route stage
   * - I15
     - Partition run 15's route left hold at -10.0 ps in both modes, which
       the threshold-voltage swaps can only keep.
     - high
     - The routed ECO, off since run 12, repairs hold and slew on the
       routed database; the swaps before it may lose up to 10 ps of hold.
     - partition run 15's routed ECO stage
   * - I16
     - The scan chains are stitched by placement before the clock tree, so
       neighbouring flops on a chain sit on leaves up to 160 ps apart. On
       the global-route database of run 13's first clock stage, 3,378 of
       the 4,602 hold violators at SS and FF are scan inputs (down to
       -241.5 ps), which hold repair fills with delay cells.
     - medium
     - The route stage reorders the top's chains by clock arrival before
       hold repair (``flow/scan_reorder.tcl``, ``scan_reorder`` in the
       top's route settings): scan-input hold misses on that database fell
       from 714 to 45 at SS and from 3,154 to 829 at FF. No top route stage
       has run with it yet, so the hold cells that it saves are not known.
     - prototype run on top run 13's global-route database; chain check
       and its fault case
   * - I17
     - Run 12's global-route reading of -884.6 ps came from a probe session
       that read the constraints before the clocks were propagated, so the
       port budgets had no reference pin. Read after the tree, the same
       global route gives -181.0 ps against -93.5 ps on the placement
       estimate, still a gap of 88 ps that setup repair on the placement
       estimate does not see.
     - medium
     - The probe is corrected; the gap is open.
     - probe on run 12's global-route database
   * - I18
     - Partition run 15's sign-off read 43 pins over the 320 ps slew limit,
       all loads of one BUFx24 net with 104 AND3 gates (net13215). The
       routed ECO's repair_design found it on the extracted wires (362 ps)
       but rebuffered it by its placement estimate (138 ps) and left it.
     - high
     - The routed ECO splits each net of 16 loads or more over 288 ps on
       the extracted wires into groups of about 24 loads by place, each
       driven by a buffer at its centre (``flow/slew_split.tcl``). On run
       15's ECO database the net gets five buffers and 48 ps at its worst
       load.
     - partition run 16
   * - I19
     - The hand-off's constraints were the project's SDC script, which
       sources a sign-off helper to count port delays from the mean clock
       arrival and reads the mode from the environment.
     - medium
     - ``make handoff`` writes each level's constraints flat for each mode
       from the final database (``flow/write_sdc.tcl``).
     - tried on partition run 15's final database
   * - I20
     - Every global route of the top overflows in the channel between the
       east partition rows (run 13: 44 tracks, run 14: 71), where about
       4,200 of the top's cells stand with only M1 to M5 below the
       partitions' M6 and M7. Run 13's detailed route from such a global
       route left 35,858 violations after its first pass.
     - high
     - Global placement blocks that channel and opens it again once the
       cells are placed (``row_channel_blocked``): 49 cells there after
       global placement against 4,216.
     - top run 15 (global placement; not routed)
   * - I21
     - The route stage went on to a detailed route whatever its global
       route left (run 13: 44 tracks of overflow, setup -116.8 ps).
     - medium
     - ``ROUTE_STOP_AT_FILL=1`` ends the stage after fill, so that the
       global route is judged before a detailed route is started.
     - top runs 14 and 15
   * - I22
     - The partition's designed clock tree puts ``u_desc2``'s SRAM clock
       1.9 ps ahead of the flop mean at SS, against the planned 40 ps
       with 25 ps allowed; every slack at the scheduled elements is
       positive.
     - medium
     - Open: the partition's clock tree must be built and routed again.
     - partition run 16, ``make offset-table-port_sched``
