Top run 12
==========

Run 12 takes the top from synthesis to the global-route stage with the
fixed outline (816.480 x 408.240 um, centre column 202.176 um), the grid of
commit ac82f1a and the new clock stage (trunk and zone trees,
``runs/suwannee_tm-clock-trunk.rst``), to judge them before any detailed
route. It ran by ``make`` on 6 threads in a separate checkout at commit
44d297c, from an empty build folder, with early partition views written
from partition run 14's clock-tree database (``ABSTRACT_SOURCE=clock_tree``;
the partition's tree of that run, before commit 2450c80). It stops after
the global-route stage; nothing is routed in detail.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 111 s, 15 s, 520 s
     - every partition supply pin on VDD or VSS, centre straps present
   * - global placement, placement
     - 2,221 s, 3,414 s
     - setup -32.64 ps, TNS -95.2 ps (placement estimate)
   * - clock build
     - 184 s
     - 142 clock gates moved to their registers; partition pins 259.6 to
       273.6 ps in the build session
   * - clock balance and setup repair
     - 1,350 s
     - partition pins 281.2 to 293.2 ps; 14 zones at 578.6 to 594.1 ps
       against the goal of 584.6 ps; head bank clocks -46.1 to -36.7 ps
       from the flop mean; setup -61.07 ps (TNS -3.99 ns), hold -173.85 ps
       before hold repair
   * - global-route stage (slew and setup repair on the placement estimate)
     - 288 s
     - setup -90.86 ps, TNS -4.41 ns

``make check-clock-suwannee_tm`` on the clock-tree database (placement
estimate with the trunk's rule):

.. list-table::
   :header-rows: 1

   * - item
     - run 12
     - run 11 (routed, SPEF)
   * - core_clk insertion
     - 701.0 ps at ``g_refill[1].u_lane.rsp_data[53]``
     - 908.4 ps
   * - core_clk skew
     - 147.3 ps (553.6 to 701.0 ps)
     - 203.7 ps
   * - arrival match at the partition pins
     - 14.7 ps, PASS
     - 48.3 ps
   * - port_clk1, 3, 5, 7 registers from their mean
     - 75.3, 156.1, 66.7, 72.8 ps
     - up to 132.2 ps
   * - apb_clk skew
     - 131.3 ps
     -

The head bank clocks all lie within the planned -40 +- 25 ps, where run 11
had u_head1 and u_head4 at +5.4 and +1.4 ps. Insertion and skew still miss:
the latest registers are the refill lanes' response registers and the
earliest refill lane 3's pool, both behind clock gates whose registers
stand scattered, and the partition's own tree of this run's views is the
one that run 14 routed (about 296 ps from pin to mean flop).

Global route
------------

The route stage's global route was run alone on the global-route stage's
database (route settings of the run, 6 threads, 13 min 19 s): overflow 5
(M4 1, M6 4), 1,763,916 um of wire, with the router turning off the tree
builder's own rule on 10 root nets of the head slices' pending-queue gates
to reduce congestion, as in run 11. Setup read with global-route
parasitics is -884.58 ps (TNS -121.8 ns), against -90.86 ps on the
placement estimate that takes the trunk's rule. That difference was not
diagnosed; the global-route estimate has no trunk rule, since the rule goes
on only before detailed routing, so the trunk's paths are a first suspect.

The placed layout is ``runs/suwannee_tm_run12_place.png``: the top's cells
still pack around the head banks and into the channels beside the east
partitions, as in run 9's placement, since the placement settings did not
change.
