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

A first detailed route on 8 threads, with the router's iterations
unlimited, had 60,355 violations at 90% of its first pass after 49 minutes;
it was stopped so that the top could reach GDS and sign-off in this pass.
The violations sit where the top's cells and wires crowd the center column
and the channels: the partitions take M1 to M5 over 62% of the die. The
routed top is therefore not clean, and its sign-off run below judges a
layout with known shorts and spacing faults.
