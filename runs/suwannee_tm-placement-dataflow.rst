Top placement by data flow
==========================

The top's cells are placed by wire length and timing alone, with no
guidance from the floorplan. This record reads where run 9's placement,
which runs 10 and 11 routed, put each unit of the top, why the channel
between the east partition rows is the worst place for the detailed
router, and what two global placements fenced by the specification's
floorplan give. Neither fenced placement was good enough to commit: both
put the units where the specification has them, but global routing of
either ends with about 900 to 1,200 tracks of overflow where run 9's
placement has 2.

Where run 9 placed the units
----------------------------

Each cell of run 9's ``place.odb`` was given the unit of its own name or,
for the cells that synthesis names by number, the unit that most of its
neighbours on nets of up to 40 pins have (nearest named cells first;
22 of 76,343 cells were left without a unit). The column runs from the
west column partitions' edge to the east ones' (x 297.2 to 519.3 um) and
includes its side channels, and the bank band is the height of the head
banks (y 121.0 to 287.6 um).

.. list-table:: Run 9's placed cells by unit and region
   :header-rows: 1

   * - unit
     - column south
     - bank band
     - column north
     - row channel, east
     - row channel, west
     - east edge channel
     - other channels
     - total
   * - head slices (with their ``cfg_rdata`` registers)
     - 17,322
     - 11,812
     - 7,352
     - 2,169
     - 391
     - 6
     - 3,641
     - 42,693
   * - enqueue lanes
     - 1,432
     - 46
     - 0
     - 0
     - 0
     - 0
     - 11
     - 1,489
   * - refill lanes (with the DRAM request registers)
     - 7,544
     - 3,961
     - 10,958
     - 2,814
     - 0
     - 942
     - 1,761
     - 27,980
   * - APB and register blocks
     - 4
     - 73
     - 0
     - 0
     - 966
     - 0
     - 1,147
     - 2,190
   * - departure registers
     - 0
     - 23
     - 92
     - 168
     - 164
     - 11
     - 1,497
     - 1,955

The enqueue lanes sit south of the banks, as the specification has them,
but the head slices and refill lanes follow their partitions and pins.
Slice 4 lies north of the banks (4,694 of 5,202 cells) and slice 2 partly,
slices 6 and 7 reach out towards their partitions' pins at x = 668 um and
put 2,159 cells in the channel between the east partition rows, and
refill lane 3 puts 2,681 of its 7,050 cells there. The APB and register
blocks stand in the west channels, away from the column. The south of the
column holds 4,610 um2 of cells in 26,135 um2 of free rows (17.6%), its
north 3,017 um2 (11.5%), and the channel between the east partition rows
713 um2 in 2,870 um2 (24.8%).

Why the east channel between the partition rows is the worst spot
------------------------------------------------------------------

Run 11's router left 513 of its 2,557 violations in the window x 575 to
605 um, y 198.7 to 209.5 um, and 891 in the channel between the east
partition rows as a whole (``route_drc.rpt``). The routed wires of run 11's
final DEF that lie in the window belong to 1,606 nets:

.. list-table::
   :header-rows: 1

   * - nets with wire in the window
     - count
   * - within refill lane 3
     - 753
   * - refill lane 3 to head slice 6 or 7
     - 347
   * - within head slices 6 and 7, or to their partitions
     - 200
   * - departure registers and pins of ports 5 to 7
     - 144
   * - between cells added after placement alone (clock tree, repair)
     - 116
   * - other
     - 46

1,386 of them have a cell inside the window; only 108 pass through it
with cells on both sides. The window holds 841 cells (624 of refill lane 3,
122 of slices 6 and 7), and its wires use M2 (1,318 nets) and M3 (1,529)
most. The cause is therefore not the 400 refill wires on their way to the
east pins but the refill lane 3 logic that the placer packed into the
channel: lane 3 joins the east pins at y 300 to 395 um, banks 6 and 7 and
the pins of ``u_port6`` and ``u_port7`` at x = 668 um, and the channel
between ``u_port4`` and ``u_port5`` is the only row space on the way.
Over a partition the top has M6 and M7 only, so those cells' pins and
short nets all land on M2 and M3 in a channel 10.8 um high.

