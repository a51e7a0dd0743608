Top run 10
==========

Run 10 starts from run 9's placed database (frozen RTL, commit 3eb8c54)
and runs the clock tree, global-route and route stages by hand with the
commands that ``make`` gives, in a folder of its own, on 4 threads (6 for
the route stage), with partition run 11's final views (``port_sched.lef``
and the three Liberty views, each corner written in a session of its own).
The route stage was stopped once ``fill.odb`` was written, before detailed
routing, since the partition's routed ECO held the memory. Scripts: commit
f437a5a.

Clock tree
----------

After the repair chains are moved (the same eight moves as trial 9b), the
stage now also moves the leaf buffers of the ungated tree whose registers
arrive more than 40 ps from the flop mean, either way, by the same
estimate and measurement. On this placement 21 leaves were found, 17 moved
to within 0.5 to 31.5 ps of the mean and 4 were kept (43.6 to 46.1 ps,
no better tap within the tries). The eight head banks hang at -7.2 to
-68.7 ps from the mean of 814.8 ps (u_head4 at -7.2, u_head7 at -68.7;
the planned offset is -40 ps).

Global-route stage
------------------

On this database the stage's slew repair (1,181 buffers in 740 nets) took
setup from -84.1 ps to -178.7 ps. The repair places a buffer along the
net, which for a net that crosses a partition is over the partition, and
the legaliser then moves it into a channel, up to 70.1 um away. The stage
now legalises the repair's buffers, estimates again and repairs setup
(``groute_setup_iterations`` at the top), and legalises once more:

.. list-table::
   :header-rows: 1

   * - global-route stage
     - setup WNS
     - setup TNS
   * - slew repair only
     - -178.7 ps
     - -8.30 ns
   * - setup repair before legalising
     - -178.7 ps (-39.2 ps before legalising)
     - -4.51 ns
   * - setup repair on stale estimates after legalising
     - -113.6 ps
     - -4.39 ns
   * - legalise, estimate, setup repair, legalise (kept)
     - -62.1 ps
     - -2.90 ns

The worst paths left run from ``dram_req*_ready`` to the DRAM request
registers: the input counts 625 ps of the period from the mean clock
arrival and reaches the register through 530 ps of wire and logic from the
east pins.

Route stage
-----------

Hold repair in the functional mode found 8,683 endpoints from -172.9 ps
(TNS -259.0 ns, both corners loaded) and stopped at -67.0 ps (RSZ-0064);
shift mode found 269 endpoints from -83.5 ps and met the margin. The
repair's tables count 581 and 1,099 buffers, but the filled database holds
14,565 hold cells (13,441 HB4xp67 and 1,124 BUFx2), 1,453.7 um2 or 9.33% of
the top's cell area against 8% (``make check-hold-buffers-suwannee_tm``
with ``DB`` set to the filled database; run 7 read 7.36%). SLVT is 10.7% of
cells and utilization 75.9% (``make check-cells-suwannee_tm``, same
database). Global routing then ended with no overflow
after two series of extra iterations, in 9 minutes: the top now holds no
M6 back (``routing_layer_adjustments``), where run 9 left 322 cells of
capacity 3 one wire over on M6 above the east partitions.

.. list-table::
   :header-rows: 1

   * - after global routing
     - run 9
     - run 10
   * - overflow
     - 322 cells (M6)
     - none
   * - setup WNS, TNS (SS)
     - -255.3 ps, -36.4 ns
     - -175.4 ps, -15.1 ns
   * - hold WNS
     - -43.5 ps
     - -54.6 ps
   * - usage M2 to M7
     - not kept
     - 18.0%, 25.2%, 8.9%, 13.2%, 6.5%, 1.6%

Why the response inputs fail hold
---------------------------------

The worst hold endpoint is still a refill lane's response register at the
east edge (``g_refill[3].u_lane.rsp_data[43]``, -172.9 ps at SS, placement
parasitics). The input's minimum delay of 0 counts from the early arrival
of the register that stands for the mean (747.6 ps), and the capture
register's late arrival is 945.7 ps. Of those 198 ps, the midpoints differ
by 66 ps and the rest is the 5% early and late derate on about 850 ps of
insertion, with no common-path credit between the reference pin and the
register. The same register's clock reads 818.9 ps early and 943.9 ps late.
Hold at the ports therefore follows the insertion delay, which stands at
about 815 ps to the top's flops against 600 ps in all. Cutting it (the
trunk's wire buffers from the southwest pin take about 300 ps on the M5
estimate, and the balancing delay chains about 100 ps more) is the next
step for the top's hold.

The placement is run 9's, whose layout picture is
``runs/suwannee_tm_run9_place.png``; no picture was made of the filled
database.

