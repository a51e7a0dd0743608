Top run 9 and trial 9b
======================

Run 9 took ``suwannee_tm`` from synthesis through fill on a new machine,
with an empty build folder, at the frozen RTL (commit 3eb8c54) and the
scripts of commit 070f25f. It read early partition views
(``make abstract-port_sched ABSTRACT_SOURCE=clock_tree``), written from the
clock-tree database of partition run 11 while that partition was still
being routed, so its clock latency and pin timing are those of the
partition before routing. Synthesis through global route ran by ``make``
on 6 threads; the route stage (hold repair, global route, fill) ran by
``make`` and was stopped once ``fill.odb`` was written, before detailed
routing, since the partition's routed ECO needed the memory.

Trial 9b starts from run 9's placed database and runs the clock tree,
global route and route stages by hand with the commands that ``make``
gives, in a folder of its own, on 6 threads, with two changes: the repair
chains of the ungated clock tree that arrived late are moved to earlier
taps (commit c3f9f9c), and global routing gets 30 extra iterations in
place of 5 (``groute_congestion_iterations``, commit b77bda5). Its global
route was still iterating after about an hour and was stopped, so it has
no fill, and the cap went back to 5.

Synthesis gave 65,245 logic cells and 16,766 flops, as in runs 6 to 8.

Why hold repair stopped
-----------------------

Run 8's functional hold repair stopped at -90 ps on the refill lanes'
response data registers. On run 9's clock tree the worst hold path (SS,
placement parasitics) runs from ``dram_rsp3_data[19]`` into
``g_refill[3].u_lane.rsp_data[19]``: the input counts from the mean clock
arrival (764.8 ps at the reference register) and reaches the register at
802.7 ps, while that register's clock arrives at 1,033.1 ps, so hold reads
-248.9 ps. The registers sit beside their pins at the east die edge (x =
814 um). The tree builder balanced its tree with their leaf's branch point
in the centre column (x = 517 um, 813 ps), and ``-repair_clock_nets`` then
buffered the 300 um net from there to the edge with three more buffers,
which added 220 ps after balancing. Over the top's 16,147 core-clock flops,
the late arrival at SS spread from 750 to 1,078 ps (191 flops at 975 ps or
later), with 103 leaves more than 60 ps after the mean.

Trial 9b moves each such chain of repair buffers (``wire*``,
``max_length*``) on the ungated tree whose registers arrive more than 40 ps
after the flop mean to an earlier tap, chosen by an estimate of arrival and
distance and corrected by measurement, as the SRAM clock pins are hung.
Eight chains moved, to within 2.9 to 37.9 ps of the mean; three chains
behind the refill lanes' entry clock gates were left, since an ungated tap
would bypass the gate. A first version of the move did not make that
distinction and moved two gated chains onto the ungated tree; that trial
was stopped and its results are not used here.

.. list-table::
   :header-rows: 1

   * - stage
     - run 9
     - trial 9b
   * - detailed placement, setup (ideal clocks)
     - -77.7 ps, -1.48 ns
     - (run 9's)
   * - trunk, partition pins
     - 477.0 to 491.4 ps
     - same
   * - head-bank clock offsets (planned -40 ps)
     - -25.7 to -56.8 ps
     - -25.8 to -74.3 ps (u_head6 at -74.3, u_head3 at -25.8)
   * - late arrival at SS over the top's flops
     - 750 to 1,078 ps, 191 flops at 975 ps or later
     - 750 to 975 ps, none at 975 ps or later
   * - after the tree and setup repair (placement parasitics)
     - setup -124.8 ps, hold -245.6 ps
     - setup -102.2 ps, hold -158.7 ps
   * - global route stage, slew repair (placement estimate)
     - setup -184.3 ps
     - setup -169.2 ps
   * - hold repair, functional mode
     - 8,508 endpoints from -248.6 ps; 7,585 buffers, stopped short of the
       margin (RSZ-0064)
     - 8,490 endpoints from -160.5 ps; 5,982 buffers, stopped short of the
       margin (RSZ-0064)
   * - hold repair, shift mode
     - 350 endpoints from -83.7 ps, 1,096 buffers
     - 225 endpoints from -83.7 ps, 545 buffers
   * - global route
     - 322 cells one track over a capacity of 3, all horizontal; setup
       -255.3 ps, hold -43.5 ps (global-route parasitics)
     - stopped after about an hour of extra iterations, not finished
   * - detailed route
     - not run
     - not run

Global-route overflow
---------------------

``congestion.rpt`` of run 9 lists 322 cells (0.57 um square) over the east
partitions, each with a horizontal capacity of 3 and a usage of 4. Over
``u_port5`` at y = 107.7 um the same four nets fill one row from x = 567
to 636 um: two configuration nets from a buffer in the centre column to
``u_port5`` and ``u_port7``, and two nets between repair buffers that
stand in the channels on either side of ``u_port5`` (x = 518 and 658 um)
at the same height. Over a partition the top has only M6 for horizontal
wires, so a row of gcells holds three, and with 5 extra iterations the
router left the fourth in place rather than move it a row. Trial 9b gave
it 30; the log shows two series of extra iterations in about an hour, and
the stage was stopped unfinished. Taking the cause away (repair buffers of
channel-crossing nets placed at the same height in both channels, and the
configuration nets to two partitions) is left open.

Layout picture of run 9 placed (``flow/picture.py`` on ``place.def``,
cells blue, partitions grey, banks green):
``runs/suwannee_tm_run9_place.png``. It looks like run 8's.

What these runs do not show
---------------------------

The views are early ones; the routed partition's views (partition run 11)
were not ready when the top started. Neither run reached detailed routing,
so where the router's violations lie (runs 6 and 7) is still not known,
and no sign-off run was made. The clock tree behind the clock gates is not
rebalanced: the gated branches of slice 3's pending queues arrive about
70 ps after the mean.
