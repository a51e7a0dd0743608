Top run 11
==========

Run 11 routes the top in detail from trial 10b's filled database (run 9's
placement, run 10's clock tree and global-route stage, then hold repair,
global route and fill with half of M2 and 30% of M3 held back, all with
partition run 13's views) and finishes it by ``make`` to final views, GDS
and a sign-off run. It is the first top since run 6 with a routed
database, and the first at all whose router ran more than one iteration to
its end.

Detailed route
--------------

The route stage ran from ``fill.odb`` (``ROUTE_FROM_FILL=1``) with the
scripts of commit 1faf5f8 on 14 threads, by itself on the machine. The
router now stops after iteration 2 (``-droute_end_iter 2`` in
``flow/suwannee_tm_route_settings.tcl``), so that the final views, GDS and
a sign-off run fit in the same working session.

.. list-table::
   :header-rows: 1

   * - router iteration
     - time
     - violations after it
   * - 0 (first pass)
     - 54.5 min
     - 26,458
   * - 1
     - 73.6 min
     - 4,768
   * - 2
     - 32.5 min
     - 2,557

The stage took 9,971 s in all, with a peak of 40.8 GB, and left 1,591,956
um of wire and 1,162,494 vias; ``check_antennas`` found no violation. Run 7,
with 10% held back on every layer, had 9,759 and 7,863 violations after
iterations 1 and 2. The first pass of trial 10b, on the same database and
settings but in the session that had just routed it globally, left 35,186
violations against 26,458 here; the cause of that difference is not
known. The violations left after iteration 2, from the router's log:

.. list-table::
   :header-rows: 1

   * - kind
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - vias (V2 to V6)
   * - end-of-line keep-out
     - 0
     - 597
     - 92
     - 194
     - 33
     - 18
     - 0
     - 0
   * - metal spacing
     - 66
     - 41
     - 411
     - 110
     - 23
     - 6
     - 4
     - 0
   * - recheck
     - 0
     - 201
     - 111
     - 7
     - 0
     - 0
     - 0
     - 0
   * - short
     - 0
     - 101
     - 84
     - 66
     - 4
     - 12
     - 1
     - 7
   * - end of line
     - 0
     - 126
     - 30
     - 50
     - 8
     - 4
     - 0
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 150

Threshold-voltage ECO
---------------------

The extracted routed database read setup -259.07 ps (TNS -14.90 ns) at SS
and hold -93.13 ps (``report_worst_slack -min``, SS and FF). The stage's own
check, which reads the constraints again for each mode, read hold -63.92 ps
in the functional mode and -54.05 ps in shift mode.

The ECO stage stopped twice before it ran through:

1. Its swaps reached +0.40 ps of setup but took shift-mode hold from
   -54.05 to -59.65 ps, under the stage's hold check (no loss allowed).
   The top then allowed 10 ps (commit 726815d), since it repairs no hold
   after routing.
2. The same swaps then stopped on the stage's check that every change is a
   threshold-voltage swap: the sequence had traded an HB4xp67 delay cell
   for a BUFx4 of the same footprint (``hold29099``). With those cells
   kept (below), the shift-mode loss was 0.04 ps, so the swapped delay
   cells account for the rest of the first run's loss.

The ECO now keeps the hold repair's delay cells out of the swaps (commit
54987ed; from commit b4b6c8a it takes them from the level's
``hold_buffer_cells``, the same 13,441 cells here). The partition's
database holds no such cell, so its ECO is unchanged; its stages after the
route were marked current with ``make -t`` rather than run again.

With the hold cells kept, the swaps took setup from -259.07 to -46.28 ps in
one round (961 cells); the second round gained nothing. 70 endpoints stayed
over, the worst at the refill lanes' response registers
(``g_refill[2].u_lane.rsp_data[53]``), whose inputs carry the hold cells
that their late capture clock needs. The slew pass swapped 25 drivers in
two passes and left 13 whose pins stay over the limit. 1,011 cells were
swapped in all, SLVT 11.7% of 95,281 cells; the stage's check read hold
-54.09 ps in shift mode and -63.89 ps in the functional mode after the
swaps. The shift-mode loss of 0.04 ps is within the 1 ps that the top
now allows (commit d726381), down from the 10 ps that this run used.
The stage took 1,119 s, the final views 271 s.

.. list-table::
   :header-rows: 1

   * - 
     - routed, extracted
     - after the ECO (final views)
   * - setup WNS, TNS (SS)
     - -259.07 ps, -14.90 ns
     - -36.55 ps, -0.17 ns
   * - hold WNS (``report_worst_slack -min``, SS and FF)
     - -93.13 ps
     - -93.10 ps

The layout picture of the final DEF is ``runs/suwannee_tm_run11_route.png``
(cells, macros and M5).

Project checks on the final views
---------------------------------

Each check read ``build/suwannee_tm/final.odb`` with ``final.spef`` (SS),
at commit 54987ed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core_clk insertion delay
     - 908.4 ps (``g_slice[6].u_slice.part_head_desc[15]``)
     - 600 ps
   * - core_clk skew at the top
     - 203.7 ps (704.7 to 908.4 ps)
     - 100 ps
   * - trunk arrivals at the eight partition pins
     - 48.3 ps apart
     - 20 ps
   * - port clocks
     - port_clk3 skew 156.6 ps; port_clk1 and port_clk3 registers up to
       62.4 and 132.2 ps from their mean; the other port clocks and apb_clk
       pass
     - 100 ps; 30 ps
   * - hold cells
     - 14,565 (13,441 HB4xp67, 1,124 BUFx2), 1,453.7 um2, 9.33%
     - 8%
   * - SLVT share, utilization
     - 11.7% (11,164 of 95,265 cells); 75.9% of the core
     - 25%
   * - head-bank clock offsets (SS)
     - -55 to -32 ps for six banks; u_head1 +5.4 ps, u_head4 +1.4 ps; every
       slack in the tables positive at SS and FF
     - -40 ps, within 25 ps