Placement regions tried
-----------------------

The trials ran the top's floorplan, grid and global placement stages by
hand, in a build folder of their own on 4 threads, with the scripts of
commit 400af4d and three changes (not committed):

* the floorplan marks one rectangle for each region below as an odb
  region, after the pins are placed, and holds no cells in them;
* global placement labels every cell with a region and makes each region
  a group with a power domain, which is how this OpenROAD's global
  placement fences a group. It then places by wire length and removes
  the groups, domains and regions, so that repair, legalisation and the
  later stages place freely;
* the placement settings name each region's cells by instance pattern,
  first match wins (east lanes' pin registers ``dram_req<i>*``,
  ``dram_rsp<i>*`` and ``g_refill[i].u_lane.rsp_*``; free ``g_departure*``,
  ``dep*`` and the reset synchronizers; west ``u_apb*`` and
  ``u_registers*``; north ``g_refill*``; south ``g_enqueue*``,
  ``g_slice*`` and ``cfg_rdata*``), and the cells on the signal nets of
  each bank pair go to that pair's pin channel.

Only flops and a few cells carry their unit's name after synthesis (16,876
of 65,247 cells). Every other cell takes the region of most of its
neighbours on nets of up to 40 pins, one logic level per pass, and four
passes labelled all but 911 cells, which stay free.

.. list-table:: Regions of trial 2, from its global placement log
   :header-rows: 1

   * - region
     - rectangle (um)
     - cells
     - cell area
     - use of the region
   * - south: enqueue lanes, head slices
     - (308.016, 2.160) to (508.464, 120.420)
     - 37,835
     - 7,519.9 um2
     - 32.2%
   * - north: refill lanes
     - (308.016, 288.100) to (508.464, 406.080)
     - 22,775
     - 4,240.8 um2
     - 18.2%
   * - west: APB and register blocks
     - (297.756, 120.420) to (308.016, 288.100)
     - 1,818
     - 340.7 um2
     - 24.4%
   * - bank pin channels, one per pair
     - 6.9 um wide, y 120.420 to 288.100
     - 218 each
     - about 30 um2 each
     - 3.6%
   * - east edge channel, one per refill lane
     - x 806.220 to 815.616, the lane's pin span (about 94.6 um)
     - 258 to 260 each
     - about 48 um2 each
     - 8.5%

Three things were learnt on the way. The placer fences a group within the
bounding box of its region, not its rectangles: a first try with the pin
channels as further rectangles of the south region put 30,155 cells on
top of the banks. It also counts no fixed block inside a region (each
region read 324.4 um2 of fixed area), so a region must leave the banks
out. And it keeps every cell outside a group out of all regions (the
top level's fixed area grew by the regions' area), so the buffers that
timing-driven placement adds during its own repair would presumably be
pushed out of the regions as well (not tried); the trials therefore place
by wire length and leave all buffering to the repair in
``flow/detail_place.tcl``.

Trial 1 had a single east region for all four lanes' pin registers. The
placer pulled them to y 280 to 345 um, next to the refill logic in the
north of the column, away from lane 0's and lane 1's pins (y 13 to 204
um), and the 400 lane wires then ran east at those heights over
``u_port4`` and ``u_port6``, where only M6 runs horizontally: 1,104 of
its 1,218 tracks of global-route overflow are on M6, nearly all over those
partitions. Trial 2 gives each lane an east region along its own pins.

Results
-------

