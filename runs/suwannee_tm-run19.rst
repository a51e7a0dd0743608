Top run 19
==========

Run 19 takes top run 17's placement (the RTL of commit 2cf3fdd, partition
run 20's LEF, byte for byte the one that run 17 placed against) through
the clock stage, the global-route stage and the route stage again, with
two changes that answer what run 18 found. Synthesis, floorplan, grid and
placement were reused by ``make -o``, and the partition's final views are
partition run 20's. It ran by ``make`` in a separate checkout with the
scripts of commit 0cc55f9 (some of their comments were written while it
ran; commit 3d4a680 reindents ``flow/anchor_inputs.tcl``, and a later
commit merges its two cone walks into one, which moves the same 176
registers and 1,160 other cells on run 17's placement), on 6
threads up to fill and 12 threads from the detailed route on. Only a
short timing probe ran beside the detailed route, in its first minutes.

Changes
-------

* The DRAM request stage of each lane now stands beside the lane's pins
  on the east edge (``flow/anchor_inputs.tcl``, settings
  ``anchored_inputs`` and ``anchored_outputs``). Ahead of the tree, the
  clock stage moves the fan-out cone of each ``dram_reqN_ready`` input
  and the registers that it ends on (the 40 request data registers, the
  valid register, the skid flag and the two ports' accept registers: 176
  registers and 385 other cells for the four lanes), and the cells
  between those registers and the request outputs (752 cells, mostly the
  output inverters and the wire buffers of the old 400 um route), then
  legalises. Run 18's worst paths ran from ``dram_req0_ready`` (625 ps
  of input budget) 400 um into the center column to the request
  registers' enables.
* The clock trunk's global routes are lifted to M6 and M7, where its wide
  rule applies and where the balancing estimate puts it
  (``lift_trunk_guides`` in ``flow/clock_procs.tcl``). The global router
  has no layer range of a net's own and took the whole trunk on M4 and
  M5; run 18's detailed route kept most of it there at the default
  width. Each of the wide-rule nets' global-route segments on M2 to M5
  moves to M6 (east-west) or M7 (north-south), widened by five
  global-route cells on each side, with stacks of guides at its ends.

The first try of the clock stage moved the input side alone. The request
registers' output inverters and the wire buffers of the old route then
stayed in the column, each output went there and back, and setup read
-268.42 ps at the request outputs after the global-route stage (OpenSTA on
its database, placement estimate). That try also showed the tree builder
leaving one of ``port_clk1``'s moved registers without a clock, where the
request stages had been legalised before the departure port registers
were set onto their unlegalised spots; the stage now legalises once,
after every move, and the second try left none.

Clock stage
-----------

The partition pins arrive at 267.2 to 281.1 ps (mean 274.2 ps) and the
flop mean is 540.4 ps at SS on the flow's estimate; the head-bank clocks
stand -25.0 to -39.6 ps from it. Setup after the tree read -1,734.03 ps
before the stage's repair, with the moved cells' nets to the column not
yet buffered (those paths were not read), and the global-route stage
ended at -16.26 ps
(TNS -43.92 ps) on the placement estimate, against run 18's -40.67 ps
(TNS -1.02 ns). Clock build 85 s, clock tree 722 s, global-route stage
361 s.

Route stage to fill
-------------------

Hold repair on the placement estimate inserted 3,297 buffers in the
functional mode (run 18c: 3,981) and none in shift mode, after the scan
reorder's repair had buffered 525 nets. The global route ended with 0
tracks of overflow. On the global routes, setup read -129.62 ps (TNS
-1.66 ns) and hold -51.66 ps before the stage's repair, and -14.64 ps at
one endpoint and +0.04 ps after it (158 hold buffers). The remaining
endpoint is a lane 0 request register's data input, on a path from the
skid flag, which the cone moved to the pins, through logic that the flag
reaches over buffered wire and back, about 760 ps of wire buffers in all
(OpenSTA on ``fill.odb`` with the global routes). Stage time to fill
554 s.

Trunk layers
------------

Before the run, the guide lift was tried on run 18's global routes by
routing only the trunk's nets in a scratch session (every other signal
net removed). Run 18's route had left 10,352 um of the trunk on M2 to M5;
the trunk alone routed with the lifted guides left 2,734 um there with
guides two global-route cells wider on each side, and 2,191 um with five.
With two, the M7 supply pair (0.544 um straps every 10.8 um) filled the
guide of a segment that runs along a channel, and the router kept it on
M5.

Detailed route
--------------

The detailed route ran from the route stage's ``fill.odb``
(``ROUTE_FROM_FILL=1``) on 12 threads and finished clean:

