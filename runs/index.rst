Runs
====

Every run below is synthesis through the stage named, at 800 MHz on
core_clk, SS corner, 5% derates, 40 ps setup uncertainty, scan flops swapped
in, ideal clocks and placement parasitics up to placement. Hold is read, not
repaired, before the clock tree. From the clock tree on, clocks are
propagated; from global routing on, parasitics come from the routes, and
after detailed routing from extraction. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - 1
     - port_sched
     - first drop
     - global placement
     - -1,061 ps
     - -3,646 ns
     - not read
     - not routed
     - not routed
     - 10,745 um2 (cells)
     - port_sched-placement.rst
   * - 2
     - port_sched
     - 17:53 working copy
     - detailed placement
     - -3.31 ps
     - -0.024 ns
     - -8.68 ps
     - not routed
     - not routed
     - 12,809 um2
     - port_sched-placement.rst
   * - 5
     - port_sched
     - 18:50 working copy
     - detailed placement
     - -4.73 ps
     - -0.017 ns
     - -8.69 ps
     - not routed
     - not routed
     - 12,759 um2
     - port_sched-placement.rst
   * - 6
     - port_sched
     - 19:18 working copy
     - detailed placement
     - +4.78 ps
     - 0
     - -8.67 ps
     - not routed
     - not routed
     - 12,700 um2
     - port_sched-placement.rst
   * - 8
     - port_sched
     - 73b735c
     - detailed placement, views
     - -1.64 ps
     - -0.0055 ns
     - -8.67 ps
     - not routed
     - not routed
     - 12,924 um2 (53%)
     - this table
   * - 9
     - port_sched
     - c3a7bd1
     - GDS, sign-off run
     - -272 ps (sign-off, SS)
     - -165 ns
     - -28.5 ps (sign-off, FF)
     - 0
     - 2 shorts
     - 13,476 um2 (55%)
     - port_sched-route.rst, port_sched-clock-tree.rst, port_sched-offsets.rst
   * - 10
     - port_sched
     - 3eb8c54 (RTL freeze)
     - GDS, sign-off run
     - -164 ps (sign-off, SS)
     - -88.4 ns
     - met at FF; removal -16.1 ps in shift mode
     - 0
     - 0
     - 13,858 um2 (55.6%)
     - port_sched-run10.rst
   * - 10 ECO
     - port_sched
     - 3eb8c54 (RTL freeze)
     - GDS, sign-off run
     - -55.0 ps (sign-off, SS)
     - -2.58 ns
     - met at FF; removal -16.1 ps in shift mode
     - 0
     - 0 (wires of run 10)
     - 13,858 um2 (55.6%)
     - port_sched-run10-eco.rst
   * - 10 ECO route
     - port_sched
     - 3eb8c54 (RTL freeze)
     - GDS, sign-off run
     - -54.8 ps (sign-off, SS)
     - -2.58 ns
     - met (+5.0 ps), removal met
     - 0
     - 0 (32 nets rerouted)
     - 13,860 um2 (55.7%)
     - port_sched-run10-eco-route.rst
   * - 11
     - port_sched
     - 3eb8c54 (RTL freeze)
     - GDS, sign-off run (threshold-voltage ECO; the routed ECO stopped)
     - -0.31 ps (sign-off, SS), 1 endpoint
     - -0.0003 ns
     - met
     - 0
     - 0
     - 10,761 um2 cells (55.7%)
     - port_sched-run11.rst
   * - 12
     - port_sched
     - 3eb8c54 (RTL freeze), run 11's swapped database
     - routed ECO, stopped (DRT-1231 on two flops, with and without useful skew); final views are run 11's
     - -0.31 ps (run 11)
     - -0.0003 ns (run 11)
     - +6.51 ps before routing (no useful skew)
     - 0
     - 496 router violations (useful skew, 64 iterations); no result without it
     - not measured
     - port_sched-run12.rst
   * - 13
     - port_sched
     - 3eb8c54 (RTL freeze), run 11's routed database
     - GDS, sign-off run: SIGNOFF PASS (threshold-voltage ECO in two rounds; routed ECO off)
     - +0.025 ps (sign-off, SS)
     - 0
     - +0.124 ps (sign-off)
     - 0
     - 0
     - 10,761 um2 cells (55.7%)
     - port_sched-run13.rst
   * - 1
     - suwannee_tm
     - 18:20 working copy
     - detailed placement
     - -118.1 ps
     - -2.34 ns
     - -8.70 ps
     - not routed
     - not routed
     - 238,657 um2 (74%)
     - suwannee_tm-placement.rst
   * - 2
     - suwannee_tm
     - 18:50 working copy
     - detailed placement
     - -42.9 ps
     - -1.43 ns
     - -8.70 ps
     - not routed
     - not routed
     - 241,387 um2 (75%)
     - suwannee_tm-placement.rst
   * - 3
     - suwannee_tm
     - 19:50 working copy
     - detailed placement
     - -94.2 ps
     - -4.33 ns
     - -10.9 ps
     - not routed
     - not routed
     - 235,452 um2 (75%)
     - suwannee_tm-placement.rst
   * - 4
     - suwannee_tm
     - 73b735c, views of port_sched run 8
     - global placement (detailed placement stopped unfinished)
     - -2,427 ps before repair
     - -56.8 ns before repair
     - not read
     - not routed
     - not routed
     - 241,017 um2 (75%)
     - not diagnosed; run 1 read -1,910 ps at the same point, all on scan-port wires, before repair
   * - 5
     - suwannee_tm
     - 3fdd41d, views of the partition clock tree
     - clock tree (stopped)
     - -57.9 ps placed; -456 ps after the tree
     - -0.229 ns placed; -158 ns after the tree
     - -764 ps after the tree, not repaired
     - not routed
     - not routed
     - 242,995 um2 (75%)
     - suwannee_tm-clock-tree.rst
   * - 6
     - suwannee_tm
     - 3eb8c54 (RTL freeze), views of port_sched run 10
     - GDS (router's first pass only), sign-off run
     - -211 ps (sign-off, SS)
     - -13.3 ns
     - -61 ps (sign-off, FF)
     - 154 (global route)
     - 79,632 (router), 2,777 shorts
     - 249,469 um2 (75.8%)
     - suwannee_tm-run6.rst
   * - 7
     - suwannee_tm
     - 3eb8c54 (RTL freeze), views of port_sched run 10
     - detailed route, stopped in its third iteration
     - -208 ps (global route, SS)
     - -31.4 ns
     - -33.4 ps (global route, FF)
     - 320 cells by one track (global route)
     - 7,863 (router, second iteration)
     - 248,226 um2 (75%)
     - suwannee_tm-run7.rst
   * - 8
     - suwannee_tm
     - 3eb8c54 (RTL freeze), views of port_sched run 10 ECO
     - fill (no detailed route)
     - -181.7 ps (global route, SS)
     - -23.5 ns
     - -43.0 ps (global route, FF); functional hold repair stopped at -90.1 ps
     - 324 cells by one track (global route)
     - not routed
     - 15,283 um2 cells (75.6%)
     - suwannee_tm-run8.rst
   * - 9
     - suwannee_tm
     - 3eb8c54 (RTL freeze), early views of port_sched run 11
     - fill (no detailed route)
     - -255.3 ps (global route, SS)
     - -36.4 ns
     - -43.5 ps (global route); functional hold repair stopped short (RSZ-0064)
     - 322 cells by one track (global route)
     - not routed
     - not measured
     - suwannee_tm-run9.rst
   * - 9b
     - suwannee_tm
     - as run 9, repair chains moved and 30 global-route iterations
     - hold repair (global route not finished)
     - -102.2 ps (after the tree, placement parasitics)
     - -7.65 ns
     - -158.7 ps after the tree; -160.5 ps before hold repair
     - not finished
     - not routed
     - not measured
     - suwannee_tm-run9.rst
   * - 10
     - suwannee_tm
     - 3eb8c54 (RTL freeze), run 9's placement, final views of port_sched run 11
     - detailed route stopped after the router's first pass
     - -175.4 ps (global route, SS)
     - -15.1 ns
     - -54.6 ps (global route); functional hold repair stopped at -67.0 ps (RSZ-0064)
     - 0
     - 47,683 router violations after the first pass
     - not measured
     - suwannee_tm-run10.rst
   * - 10b
     - suwannee_tm
     - as run 10 from its global-route database, half of M2 and 30% of M3 held back, views of port_sched run 13
     - detailed route stopped at 90% of the router's first iteration (6,407 violations)
     - -185.6 ps (global route, SS)
     - -13.9 ns
     - -61.0 ps (global route); functional hold repair stopped at -67.0 ps (RSZ-0064)
     - 27 cells by one track
     - 35,186 router violations after the first pass
     - not measured
     - suwannee_tm-run10.rst
   * - 11
     - suwannee_tm
     - as trial 10b from its filled database, views of port_sched run 13
     - GDS (route stopped after iteration 2), sign-off run: SIGNOFF OPEN, 21 groups pass
     - -36.55 ps (final views, SS; -259.07 ps before the ECO)
     - -0.17 ns
     - -93.10 ps (final views, SS and FF)
     - 27 cells by one track (trial 10b's global route)
     - 2,557 router violations after iteration 2
     - 15,579.2 um2 cells, 75.9% of the core
     - suwannee_tm-run11.rst
   * - clock trial 8
     - suwannee_tm
     - as run 10's placement, views of port_sched run 13
     - clock build and balance, stopped before setup repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - suwannee_tm-clock-trunk.rst
   * - IR grid trial
     - suwannee_tm
     - as run 11's floorplan
     - power grid (flow estimate on a fresh pdn stage: 6.98 mV VDD, 6.42 mV VSS at the partitions)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - suwannee_tm-ir-drop.rst
   * - placement trials 1 and 2
     - suwannee_tm
     - as run 9's netlist, views of port_sched run 13
     - global placement fenced by the specification's regions, then a global route probe (not committed)
     - not comparable (no buffers)
     - not read
     - not read
     - 1,218 and 908 tracks (run 9: 2)
     - not routed
     - not read
     - suwannee_tm-placement-dataflow.rst
   * - 14
     - port_sched
     - 3eb8c54, outline fixed at 137.376 x 187.920 um
     - GDS, views, sign-off run: SIGNOFF PASS, 28 groups pass
     - +5.11 ps (final views, SS; sign-off +5.112 ps)
     - 0
     - +1.24 ps (final views; sign-off +1.498 ps)
     - none
     - 0 router violations after iteration 5
     - 10,778.8 um2 cells and 3,160.1 um2 macros, 56.0% of the core
     - port_sched-run14.rst
   * - 12
     - suwannee_tm
     - 3eb8c54, fixed outline, early views of port_sched run 14
     - global-route stage (no detailed route)
     - -90.86 ps (global-route stage, placement estimate; -32.64 ps after placement)
     - -4.41 ns
     - -173.85 ps before hold repair (clock-tree stage)
     - see the record
     - not routed
     - not read
     - suwannee_tm-run12.rst
   * - partition clock trials t0 to t6
     - port_sched
     - as run 14's placement
     - clock tree (branch tree of commit 2450c80)
     - -0.08 ps after the stage's repair (t6; t0 -0.83 ps)
     - -0.08 ps
     - not read
     - not routed
     - not routed
     - not read
     - port_sched-clock-insertion.rst
   * - clock trial 9
     - suwannee_tm
     - as run 12's placement and views
     - clock build and balance, stopped before setup repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - suwannee_tm-clock-trunk.rst
   * - 13
     - suwannee_tm
     - 3eb8c54, run 12's placement, early views of port_sched run 15
     - route stage (detailed route stopped four times, last after 35,858 violations in its first pass, not finished)
     - -101.66 ps (global-route stage, placement estimate); -116.76 ps on the route stage's global route
     - -3.94 ns
     - -37.23 ps (functional mode) and +15.00 ps (shift mode) after the route stage's hold repair, placement estimate
     - 44 tracks
     - see the record
     - not read
     - suwannee_tm-run13.rst
   * - trunk repeater study
     - suwannee_tm
     - chains on M7 and M6, copies of run 13's clock databases
     - measurement (scripts/trunk_wire.tcl)
     - not applicable
     - not applicable
     - not applicable
     - not routed
     - not routed
     - not read
     - suwannee_tm-trunk-repeaters.rst
   * - scan reorder prototype
     - suwannee_tm
     - copy of run 13's first global-route database
     - scan chains reordered by clock arrival (not in the flow)
     - -87.12 ps (placement estimate; -99.45 ps before)
     - not read
     - scan-input hold misses 714 to 45 at SS, 3,154 to 829 at FF
     - not routed
     - not routed
     - not read
     - suwannee_tm-scan-reorder.rst
   * - bench parking mix
     - testbench
     - RTL 3eb8c54
     - bench runs (model of parked flows)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - bench-parking.rst
   * - bench survivors
     - testbench
     - RTL 3eb8c54
     - proof of top mutant 23 (make low-first-mutant-proof), mutant 7 analysis
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - bench-survivors.rst
   * - bench refill order
     - testbench
     - RTL 2cf3fdd
     - sweep with refill answers out of order (top mutants 5, 93, 96), make prefetch-proof (100), analysis of 10
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - bench-refill-order.rst
   * - 15
     - port_sched
     - 3eb8c54, designed clock tree of commit 2450c80, routed ECO on
     - GDS, views, sign-off run: electrical fails (43 pins over the slew limit), routing passes on a second run
     - +5.21 ps (final views, SS)
     - 0
     - +4.49 ps (final views)
     - none
     - 0 router violations after iteration 4; routed ECO 0 after iteration 4
     - 10,723.3 um2 cells, 55.7% of the core
     - port_sched-run15.rst
   * - 16
     - port_sched
     - 3eb8c54, run 15's ECO database, routed ECO with the slew split of commit c58dd0f
     - GDS, views, sign-off run: SIGNOFF PASS
     - +5.226 ps (sign-off, SS)
     - 0
     - +4.485 ps (sign-off)
     - none
     - routed ECO 0 router violations after iteration 4
     - 10,724.0 um2 cells, 55.7% of the core
     - port_sched-run16.rst
   * - 14
     - suwannee_tm
     - 3eb8c54, run 12's placement, final views of port_sched run 15, scan chains reordered before hold repair
     - route stage to fill (stopped there to judge the global route)
     - -101.66 ps (global-route stage, placement estimate); -140.12 ps on the route stage's global route
     - -11.19 ns (route stage's global route)
     - -37.23 ps (functional mode) and +15.00 ps (shift mode) after hold repair with 976 and 621 buffers, placement estimate; -100.16 ps on the global route
     - 71 tracks
     - not routed
     - not read
     - suwannee_tm-run14.rst
   * - 15
     - suwannee_tm
     - 3eb8c54, run 12's synthesis, floorplan and grid, final views of port_sched run 15, channel between the east rows blocked in global placement
     - placement (clock build started at the stop)
     - -47.57 ps (placement estimate)
     - -0.07 ns
     - not read
     - not routed
     - not routed
     - not read
     - suwannee_tm-run15.rst
   * - 16
     - suwannee_tm
     - 3eb8c54 on a new machine, early views of a partition run of the same RTL to its clock-tree stage, east row channel blocked in global placement
     - route stage to fill; detailed route killed for memory in its first pass
     - -14.45 ps (placement); -113.25 ps on the route stage's global route
     - -7.10 ns (route stage's global route)
     - -48.82 ps (functional mode) after hold repair with 3,937 buffers; -84.16 ps on the global route
     - 0 tracks
     - 12,746 router violations at 40% of the first pass, when killed
     - 247,335 um2 design area at placement
     - suwannee_tm-run16.rst
   * - 17
     - port_sched
     - a806d6b (mends of the parked-ready queue, bank waits, bucket changes and reset edges)
     - GDS, views, sign-off run
     - -75.72 ps (final views, SS)
     - -20.33 ns
     - +4.51 ps (final views)
     - 0 tracks
     - routed ECO 0 router violations after iteration 5
     - 11,376.0 um2 cells, 58.4% of the core
     - port_sched-run17.rst
   * - 18
     - port_sched
     - ccd061d (descriptor lookup path restructured)
     - global-route stage
     - -242.50 ps on its global routes; -3.96 ps on the placement estimate after repair
     - -173.20 ns (global routes)
     - not read
     - not measured
     - not routed
     - 14,008 um2 design area at the clock-tree stage
     - port_sched-run18.rst
   * - 19
     - port_sched
     - 7615ba7 (as run 18), bucket macro on the west edge, 40 ps setup margin at placement (commit c882659)
     - GDS, views; sign-off's physical groups pass
     - +5.15 ps (final report, SS)
     - 0.00 ns
     - +7.41 ps (final report)
     - 0 tracks
     - routed ECO 0 router violations after iteration 4
     - 12,786 um2 after synthesis
     - port_sched-run19.rst
   * - 17
     - suwannee_tm
     - 2cf3fdd's top RTL at commit c882659, early views of partition run 19's clock-tree stage
     - route stage to fill
     - -30.35 ps (placement); -97.20 ps on the route stage's global route
     - -3.38 ns (route stage's global route)
     - -94.94 ps (functional mode) after hold repair with 4,972 buffers; -51.63 ps on the global route
     - 0 tracks
     - not routed
     - 247,341 um2 design area at placement
     - suwannee_tm-run17.rst
   * - 20
     - port_sched
     - 2cf3fdd (link store, slot-state decode), run 19's floorplan
     - GDS, views, sign-off runs (SIGNOFF OPEN on mutants, then SIGNOFF PASS with the new tests)
     - +5.914 ps (sign-off, SS)
     - 0.00 ns
     - +5.804 ps (sign-off, FF)
     - 0 tracks
     - routed ECO 0 router violations after iteration 5
     - 12,122.6 um2 cells, 61.4% of the core
     - port_sched-run20.rst
   * - 18
     - suwannee_tm
     - 2cf3fdd's top RTL at commit 89ce5e6, run 17's placement, final views of partition run 20
     - detailed route and ECO stage (route stage to fill three times, 18a to 18c)
     - -87.01 ps on 18c's global route after its repair; -85.75 ps routed (extracted, ECO stage)
     - -2.73 ns (global route); -4.03 ns routed
     - +0.05 ps on the global route (18c); -105.50 ps routed at FF
     - 0 tracks
     - 0 router violations after iteration 7
     - run 17's placement
     - suwannee_tm-run18.rst
   * - 19
     - suwannee_tm
     - 2cf3fdd's top RTL at commit 0cc55f9, run 17's placement, final views of partition run 20
     - clock stage to GDS, views and sign-off (request stages at their pins, trunk lifted to M6 and M7)
     - -16.26 ps after the global-route stage; -14.64 ps on the route stage's global route; -22.74 ps routed (extracted), +0.27 ps after the ECO stage's swaps; -2.18 ps at sign-off
     - -42.37 ps routed; -4.20 ps at sign-off
     - +0.04 ps on the global route; -56.06 ps routed at FF before the routed ECO; -13.58 ps at FF at sign-off
     - 0 tracks
     - 0 router violations after iteration 7, and after iteration 4 of the routed ECO
     - run 17's placement
     - suwannee_tm-run19.rst
