Top run 13
==========

Run 13 takes top run 12's placement (same synthesis, floorplan, grid and
placement, reused by ``make -o``) through a new clock stage, the
global-route stage and the route stage, with early views of partition run
15 (written from its clock-tree database, ``ABSTRACT_SOURCE=clock_tree``;
the LEF is byte for byte run 12's). It ran by ``make`` in a separate
checkout under ``/var/cache/suwannee`` on 10 threads from the clock build
on, with the scripts of commit 5fc723c from the clock build on.

Clock stage
-----------

The first clock stage of this run (commit 2005d73) was thrown away for two
faults that it showed:

* The tree builder left 25 registers without a clock: the port clocks'
  stray registers, moved onto one point ahead of the tree. Each now gets
  a spot of its own, and the build stage stops on any register without a
  clock (commit d77db6a). That stop was run on the faulty database, where
  it fails with 25 registers, and on run 12's, where it passes.
* Each zone branch ended at its path's last buffer, up to 200 um short of
  the zone's centre, so the zone net ran the rest of the way on no trunk
  rule: 233.7 ps at FF through one such net on the placement estimate. A
  zone along the whole channel between the east rows reached refill lane
  1's response registers through a leaf with 257 ps of clock slew at FF,
  and those registers came 90 ps after the flop mean. Each branch now ends
  with a buffer at the zone's centre, and zones longer than 120 um are
  split into pieces of equal length (25 zones in place of 14; commits
  238779c and 5fc723c). Equal lengths can leave a piece nearly empty: the
  east end of the channel between the east rows became a zone of 2 clock
  pins on a branch of 4 buffers, since the split comes after small zones
  are merged.

``make check-clock-suwannee_tm DB=<clock-tree database>`` (late arrivals,
placement estimate with the trunk's rule) against the first clock stage
and run 12:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - run 13
     - run 13, first clock stage
     - run 12
   * - core_clk insertion
     - 620.2 ps
     - 651.6 ps
     - 701.0 ps
   * - core_clk skew
     - 132.2 ps (488.0 to 620.2 ps)
     - 160.5 ps
     - 147.3 ps
   * - top registers, 1st and 99th percentile
     - 482.4 and 614.5 ps
     - 492.2 and 631.6 ps
     - 532.2 and 679.1 ps
   * - top registers over 600 ps
     - 1,471 of 16,367
     - 2,783
     - not counted
   * - partition pins apart
     - 13.2 ps, PASS
     - 18.6 ps, PASS
     - 14.7 ps, PASS
   * - port clocks, registers from their mean
     - 0.3 to 1.5 ps, PASS
     - 0.3 to 1.5 ps (25 registers unclocked)
     - up to 156.1 ps
   * - apb_clk skew
     - 146.3 ps
     - 146.6 ps
     - 131.3 ps

The head bank clocks arrive 34.9 to 40.8 ps before the flop mean (planned
-40 ps). The balancing stage moved 4 leaves and 6 clock gates whose
registers arrived over 30 ps from the mean (first clock stage: 24 and 15).
Insertion still misses 600 ps: the partition pins arrive at 267 to 281 ps
(mean of early and late) and the zones aim at the partitions' mean flop
arrival 256 ps behind them, so the top's registers sit around 573 ps late
with a spread of about 65 ps from the 5th to the 99th percentile. The
trunk's repeaters are already the fastest that keep the clock slew limit
(``runs/suwannee_tm-trunk-repeaters.rst``). ``apb_clk``'s registers lie in
two groups, at the west edge and beside the column, and its skew is open.

Timing and hold
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
   * - clock build
     - 186 s
     - 
     - 
   * - clock balance and setup repair
     - 1,448 s
     - -72.36 ps (TNS -4.21 ns)
     - -159.00 ps before hold repair
   * - global-route stage (placement estimate)
     - 308 s
     - -101.66 ps (TNS -3.94 ns)
     - 
   * - route stage: hold repair (SS and FF, placement estimate)
     - 
     - 
     - functional mode -161.55 to -37.23 ps (7,905 buffers, 6,637
       endpoints), then shift mode -45.71 to +15.00 ps (623 buffers)
   * - route stage: global route
     - 
     - -116.76 ps (global-route parasitics, TNS -9.00 ns)
     - -88.86 ps

The route stage's global route leaves 44 tracks of overflow (M4 and M6,
run 12's probe: 5) over 1,788,871 um of wire. The worst hold endpoints
after repair are refill lane 3's response registers, whose inputs come
from the DRAM pins with no minimum input delay while their clock arrives
late.

Detailed route
--------------

The route stage reached the detailed route at 16:22 and was held there
while partition run 15's routed ECO used 30 GB, then ran on 10 threads
to 10% of the router's first pass (1,248 violations, 31.7 GB). With the
partition's sign-off run beside it the machine ran out of memory, so that
route was stopped, and it was started again at 18:00 from the stage's
filled database (``ROUTE_FROM_FILL=1``) on 14 threads, to run to the
router's own end. That second route reached 60% of its first pass with
17,248 violations after 29 minutes at 30.5 GB, and was then killed for
memory (35.1 GB) by a clean-clone CI dry run started beside it. It was
started a third time from the filled database at 18:58, too late to finish
in that working session.

A fourth start from the filled database ran alone on the machine on 14
threads (``ROUTE_FROM_FILL=1``, scripts of commit 5fc723c):

.. list-table::
   :header-rows: 1

   * - router pass
     - time
     - violations
     - memory
   * - iteration 0
     - 64 min
     - 35,858 (M2 end-of-line keep-outs 9,283, M2 rechecks 3,971, M3
       metal spacing 1,962, M2 shorts 1,901)
     - 37.8 GB peak
   * - iteration 1, to 60%
     - 45 min
     - 18,103
     - 38.0 GB

Run 11's first two passes left 26,458 and 4,768 violations, and the
partition's route fell to 5,571 after its second pass; this route left
twice as many after its first pass as run 11's and was still at half of its
start midway through the second. At that rate it would not have finished in
the working session, and a route left unfinished gives nothing to the next
stage, so it was stopped at 21:18. The route stage had also started it
against the rule of judging the global route first: 44 tracks of overflow,
all in the channel between the east partition rows, and setup at -116.8 ps
on global-route parasitics. Run 13 has no routed database, final views or
sign-off run. Top run 14 takes the same placement with the scan chains
reordered before hold repair, and stops after fill to be judged at global
route.
