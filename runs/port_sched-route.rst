Partition to GDS, run 9
=======================

Run 9 took ``port_sched`` from synthesis to GDS: RTL and flow through the
clock tree at commit c3a7bd1, global route with the script of commit
a114b01, hold repair, fill and detailed route with the scripts of commits
6789073 and d4123b9, extraction with that of c3a7bd1, and the netlist
written again without physical cells by the change of a3e40c0. It ran on 8 threads. The
stages before detailed route were run by hand where a fix to a later stage
would otherwise have rebuilt the earlier ones; each script is the committed
one.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 93 s
     - 62,089 logic cells, 10,656 flops, 19.3% SLVT
   * - floorplan, power grid
     - 67 s
     - core 134.352 x 183.6 um, 52.4%
   * - global and detailed placement
     - 425 s
     - setup WNS -2.84 ps, TNS -13.9 ps (ideal clocks)
   * - clock tree and setup repair
     - 601 s
     - setup +0.84 ps, hold -54.6 ps (placement parasitics)
   * - global route, slew repair
     - 93 s
     - no overflow; 31% of M2 to M5 used
   * - hold repair, global route, fill, detailed route
     - about 45 min
     - 2,724 hold buffers; 2 violations left after routing
   * - extraction, views, GDS
     - about 5 min
     - 465,118 um of wire, 913,325 vias

What the run found
------------------

Repair at global route does not finish. With SS and FF loaded, setup repair
on 2,026 endpoints ran 27 minutes without its first progress line; at SS
alone, on 2,548 endpoints, it ran 20. Each move updated the timing of the
whole block with every touched net routed again. Setup repair at global
route is now off, and hold is repaired against placement parasitics.

Hold repair with the scan enable free inserted 11 buffers and stopped at
-37 ps: the scan pins' setup at the functional period blocked every fix.
Repaired in the functional mode and then in shift mode, it inserted 2,724
buffers (1.94% of the cell area) and reached +10 ps at placement
parasitics.

The placer fills beside a cell with fill of the same implant and stopped
(DPL-0050, no fillers for SLVTN) when given RVT fill alone. detailed_route
no longer takes layer flags (DRT-0509).

Global-route parasitics read far worse than the placement estimate: setup
WNS +0.84 ps after the tree became -254 ps, and hold +10 ps became -34 ps.

The two violations left by the router are shorts where the M5 straps, carried
to the die's edge, meet the north pins ``dep_valid`` and ``dep_data[37]``.
The straps now stop at the core's edge.

Sign-off
--------

``signoff run signoff/port_sched.toml`` on this database (build folder
signoff_ps1) gave these misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup, func, SS
     - -272 ps, 2,879 of 21,672 endpoints
     - write-queue forwarding: a lookup row compared in one bank's queue
       feeds another bank's queue data in the same cycle, about 27 levels;
       placement parasitics hid it
   * - slack, hold, func and shift, FF
     - -28.5 ps, 43 endpoints (TT: -14 ps, 7)
     - scan inputs in the calendar's bucket queue; repaired against
       placement parasitics only
   * - slack, removal, shift
     - -44.7 ps at SS, 4 endpoints each
     - the reset pins reach the synchronizers' reset pins unbuffered in
       shift mode
   * - electrical, slew
     - 148 pins over 320 ps at SS, worst 457 ps
     - no slew repair after routing
   * - electrical, port buffers
     - 3 ports
     - core_rst_n, port_rst_n and scan_in[1] meet logic with no buffer
   * - crossings
     - 1 unlisted
     - the departure-loss level into its synchronizer; now listed
   * - lvs, shorts
     - 2
     - the strap and pin shorts above

A second run on the same database (build folder signoff_ps2, commit
a3e40c0, with the crossing listed and the misses above in
``signoff/pending``) ended SIGNOFF OPEN: 20 checks pass, among them
crossings, equivalence, DRC, IR drop, power (35.1 mW on the sustained
workload), coverage and mutants, and gatesim, routing, lvs, slack, clocks
and electrical stay open. It recorded its figures in ``runs/signoff.csv``
with ``--record``.

Project checks on the same database (SS, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core_clk insertion delay
     - 359.6 ps
     - 600 ps (partition budget 200 ps)
   * - core_clk skew
     - 90.9 ps, FAIL
     - 80 ps
   * - port_clk insertion, skew
     - 71.1 ps, 3.1 ps
     - 600 ps, 80 ps
   * - hold buffers
     - 198.6 um2, 1.94% of cell area
     - 8%
   * - SLVT
     - 13.9% of cells
     - 25%
   * - utilization
     - 54.3%
     - 53% at the start
   * - SRAM clock offsets at SS
     - see the offset table
     - about -40 ps

Next run: pipeline the write-queue lookup ahead of the data write, repair
setup at placement with a margin for the global-route gap, repair slew after
routing, buffer the three ports, and take the hold repair to extracted
parasitics by ECO.