.. list-table::
   :header-rows: 1

   * - router iteration
     - violations after it
   * - 0 (first pass, 41.0 min)
     - 34,690
   * - 1
     - 4,173
   * - 2
     - 2,502
   * - 3
     - 46
   * - 4 to 6
     - 9, 5, 5
   * - 7
     - 0

The stage took 8,580 s with a peak of 40.6 GB; ``check_antennas`` found no
violation. The routed trunk has 3,190 um on M2 to M5 (M4 1,052 um, M5
1,674 um) and 11,726 um on M6 and M7, against run 18's 10,352 um and
3,693 um. The net with most left low is ``clock_trunk_net_60``, along the
channel between the partition rows from x = 514 to 704 um (run 18's
``clock_trunk_net_58``), with 156 um on M2 and 34 um on M4, off its
lifted guides.

.. image:: suwannee_tm_run19_route.png

The routed top's signal wires (``flow/picture.py`` with ``routes=1`` on
the DEF written from the route stage's ``route.odb``; M6 in orange runs
over the partitions).

Routed timing and the ECO stage
-------------------------------

The ECO stage extracted the routed database (OpenRCX, SS and FF) and read
setup -22.74 ps (TNS -42.37 ps) and hold -65.70 ps
(``report_worst_slack -min``), and -56.06 ps in both modes by its own hold
measure (run 18: -85.75 ps, -4.03 ns and -105.50 ps). Its first round of
threshold-voltage swaps met setup (+0.27 ps, 40 cells swapped, SLVT 15.5%
of 84,945 cells); two slew passes swapped 32 and 31 drivers and a third
found none to swap with 35 left. Read by OpenSTA on the ECO database with
its extracted SPEF (``eco.spef``): setup met, hold -56.06 ps at FF over
1,081 endpoints in the functional mode, mostly scan inputs of the head
slices' pending queues (386) and the refill lanes' response registers
(134), then ``cfg_rdata`` (96) and the refill lanes' entry registers (50).
The worst runs between two zones of the core clock:

.. code-block:: text

   364.6  g_slice[3].u_slice.u_request_queue.entry[122]/CLK   (FF, launch)
   450.5  g_slice[2].u_slice.g_pending[9].word[4]/SI           data, through one HB4xp67
   503.0  g_slice[2].u_slice.g_pending[9].word[4]/CLK          (capture)
   -56.1  hold slack

The launch clock reaches zone ``column_south_0`` through seven buffers of
the tap's delay chains and two short trunk nets, the capture clock zone
``column_north_0`` through four chain buffers and two of the trunk's long
nets (one of them ``clock_trunk_net_64``: 36 um on M6 and 162 um on M7,
60.9 ps at FF). The zones were balanced on the estimate at SS;
their spread at SS on the routed database was not read.

Routed ECO
----------

The routed ECO stage (``eco_route``, 12 threads) read the ECO database
with its extracted SPEF: setup met (+0.27 ps). It split 21 nets whose
loads read over 288 ps of slew into groups (42 buffers), repaired 37 slew
violations (26 buffers), and repaired hold on the unchanged wires'
parasitics with 583 buffers in the functional mode (1,081 endpoints,
-56.06 ps to +5.00 ps) and 1 in shift mode, 1,720 cells added in all by
the stage's count. It destroyed the wires of 3,083 nets whose pins
changed and of 430 nets that run over their own pins across a
global-route cell line, and routed them again. A first attempt was
stopped in the router's iteration 4; the stage was run again from the
same ECO database and SPEF at commit 3f6117b, and repeated it exactly up
to there.

.. list-table::
   :header-rows: 1

   * - router pass
     - violations
   * - first pass
     - 9,504
   * - iterations 1, 2, 3
     - 2,130, 1,906, 10
   * - iteration 4
     - 0

The stage took 8,302 s, the detailed route 2 h 4 min of it, with a peak
of 46.5 GB of the machine's 47 GB (the timing data of both corners stays
loaded while it routes). ``check_antennas`` found no violation, and 399
routed nets still run over their own pins across a global-route cell line
(no DRT-1231 stop).

Final stage
-----------

The final stage (172 s) read the routed ECO database. Its first netlist
held 25 nets named like a slew-split buffer (``slew_split35470`` to
``slew_split35494``): ``insert_buffer`` numbers buffers and nets from
separate counters, and Yosys refused the file, so sign-off's netlist
checks could not run. The final stage now renames such nets (commit
a458468). The first sign-off run then found the 418 clock trunk buffers'
VDD and VSS pins on no net: ``freeze_trunk`` marks them do not touch, and
``global_connect`` skips such cells (ODB-0383) in the route and routed-ECO
stages. ``connect_supplies`` (commit 925049d) clears the flag while
``global_connect`` runs. The route and routed-ECO stages call it; at
925049d the final stage called it too, which connected the 836 pins on
this database, and a later commit drops that call, since a new run
connects them before routing. The GDS (KLayout) and the three
timing views (88 to 91 s each) followed.

