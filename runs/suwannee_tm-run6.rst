Top to GDS, run 6
=================

Run 6 took ``suwannee_tm`` from synthesis to GDS at the frozen RTL (commit
3eb8c54) in a worktree of its own, with views of partition run 10. It
started before the partition was routed, from an abstract LEF written from
the partition's power-grid database of run 10 and the Liberty views of
partition run 9; the abstract of run 10's routed database came out
identical (same size, pins and M1 to M5 obstructions), and run 10's Liberty
views and GDS replaced the early ones before hold repair. Synthesis
through the clock tree ran by ``make`` (``-o`` on the partition's views) on
6 threads; global route, routing, final views and GDS ran as listed below,
each with the committed script of the commit named.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 74 s
     - 65,245 logic cells, 16,766 flops, 15.6% SLVT
   * - floorplan, power grid
     - 250 s
     - partition 137.376 x 187.920 um, die 816.480 x 408.240 um, center
       column 202.176 um; 16,746 flops swapped to SDFH
   * - global placement, scan stitch
     - 1,469 s
     - 17 chains (eight through the partitions)
   * - detailed placement
     - 1,782 s
     - 1,106 port buffers; setup WNS -27.1 ps, TNS -29.9 ps (ideal
       clocks); 75% of the core with the partitions
   * - clock tree, trunk, setup repair (c73a494)
     - 804 s
     - trunk pins at 472.9 to 486.3 ps; the top's tree behind 2 chain and
       8 delay buffers, flops at 785.8 ps mean, partition flops expected at
       782.6 ps; head-bank clock pins -28.9 to -40.6 ps from the flop mean;
       setup -107 ps, hold -218 ps (placement parasitics)
   * - slew repair on the placement estimate (613d28f)
     - 78 s
     - setup -92 ps
   * - hold repair, global route, fill (a757cd8 settings)
     - about 30 minutes
     - 18,659 hold buffers in the functional mode, 8,967 in shift mode;
       154 global-route overflows (143 on M6) with 10% held back
   * - detailed route from the filled database (ROUTE_FROM_FILL, 17a51c8)
     - 2,777 s on 14 threads
     - the router's first pass only (``-droute_end_iter 0``): 79,632
       violations left; 1,443,610 um of wire, 1,403,000 vias; no antenna
       violation reported
   * - extraction, final views, GDS
     - about 10 minutes
     - final.gds with the eight partitions of run 10

Runs that were stopped or tried on the way, each of which decided a
setting:

- Clock-tree trials on top run 5's placement (scratch builds, 2 threads
  each): ``-repair_clock_nets`` took setup after the tree from -86 to
  -68 ps and hold from -419 to -222 ps; adding
  ``-distance_between_buffers 60`` gave -102 ps. The first became the top's
  setting (commit c73a494).
- Global routing with 25% of each layer held back was still removing
  overflow after 24 extra iterations (about 40 minutes); it was stopped, and
  the top now holds back 10% and lets overflow through (a757cd8).
- Slew repair on global-route parasitics showed no progress on 80,569 nets
  in 15 minutes; it was stopped, and the top now repairs slew on the
  placement estimate (613d28f).

Layout picture of the routed top (``flow/picture.py`` on final.def: cell
outlines blue, partitions grey with their M5 straps, head banks and pins
green, M5 wiring red): ``runs/suwannee_tm_route.png``.

A first detailed route on 8 threads, with the router's iterations
unlimited, had 60,355 violations at 90% of its first pass after 49 minutes;
it was stopped so that the top could reach GDS and sign-off in this pass.
The violations sit where the top's cells and wires crowd the center column
and the channels: the partitions take M1 to M5 over 62% of the die. The
routed top is therefore not clean, and its sign-off run below judges a
layout with known shorts and spacing faults.

Sign-off
--------

