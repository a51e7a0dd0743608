Top run 18
==========

Run 18 takes top run 17's placement through the clock stage, the
global-route stage and the route stage to fill with the final views of
partition run 20 (written from its routed database, one corner a session).
The top's RTL is that of commit 2cf3fdd, and the partition's LEF is byte
for byte the one that run 17 placed against, so synthesis, floorplan,
grid and placement were reused by ``make -o``. It ran by ``make`` in a
separate checkout on 6 threads, with the clock stage at commit 5754101.
The route stage ran three times (18a to 18c), each from the same
global-route stage database, as two faults in the timing of the global
routes came to light. The placement picture is run 17's
(``runs/suwannee_tm_run17_place.png``).

Clock stage
-----------

The top's tree is now aimed at partition run 20's mean flop, 270.0 ps
behind the partition pin at SS (``mean_clock_arrival`` on its routed
database and SPEF), in place of the 256 ps of partition run 15's
clock-tree estimate. The partition pins arrive at 265.3 to 279.2 ps, and
every zone ends within 9 ps of the goal of 542.2 ps on the flow's
estimate. The head-bank clocks stand -35.1 to -53.8 ps from the flop mean.
Clock build 100 s, clock tree 825 s, global-route stage 138 s (setup
-40.67 ps on the placement estimate after its repair).

Route stage
-----------

Run 17's global routes had read setup -96.7 ps where the placement
estimate read -4.04 ps. The route stage now repairs setup and functional
hold on the global routes themselves, where the level's settings ask for
it (``route_repair_iterations``). Reading those repairs showed that the
global routes were timed wrongly at the top:

* The clock trunk's long nets get their wide rule only before detailed
  routing, and the placement estimate stands in for it with the trunk's
  own figures. The global-route estimate did not, so it timed the trunk
  at the narrow wire's resistance. On 18a's global routes the east edge
  channel's registers came 150 ps behind the column's at SS. The global
  routes now get the trunk's estimate too (``estimate_global_routes``).
* The parasitic model commands that set the trunk's estimate act on the
  command scene alone. With both corners loaded for hold repair, the fast
  corner kept the narrow wire, and the east edge channel's registers came
  185 ps behind the flop mean at FF. The placement-estimate hold repair
  buffered their inputs for it, and setup repair then took the buffers out
  again. The estimate is now set in every scene. On 18b's database the
  worst hold at FF went from -38.94 ps to +93.44 ps at a response
  register of lane 3 with this alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 18a
     - 18b
     - 18c
   * - scripts
     - cc2b5de
     - 857f180
     - 89ce5e6
   * - trunk estimate on the global routes
     - none
     - SS only
     - SS and FF
   * - functional hold buffers on the placement estimate
     - 4,663 (RSZ-0064)
     - 4,663 (RSZ-0064)
     - 3,981
   * - shift-mode hold buffers
     - 455
     - 455
     - 1
   * - setup before the repair on the global routes
     - -115.78 ps, TNS -6.44 ns
     - -123.58 ps, TNS -13.99 ns
     - -70.15 ps, TNS -2.81 ns
   * - setup after it
     - -77.06 ps, TNS -2.55 ns (worst endpoint only)
     - -41.70 ps, TNS -0.75 ns
     - -87.01 ps, TNS -2.73 ns, 43 endpoints
   * - hold after it
     - -29.23 ps
     - -63.83 ps
     - +0.05 ps (61 buffers)
   * - global-route overflow
     - 0 tracks
     - 0 tracks
     - 0 tracks
   * - stage time
     - 1,314 s
     - 1,482 s
     - 703 s

In 18a the setup repair worked on the worst endpoint alone. In 18b it
removed 198 hold buffers from the response inputs, whose hold was then
missed again. The repair on 18c's global routes cut the failing endpoints
from 73 to 43 but left the worst one 17 ps worse, and was kept.

OpenSTA on 18c's ``fill.odb`` (global routes with the trunk's estimate,
SS and FF) reads setup -81.35 ps, TNS -2.49 ns, at 44 endpoints: 41 of lane
0's DRAM request data registers and its valid register, one response
register and one skid register. Hold is met. The lane's request registers
stand in the center column's south zone, about 400 um from the lane's pins
on the east edge, where the other lanes' request and response registers
stand in the east edge channel beside their pins. Each path runs from the
input ``dram_req0_ready`` (input budget 625 ps) over that distance and
through the lane's hold logic to the request registers' enables:

