Top run 16
==========

Run 16 takes the top from synthesis to the route stage's fill with the
channel between the east partition rows blocked in global placement, the
step that run 15 took to placement before its working session ended. It
ran by ``make`` in a separate checkout on a new machine, at commit a928dcd
with the RTL of commit 3eb8c54 (6a1db35), on 8 threads. The partition's
views came from a partition run of the same RTL and scripts to its
clock-tree stage (``make abstract-port_sched ABSTRACT_SOURCE=clock_tree``,
setup -49.19 ps before the stage's repair, as in partition run 15), so the
partitions' clock latency is the early estimate and not the routed one.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 56 s, 9 s, 226 s
     -
   * - global placement, placement
     - 1,410 s, 1,505 s
     - setup after placement -14.45 ps, TNS -56.93 ps (run 15: -47.57 ps,
       -68.25 ps); 75,988 cells, design area 247,335 um2 at 75%
       utilization as the placer reports it
   * - clock build, clock tree
     - 86 s, 592 s
     - head-bank clocks -36.1 to -46.7 ps from the partitions' mean flop
       (placement estimate)
   * - global route stage
     - 139 s
     - setup -57.19 ps before repair (placement estimate)
   * - route stage to fill (``ROUTE_STOP_AT_FILL=1``)
     - 517 s
     - 895 slew buffers; functional hold repair 3,937 buffers, stopped at
       -48.82 ps (RSZ-0064); shift mode 661 buffers; global route **0
       tracks of overflow**; setup -113.25 ps, TNS -7.10 ns and hold
       -84.16 ps on the global-route parasitics
   * - detailed route from fill (``ROUTE_FROM_FILL=1``)
     - killed at 18 min
     - 12,746 router violations at 40% of the first pass, 31.7 GB

The global route of the top overflows nowhere for the first time (runs 13
and 14: 44 and 71 tracks, all in the east row channel):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total         23913284       2613681           10.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1687119 um

The functional hold repair still stops short (-48.82 ps here, -37.2 ps in
run 14), and setup on the global-route parasitics is -113 ps, in line with
run 14's -140 ps. Earlier top runs came out 20 to 45 ps better after the
detailed route, so setup is not yet near closure. The paths were not read.

The detailed route was killed by the kernel's out-of-memory handler in its
first pass, when a sign-off function run started on the same machine and
its synthesis took 17 GB beside the router's 31.7 GB (the router had the
higher OOM score, as set). So the detailed route's convergence on this
placement is not measured. It needs the machine to itself: about 32 GB on
8 threads in its first pass.

.. image:: suwannee_tm_run16_place.png

The placed top (``place.png`` of the placement stage): the channel between
the east partition rows, right of the centre column at mid-height, stays
clear, and the top's logic stands in the centre column and around the head
banks.