``signoff run signoff/suwannee_tm.toml -j 12 --record`` ran on this
database from the worktree at commit 17a51c8 (build folder signoff_top6),
with partition run 10's LEF, GDS and Liberty views. Groups as reported:

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figure or cause
   * - bench, design, coverage, grid, macros, mutants, parasitics, corners,
       constrained, exceptions, sdc, power, placement
     - pass
     -
   * - size
     - open
     - 65,245 logic cells against 42,000
   * - structure
     - fail
     - apb_paddr[1:0] and apb_pwdata[31:13] unread; the register map ignores
       them, now listed under [[allow]] (commit 6a1db35)
   * - crossings
     - fail
     - the departure-loss entry matched nothing at the top, where the
       partition is a hardened block; removed (6a1db35)
   * - gatesim
     - fail
     - the partition RTL's write-queue assertion fired from random starts
       before reset; the partition's checks now start after reset
       (6a1db35)
   * - equiv, rtl
     - fail
     - the 16 partition scan inputs, tied in the RTL and rewired by the
       stitch
   * - electrical
     - fail
     - 110 pins over 320 ps at SS, worst 564 ps
   * - slack
     - fail
     - setup -211 ps at SS (289 of 34,897 endpoints), output setup -126 ps,
       hold -61 ps at FF (551 endpoints), removal -34 ps in shift mode
   * - lvs
     - fail
     - 2,777 shorts from the stopped detailed route
   * - clocks
     - fail
     - clock slew 309 ps at 683 pins (TT); core_clk port registers up to
       132 ps from their mean
   * - ir
     - fail
     - 36.2% VDD, 21.6% VSS
   * - routing, drc
     - fail
     - 40 of 44 routing items and 19 of 22 deck items (1,294 M4 bends,
       corner spacing on M2 to M4), from the stopped detailed route
   * - levels
     - open
     - the partition's run is OPEN

The whole run ended SIGNOFF FAIL with 14 groups passing, in 73 minutes. It
recorded its figures in ``runs/signoff.csv`` with ``--record``. The scan
flush of the routed top with the partitions' routed netlists
(``make scan-flush-suwannee_tm``) traced 17 chains with no problem and
flushed each with 0 mismatches.

A run of the structure, crossings, equiv and gatesim groups at commit
6a1db35 on the same database (signoff_top6_fix) passed structure (21 unread
inputs listed), crossings and all 24 gate-level runs; its equivalence run
stopped with an ERROR because [[inserted]] names top ports only, and that
entry was taken back (commit after 6a1db35).

Project checks on the routed database (SS, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core_clk insertion delay
     - 987.9 ps (g_slice[0] head descriptor register)
     - 600 ps
   * - core_clk skew at the top
     - 263.6 ps (724.2 to 987.9 ps)
     - 100 ps
   * - trunk arrivals at the eight partition pins
     - 60.3 ps apart (balanced within 13.4 ps on placement parasitics)
     - 20 ps
   * - port clocks
     - insertion 95 to 310 ps; skew over 100 ps on port_clk1 and 3, and
       port registers 57 to 98 ps from their mean on ports 1, 3, 5 and 7
     - 600 ps, 100 ps, 30 ps
   * - hold buffers
     - 27,626, 2,013.9 um2, 12.71% of 15,848 um2
     - 8%
   * - SLVT, utilization
     - 9.2% of 107,148 cells; 75.8% of the core with partitions and banks
     - 25%
   * - head-bank clock offsets, SS
     - u_head0 at -10.0 ps, the others within 25 ps of -40 ps; setup into
       u_head7 -58.8 ps and u_head1 -36.4 ps
     - about -40 ps
   * - flat timing, FF func
     - hold -61.1 ps on core_clk, -10.0 ps on port_clk7, -3.2 ps on port_clk1
     - met
   * - flat timing, SS shift
     - setup met; hold -29.5 ps at port 3's reset synchronizer
     - met
   * - scan flush
     - 17 chains, 0 mismatches
     - every chain
   * - flat timing, FF shift
     - hold -61.1 ps at a scan input on core_clk, -33.5 ps on port_clk1,
       -22.8 ps (removal) at port 3's reset synchronizer, -10.0 ps on
       port_clk7; run later on a free machine, with the scripts of commit
       9e06ba8
     - met
   * - flat timing, SS func
     - setup -211.2 ps (core_clk, at rdata[18]); hold -34.5 ps at a scan
       input; core_clk skew 291.6 ps across the hierarchy (696.2 to 987.9
       ps); port_clk1 and 3 skew 158.0 and 102.4 ps, and the registers of
       ports 1, 3, 5 and 7 35.6 to 99.5 ps from their mean. The first
       session was killed for memory beside the sign-off run; this one ran
       later on a free machine, with the scripts of commit 9e06ba8
     - met
