Top run 8
=========

Run 8 took ``suwannee_tm`` from synthesis through fill at the frozen RTL
(commit 3eb8c54) with the views of partition run 10 after its threshold
voltage ECO. Synthesis through global route ran by ``make`` on 8 threads
with the scripts of commit 3bba9b2, which add to run 7 only the grid halo of
one row height (commit 094579c) and a router report after every iteration.
Hold repair, global route and fill ran on 6 threads with the scripts of
commit 5dcbdce, in which a session reading shift mode after the functional
mode drops the functional mode's exceptions first. The detailed route did
not run: the partition's routed ECO and sign-off needed the memory (the
router takes 28 GB for the partition and 36 GB for the top).

.. list-table::
   :header-rows: 1

   * - stage
     - run 8
     - run 7
   * - detailed placement, setup (ideal clocks)
     - -100.0 ps, -3.42 ns
     - -60.3 ps, -1.98 ns
   * - clock tree: trunk pins, top flops
     - 481.6 to 493.3 ps, 789.0 ps mean
     - 481.6 to 493.3 ps, 787.0 ps
   * - head-bank clock offsets (planned -40 ps)
     - -54.4 to +4.0 ps (u_head1 at +4.0)
     - -32.6 to -46.0 ps
   * - setup after the tree
     - -228.7 ps
     - -127.2 ps
   * - hold repair, functional mode
     - 7,431 endpoints from -287.9 ps; stopped at -90.1 ps with 6,523
       buffers (RSZ-0064)
     - not recorded by endpoint
   * - hold repair, shift mode
     - 135 endpoints from -48.7 ps, 446 buffers, met
     - not recorded by endpoint
   * - hold cells on the filled database
     - 11,625 (11,172 HB4xp67), 1,173.2 um2, 7.68% (check-hold-buffers)
     - 11,134, 7.36%
   * - global route: overflow, setup, hold
     - 324 cells one track over, all horizontal, x = 500 to 700 um, y =
       100 to 250 um; setup -181.7 ps; hold -43.0 ps
     - 320 cells, same place; -208.1 ps; -33.4 ps
   * - SLVT share, utilization (check-cells)
     - 11.0%, 75.6%
     - 10.8%, 75%

The functional hold repair stopped on the refill lanes' response data
registers (``g_refill[*].u_lane.rsp_data``), whose inputs come from the DRAM
response pins with no delay outside the die. Why the repair gave up at
-90 ps there was not diagnosed.

Layout picture of the placed top (``make place-suwannee_tm``, cells blue,
partitions grey, banks green): ``runs/suwannee_tm_run8_place.png``. It
looks like run 7's, with the cells beside the banks in the center column.

Global routing overflows in the same place as in run 7, over the first
column of east partitions. There the top has only M6 for horizontal wires,
and the refill lanes' wires from the east pins converge on the column.

Grid estimate
-------------

``make ir-estimate-suwannee_tm`` on run 8's filled database, with the same
bumps and block powers as run 7 (cells only):

.. list-table::
   :header-rows: 1

   * - standard cells
     - run 7
     - run 8
   * - VDD, worst / 99.9% / mean
     - 17.8 / 12.6 / 1.8 mV
     - 111.2 / 110.7 / 4.3 mV
   * - VSS, worst / 99.9% / mean
     - 147.8 / 73.6 / 2.1 mV
     - 13.8 / 11.8 / 1.8 mV

The grid halo fixed VSS in the channel between the partition rows, but VDD
there now drops 111 mV over x = 525 to 650 um. The floorplan log shows why:
102 warnings ``PDN-0110 No via inserted between M5 and M6`` on VDD at y =
199.062 to 199.088 um. The M6 pair repeats every 10.8 um, the channel's own
height, and its VDD strap lay over the south partitions' top edge (y =
198.8 to 199.088 um), 26 nm into the channel's M5 straps. pdngen took that
strap as the channel's and added no channel strap, yet could place no via
on the overlap, so VDD reached the channel's rows only along their rails.
In run 7 the M5 straps ended 0.27 um higher, missed the strap entirely, and
pdngen added a pair of its own mid-channel.

The M6 pair now has an offset of 7.4 um (commit ff38f48), which puts it in
the middle of the channel (VSS at y = 203.816, VDD at 204.2 um). The power
grid stage on run 8's floorplan then gave no PDN-0110 warning, and both
straps meet the channel's M5 straps with vias. As a trial outside the flow,
run 8's filled database had its grid removed and built again by the power
grid stage's commands with the new offset (no PDN-0110), and the estimate
then read, for standard cells:

.. list-table::
   :header-rows: 1

   * - standard cells
     - run 8, grid of commit ff38f48
   * - VDD, worst / 99.9% / mean
     - 19.5 / 12.3 / 1.8 mV
   * - VSS, worst / 99.9% / mean
     - 17.4 / 13.0 / 1.8 mV

The worst rows are now the bottom rows of the core (y = 2.4 to 3.8 um),
below the south partitions. At 0.7 V, 19.5 mV is 2.8%, still over the 2%
that the specification allows; this is the flow's estimate with lumped
partition power, not sign-off's analysis, which has not run on run 8.