.. code-block:: text

  1212.0  dram_req0_ready (in), input external delay 625.0
  1316.8  wire28556/Y (BUFx16f_ASAP7_75t_SL)      43.9
  1437.6  wire7705/Y (BUFx16f_ASAP7_75t_SL)      120.8   53.7 fF
  1625.6  _108800_/Y (OR2x6_ASAP7_75t_SL)         187.9
  ...     four buffers to 41 register enables

Lane 0's request registers were not moved.

Detailed route
--------------

The route stage ran again from 18c's ``fill.odb`` (``ROUTE_FROM_FILL=1``)
on 12 threads, by itself on the machine, with the router running to its
own end. It is the first top route of this project to finish clean:

.. list-table::
   :header-rows: 1

   * - router iteration
     - time
     - violations after it
   * - 0 (first pass)
     - 38.6 min
     - 32,164
   * - 1
     - 52.7 min
     - 4,134
   * - 2
     - 21.5 min
     - 2,351
   * - 3
     - 11.7 min
     - 41
   * - 4 to 6
     - 2.3 min
     - 5, 4, 4
   * - 7
     - under 1 min
     - 0

The stage took 8,027 s in all, with a peak of 40.8 GB, and left 1,490,440
um of wire and 1,062,834 vias; ``check_antennas`` found no violation. Run
11, on an older placement with 10% held back on every layer, stood at
26,458, 4,768 and 2,557 violations after the same three iterations when it
was stopped.

.. image:: suwannee_tm_run18_route.png

The routed top's signal wires (``flow/picture.py`` with ``routes=1`` on the
routed DEF; M6 in orange runs over the partitions).

Routed timing
-------------

The ECO stage extracted the routed database (OpenRCX, SS and FF) and read
setup -85.75 ps (TNS -4.03 ns) and hold -83.69 ps before its swaps, and
-105.50 ps in the functional mode and -93.74 ps in shift mode by its own
hold measure. Its threshold-voltage swaps reached -55.78 ps in their first
round, but the stage allows them 1 ps of hold and hold was already missed,
so it kept 21 swaps and the extracted database reads -85.75 ps again (ECO
390 s, extraction 50 s). Read by OpenSTA on the ECO database with the
routed SPEF: the setup misses are lane 0's and lane 1's DRAM request
registers (40 and 7), two skid registers, one response register and one
slice register; the hold misses are spread over 753 endpoints, the worst
at the east edge channel's response registers of lane 3:

.. code-block:: text

   304.2  clock_trunk_buffer_77/Y   (FF, routed)
   388.7  clock_trunk_buffer_78/Y    84.4
   490.2  clock_trunk_buffer_79/Y   101.5
   551.3  clock_trunk_buffer_80/Y    61.1
   609.2  g_refill[3].u_lane.rsp_data[47]$_DFF_P_/CLK
  -105.5  hold slack, from dram_rsp3_data[47] at the flop mean (420.7 ps)

The trunk's wide rule covers M6 and M7 only, and the router took the long
segments along the channel between the partition rows on M4 at the
default width: ``clock_trunk_net_58`` (``clock_trunk_buffer_78`` to 79)
runs 187 um on M4. Those segments have about eight times the resistance
that the trunk's estimate gives them, so the east edge channel's registers
arrive late at both corners once routed, where the clock stage balanced
them on the estimate. This is the cause to remove before the next top run:
keep the trunk on M6 and M7, or give the rule M4 and M5 widths, so that
the route matches the estimate that the tree is balanced on. With the
estimate now set in both scenes, the route stage's hold repair no longer
saw the slow trunk at FF (18a and 18b had, by accident), which is why the
routed hold miss is larger than the global routes showed.

Routed ECO, not finished
------------------------

The routed ECO stage (``make eco-route-suwannee_tm``, 12 threads) ran on
the extracted ECO database. Its slew and setup repair took setup to -55.78
ps (TNS -1.63 ns), and its hold repair inserted 1,288 buffers in the
functional mode (885 endpoints, RSZ-0064) and 2 in shift mode, leaving
hold at +0.29 ps and +5.05 ps by the stage's own measure, all on the
extracted parasitics of the unchanged wires. It added 2,911 cells in all
and destroyed the wires of 5,170 nets for routing again. That detailed
route stood at 40% of its first pass with 3,862 violations after about 17
minutes (42 GB) when the working session ended, and was stopped; its
result is not known.