The final stage's OpenSTA on the final SPEF reads setup +0.12 ps and hold
-18.54 ps, and 19 pins over the 320 ps slew limit at SS. Fifteen of them
are inputs of the routed ECO's slew-split buffers (880.8 ps at
``slew_split35495/A``, 790.6 ps at ``slew_split35491/A``), which the
stage judged on the placement estimate; the routed nets from the original
drivers to those buffers were not traced. The others are
two pins of ``g_departure[7]``'s reset synchronizer (482.3 and 346.1 ps)
and two response registers of refill lane 0 (340.7 and 330.2 ps).

Project checks on the final database
------------------------------------

Each check read ``final.odb`` with ``final.spef`` (check-clock, hold
buffers and cells at SS; the offset table and the flat sessions at SS and
FF in the functional mode, with partition run 20's final netlist and SPEF).
The offset table and flat sessions ran before the final stage was run again
for the supply connections, which change no signal net.

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 19
   * - core_clk insertion delay (600 ps)
     - 908.4 ps
     - 726.6 ps at ``dram_req2_data[0]``
   * - core_clk skew (100 ps); partition pins (20 ps)
     - 203.7 ps; 48.3 ps
     - 160.0 ps (566.6 to 726.6 ps); 54.0 ps
   * - port clocks, top registers near their mean (30 ps)
     - up to 132.2 ps
     - 0.6 to 2.3 ps; apb_clk skew 99.6 ps
   * - hold-buffer area (8%)
     - 9.33%
     - 3.78% (5,970 cells, 556.5 um2)
   * - SLVT share (25%)
     - 11.7%
     - 15.2% of 86,649 cells
   * - head-bank clock offsets (-40 ps, 25 ps allowed)
     - u_head1 +5.4 ps, u_head4 +1.4 ps
     - u_head4 -9.1 ps, the others -59.0 to -25.4 ps
   * - flat setup at SS, functional mode
     - -36.5 ps
     - +0.1 ps at the top, +5.9 ps in every partition copy
   * - flat hold at FF, functional mode
     - -94.7 ps
     - -13.6 ps (core_clk), -1.9 ps (apb_clk); +5.7 ps or more in every copy
   * - scan flush, 17 chains
     - 0 mismatches
     - 0 mismatches (354 s)

``make offset-table`` took 2,507 s on 2 threads beside the first sign-off
run, and its table replaces the integration notes' copy. Flat timing in
shift mode was not run.

Sign-off run
------------

``signoff run signoff/suwannee_tm.toml -j 12 --record`` ran at commit
925049d in the separate checkout with run 19's build folder, beside the
offset check and the scan flush, and took 4,165 s (DRC 673 of the die's
3,362 windows). Two earlier runs were stopped: one at a2d6447, whose
netlist checks could not read the duplicate names, and one at a458468,
whose grid check found the trunk buffers' supply pins on no net (above). The
run ends SIGNOFF FAIL, since the pending rows of DRC and LVS were still
listed while nothing else fails in those groups; the rows are removed.
The lock check read N/A, because that checkout has no lock beside it
(``runs/suwannee_tm-run19-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - group
     - run 11
     - run 19
   * - slack
     - setup -46.6 ps (69 endpoints); hold -64.5 ps at FF (456)
     - setup -2.18 ps (2); hold -13.58 ps at FF (17); removal -7.05 ps at
       FF in shift mode (2, ``apb_rst_n``)
   * - electrical
     - 13 pins over the slew limit (worst 422 ps)
     - 19 pins over (worst 880.8 ps, 15 at slew-split buffers)
   * - clocks
     - clock slew 227.7 ps at 1,506 pins (TT); port registers up to 90.5 ps
     - clock slew 292.65 ps at 811 pins (TT); port registers up to 95.2 ps
   * - ir
     - 6.27% VDD, 7.43% VSS
     - 2.70% VDD, 2.96% VSS
   * - routing
     - 30 of 34 items fail
     - 16 metal spacing items on M6 and M7, each at a clock trunk net
   * - drc
     - 8 of 11 items fail
     - no failing item but the stale pending row
   * - lvs
     - 132 shorts
     - no failing item but the stale pending row
   * - mutants
     - not comparable (earlier RTL)
     - 27 of 30, 19 of 20 in control logic (survivors 10, 15, 23, 100)

The grid group passes after ``connect_supplies``. The routing items lie
between the trunk's wide nets and their neighbours; the router reported
none of them, and sign-off notes that it holds nets with a non-default
rule to the LEF's spacing. Their cause was not traced, and no routed ECO
followed this run.
