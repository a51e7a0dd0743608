Top run 14
==========

Run 14 takes top run 12's placement (reused by ``make -o``, as run 13 did)
through the clock stage, the global-route stage and the route stage with
the scan chains reordered by clock arrival before hold repair (commit
52b1ab8, ``scan_reorder`` in the top's route settings). The partition views
are partition run 15's final views, written from its routed database (the
LEF is byte for byte the early one). It ran by ``make`` in a separate
checkout under ``/var/cache/suwannee`` on 6 threads, beside partition run
16, with the scripts of commit b286c45, and the route stage stopped after
fill (``ROUTE_STOP_AT_FILL=1``) so that the global route is judged before a
detailed route is started.

Clock stage and global-route stage
----------------------------------

With the routed partition views the clock stage aims the top's registers
at 530.1 ps (run 13: 530.3 ps with the early views), and the partition pins
arrive at 267.1 to 281.0 ps (267.2 to 281.1 ps). Every zone got the same
delay buffers as in run 13, and the global-route stage ended at the same
setup, -101.66 ps, so these stages are run 13's in effect. Clock build 136
s, clock tree 948 s, global-route stage 235 s.

Route stage
-----------

The reorder moved 15,530 scan inputs on the eight ``core_clk`` chains,
shortened their links from 286,131 to 269,401 um in all, and took the links
on which the late clock rises by more than 10 ps from 2,607 to 103
(``core_clk``) and from 30 to 9 (``apb_clk``). The port clock chains have
no such links. It removed 1,285 repair buffers left without loads, and the
slew repair after it inserted 1,156 buffers in 573 nets and resized 538
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - functional hold repair
     - -161.6 to -37.2 ps, 7,905 buffers
     - -161.0 to -37.2 ps, 976 buffers
   * - shift-mode hold repair
     - -45.7 to +15.0 ps, 623 buffers
     - -45.7 to +15.0 ps, 621 buffers
   * - global-route overflow
     - 44 tracks
     - 71 tracks
   * - setup, global-route parasitics
     - -116.76 ps
     - -140.12 ps (TNS -11,185.7 ns)
   * - hold, global-route parasitics
     - -88.86 ps
     - -100.16 ps
   * - cells after fill's legalisation
     - not recorded
     - 86,048

The reorder takes seven in eight of the functional mode's hold buffers
away. The repair stops at the same -37.2 ps in both runs, at the response
data registers of refill lane 3 (``g_refill[3].u_lane.rsp_data[39]``, RSZ-0064),
so that residual miss is not a scan link. The global route is worse on
every other count: all 71 tracks of overflow lie in the channel between
the east partition rows at x 540 to 620 um, y 200 to 220 um, where run 13
had its 44, and setup on global-route parasitics is 23 ps worse. Neither
change was traced to its nets. The repair after the reorder runs over every
net with a 30% slew margin, not only over the new links, and its 1,156
buffers and 538 resized cells stand in the same channel among others. The
route stage took 1,826 s to fill on 6 threads.

The channel holds about 5,000 of the top's cells at 40 to 48% of its row
area from x 510 to 690 um (10 um bins on run 13's filled database), the
logic of refill lane 3, in a channel 10.8 um high with M1 to M5 only below
the partitions' M6 and M7. That is the cause to remove before a detailed
route: run 13's detailed route from a global route with 44 tracks of
overflow left 35,858 violations after its first pass.

Not run: the detailed route, and everything after it. The route stage's
database ``fill.odb`` is kept in the run's build folder, and the clock
check was not run on this clock stage.