The scan flush (``make scan-flush-suwannee_tm`` with run 11's ``final.v`` and
partition run 13's) traced 17 chains with no problem and flushed each with
0 mismatches (708 s).

Flat timing (``make flat-timing``, both levels' final netlists and SPEF,
partition run 13, 4,265 s on 2 threads beside the sign-off run) reads
setup -36.5 ps at SS (``g_slice[7].u_slice.forward_desc_c1[22]``) and hold
on core_clk of -67.4 ps at SS and -94.7 ps at FF in the functional mode
(-71.5 and -93.3 ps in shift mode), all at the DRAM request register
``dram_req3_data[2]``; at FF, apb_clk, port_clk3 and port_clk7 miss hold by
22.2, 14.7 and 11.5 ps at scan inputs. It lists the worst endpoint of each
clock, so a hold miss inside a partition behind those is not shown.

Sign-off run
------------

``signoff run signoff/suwannee_tm.toml --record -j 12`` ran at commit
54987ed with a clean working tree at its start, beside the project checks above, and
took 6,392 s (DRC alone 6,372 s over 673 windows). It ends SIGNOFF OPEN:
21 groups pass, and size, routing, IR drop, DRC, LVS, slack, clocks and
electrical are open, each on its pending row (``runs/suwannee_tm-run11-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - group
     - run 6
     - run 11
   * - slack
     - setup -211 ps (289 endpoints); hold -61 ps at FF (551)
     - setup -46.6 ps (69); hold -64.5 ps at FF (456), -26.0 ps at SS
   * - lvs
     - 2,777 shorts
     - 132 shorts
   * - routing
     - 40 of 44 items fail
     - 30 of 34 items fail (M2 end-of-line keep-outs 597)
   * - drc
     - 19 of 22 items fail (1,294 M4 bends)
     - 8 of 11 items fail, 7 to 94 shapes each
   * - ir
     - 36.2% VDD, 21.6% VSS
     - 6.27% VDD, 7.43% VSS (both at u_port1)
   * - electrical
     - 110 pins over the slew limit
     - 13 pins over (worst 422 ps)
   * - clocks
     - clock slew 309 ps at 683 pins (TT)
     - clock slew 227.7 ps at 1,506 pins (TT); 11 port registers up to
       90.5 ps from their mean

Most DRC shapes and many routing items lie in the channel between the east
partition rows (x 575 to 605 um, y 200 to 207 um), where trial 10b's
global route left 27 cells one track over.

What this run does not show
---------------------------

The route is not finished: the router stopped after iteration 2 by
setting. The ECO repairs no hold, and the top has no routed hold ECO. The
top's clock tree is run 10's, with its insertion delay; the diagnosis
below was not tried in a run. Where the IR drop builds up in u_port1's
footprint was not read.

Where the top's insertion delay goes
------------------------------------

The clock paths of run 10's clock-tree database, whose tree run 11 routes,
were read with OpenSTA at SS, with clock wires estimated on M5 as the stage
estimates them (placement parasitics). The 16,147 top flops on core_clk
arrive (late) at 774 to 966 ps, 891 ps on average;
the three regions differ little (west of the center column, median 896 ps;
center column 886 ps; east 875 ps). The latest flop,
``g_slice[3].u_slice.part_head_desc[37]``, arrives at 965.8 ps (late) through:

.. list-table::
   :header-rows: 1

   * - part of the path
     - buffers
     - delay
   * - the core_clk port, which drives the heads of nine chains
     - 
     - 46.5 ps
   * - the trunk's chain to the tree builder's root net, at the southwest corner
     - 2
     - 66.4 ps
   * - the tree builder's own buffered wire from (85, 10) to (386, 167) um
     - 5 (BUFx12f)
     - 227.9 ps
   * - delay buffers at the root of the register tree, balancing it against
       the gated branches
     - 8
     - 162.5 ps
   * - the register tree down to the flop, with long wires in the center column
     - 13
     - 462.5 ps

The database holds 153 delay buffers of the tree builder. Each 80 um step
of the trunk takes 38 to 40 ps, of which about 15 ps is wire: the buffers'
own delay dominates, so on M5 a longer step gains nothing. On the platform's
M6 and M7 (11.9 and 12.5 ohm/um, against 19.3 on M5) a step of about 160 um
would take about 0.39 ps/um against 0.48 (estimate by Elmore delay with the
layers' resistance and capacitance; not run), and about 0.31 ps/um with
double-width wires. The partitions' own trees take about 300 ps behind their
pins, so 600 ps in all leaves the trunk about 270 ps to the farthest pin,
880 um of channel from the southwest corner: 0.31 ps/um. Meeting the target
therefore needs the trunk on M6 and M7 at double width, as planned, and a
top tree that starts from a trunk tap in the center column rather than from
the southwest corner, with no delay chains at its root.
