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

What this run does not show
---------------------------

No detailed route, no final views and no sign-off run. The views are run
11's, not those of the partition's later routed ECO. The before-and-after
figures of the clock tree compare with trial 9b, which read the early
views, so the gain is not the leaf moves' alone.