Detailed route attempt
----------------------

The detailed route was started again from run 10's ``fill.odb`` with
``ROUTE_FROM_FILL=1`` (``flow/route.tcl`` of commit 9171b48, the same
routing settings) on 10 threads, in the same folder, with the partition's
ECO and final stages running beside it. The router's first pass ended
after 88.5 minutes (13 h 25 min of CPU) with 47,683 violations, at a peak
of 36.0 GB; run 7 had 47,255 after its first pass, with 320 global-route
cells over capacity where this run had none. By kind and layer, from the
router's log:

.. list-table::
   :header-rows: 1

   * - kind
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - vias (V2 to V6)
   * - end-of-line keep-out
     - 13,337
     - 2,415
     - 1,468
     - 339
     - 276
     - 63
     - 0
   * - short
     - 4,732
     - 2,000
     - 685
     - 877
     - 372
     - 146
     - 386
   * - recheck
     - 4,028
     - 2,666
     - 1,083
     - 377
     - 56
     - 13
     - 0
   * - metal spacing (M1: 298)
     - 1,146
     - 3,727
     - 804
     - 657
     - 186
     - 169
     - 0
   * - end of line
     - 2,552
     - 740
     - 327
     - 53
     - 61
     - 17
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,608

Half of the violations are on M2, most of them end-of-line keep-outs,
which is where the cells' pins are reached. The route was stopped at the
start of the router's first iteration: run 7's first two iterations took
80 and 36 minutes and left 7,863 violations, so this route could not have
ended, and been finished and signed off, within the working session, and
its 36 GB kept the partition's sign-off run from the machine (a partition
sign-off run beside it was killed for memory). The router writes its
violation report only after an iteration, so where the first pass's
violations lie is not known. Since the router's time, not its overflow,
now bars the top, a detailed route of the top needs the machine to
itself from the start of a session, or a cap on the router's iterations.

Trial 10b: M2 and M3 held back for the pins
-------------------------------------------

Since half of the first pass's violations were on M2, at the pins, trial
10b reran the route stage from run 10's ``groute.odb`` with half of M2
and 30% of M3 held back in global routing (``routing_layer_adjustments
{M2 0.5 M3 0.3 M6 0.0}``, the other layers at 10% as before), by hand with
the commands that ``make`` gives, on 14 threads, in a folder of its own
with a copy of ``flow/`` that differs in that line only (scripts of commit 3341090),
and partition run 13's views. Hold repair gave the same figures as run 10
(functional mode from -172.9 ps, stopped at -67.0 ps, RSZ-0064, 581
buffers; shift mode 1,099 buffers).

.. list-table::
   :header-rows: 1

   * - 
     - run 10 (10% on every layer)
     - trial 10b
   * - global route
     - 9 min, no overflow
     - 15 min, 27 cells one track over (a row of the channel between the
       east partition rows, y = 217 um, x = 584 to 613 um)
   * - global-route demand M2 to M7
     - 566,542; 1,016,556; 264,658; 424,719; 362,623; 123,284
     - 393,366; 896,677; 401,583; 543,621; 400,994; 154,174
   * - setup WNS, TNS (SS); hold WNS, at global route
     - -175.4 ps, -15.1 ns; -54.6 ps
     - -185.6 ps, -13.9 ns; -61.0 ps
   * - router's first pass
     - 88.5 min on 10 threads, peak 36.0 GB
     - 58.4 min on 14 threads, peak 41.5 GB
   * - violations after the first pass
     - 47,683 (M2: 13,337 end-of-line keep-outs, 4,732 shorts)
     - 35,186 (M2: 9,339 end-of-line keep-outs, 1,972 shorts)

The first pass left 26% fewer violations, and fewer on every layer up to
M3; M4 and M5 carry more wire and about as many violations as before. The
setting is now the top's (``flow/suwannee_tm_route_settings.tcl``).
In the router's first iteration the count stood at 6,407 violations at
90% of the iteration, 66 minutes in (peak 42.9 GB); run 7 had 9,759 after
its whole first iteration. The route was stopped there, at the end of the
working session, so the trial has no routed database. A picture of the
trial's filled database was drawn (``flow/picture.py``) and shows only the
fill cells over the whole core, so it was not kept; the placement is
still run 9's (``runs/suwannee_tm_run9_place.png``) with the tree's,
repair's and hold cells added.

What this run does not show
---------------------------

No finished detailed route, no final views and no sign-off run. The views are run
11's, not those of the partition's later routed ECO. The before-and-after
figures of the clock tree compare with trial 9b, which read the early
views, so the gain is not the leaf moves' alone.