Run 9's global placement (scripts of commit 070f25f, 6 threads,
timing-driven) is the reference. The timing and global-route figures of
all three come from one probe in the same session setup: the placed
database is read with the current partition views (the 137.808 um
abstract in the build folder), timed with placement parasitics, and
routed globally with the route stage's room per layer (10%, and M2 0.5,
M3 0.3, M6 0) and 5 congestion iterations, without a clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - trial 1
     - trial 2
   * - global placement, run time
     - 2,857 s (6 threads)
     - 164 s (4 threads)
     - 137 s (4 threads)
   * - global placement's own wire length (HPWL) at the end
     - 1,006,522 um
     - 1,671,550 um
     - 1,692,786 um
   * - HPWL of the signal nets, pins at cell centres
     - 1,400,234 um
     - 2,023,370 um
     - 2,045,957 um
   * - cell area in the column's south, of 26,135 um2 free
     - 4,455.8 um2 (17.0%)
     - 6,920.3 um2 (26.5%)
     - 6,920.3 um2 (26.5%)
   * - cell area in the column's north, of 26,135 um2 free
     - 2,923.9 um2 (11.2%)
     - 3,695.9 um2 (14.1%)
     - 3,695.8 um2 (14.1%)
   * - cell area in the channel between the east partition rows
     - 653.8 um2 (22.8%)
     - 1.3 um2
     - 0.4 um2
   * - global route: total overflow in tracks (M2 to M7)
     - 2 (M6)
     - 1,218 (M6 1,104)
     - 908 (M4 449, M6 211, M5 131)
   * - global route: wire length, run time
     - 1,614,279 um, 99 s
     - 2,397,689 um, 636 s
     - 2,407,188 um, 729 s
   * - setup WNS after global placement (placement parasitics)
     - -1,427.8 ps, after the placer's own timing repair
     - -4,780.7 ps, before any repair
     - -6,969.8 ps, before any repair

Trial 2's cells by unit, at global placement:

.. list-table::
   :header-rows: 1

   * - unit
     - column south
     - bank band
     - column north
     - row channels
     - east edge channel
     - other channels
   * - head slices
     - 35,449
     - 790
     - 1,152
     - 0
     - 0
     - 0
   * - enqueue lanes
     - 1,123
     - 2
     - 0
     - 0
     - 0
     - 0
   * - refill lanes
     - 1,236
     - 164
     - 21,622
     - 0
     - 1,036
     - 0
   * - APB and register blocks
     - 26
     - 1,736
     - 1
     - 0
     - 0
     - 13

The units now stand where the specification puts them, the channel
between the east partition rows holds no logic, and the column's south
and north hold their cells at 26.5% and 14.1% of the free rows. A
picture of trial 2's global placement (``flow/picture.py``, not kept in
the repository) shows the south filled up to the banks and the refill
lanes in a band of about 60 um above the banks, with the rest of the
north empty. The cost is wire. Nets between the refill lanes and the head
slices now cross the 166.6 um of banks (499,122 um of HPWL at trial 1's
global placement against 175,184 um in run 9's placed database, which
also holds repair buffers), the four lanes overlap in one region, and the
slices of the north partitions reach up from the south. Trial 2's
congestion report lists 893 global-route cells over capacity: where the
north region's wires turn east past the column's east edge (x 500 to 550
um, y 250 to 300 um, 159 cells), over the east partitions at y 250 to
300 um (414), and at the top of the south region under the banks'
read-data pins (x 300 to 450 um, y 100 to 150 um, 228).

The setup figures after global placement cannot be compared. The fenced
placements have no buffer yet (``scan_en`` alone has 16,755 pins), while
run 9's figure follows the placer's timing repair. The repair and
detailed placement stage ran on trial 1's placement for 44 min, all of it
in ``repair_design`` on one thread, and was stopped, so no worst setup
after repair exists for either trial.

What is open
------------

No placement change is committed: with the fences the global route ends
with 908 tracks of overflow against 2, with 49% more wire, and setup after
repair is not known. The floorplan's regions, as the specification draws
them, put 166.6 um of banks between the refill lanes and the head slices
that they serve, and further work would have to weigh that against the
specification rather than the placement alone. Left to try are regions
that give each refill lane and each head slice its own place near its
pins (the refill lanes' lookup and fill logic close to the slices'
pending queues), a target density below 0.4 in the north and south
regions, and a timing-driven pass after the fenced one, which needs the
placer's repair buffers to join their groups. The repair and detailed
placement stage, and with it setup at placement and the picture after
legalisation, was not reached for any trial. The trials read the old
partition abstract (137.808 um wide), as run 9 did.
