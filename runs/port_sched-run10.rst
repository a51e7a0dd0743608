Partition to GDS, run 10
========================

Run 10 took ``port_sched`` from synthesis to GDS at the frozen RTL (commit
3eb8c54) on 8 threads. Synthesis through global route ran by ``make
gds-port_sched`` with the scripts of commit 03c7de6 and platform.tcl of
8d96c75; the route stage (hold margin 20 ps, commit 71d3fad), the final
views, the GDS and the three timing views were then run by hand with the
commands that ``make`` gives, because the first route stage, with a 40 ps
hold margin, was stopped and the settings change would otherwise have
rebuilt the clock tree and global route unchanged. Each script is the
committed one.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 86 s
     - 62,548 logic cells, 10,884 flops, 12,260 um2 with macros
   * - floorplan, power grid
     - 68 s
     - core 135.648 x 183.600 um, 52.7%; 10,880 flops swapped to SDFH
   * - global and detailed placement
     - 367 s
     - 199 port buffers; setup WNS 0 ps (ideal clocks); 53%
   * - clock tree and setup repair
     - 283 s
     - SRAM clock pins at -39.1 to -42.9 ps from the flop mean; setup
       -1.42 ps, hold -34.4 ps (placement parasitics)
   * - global route, slew repair
     - 135 s
     - no overflow; 31.5% of M2 to M5 used
   * - hold repair, global route, fill, detailed route
     - 76 min
     - 4,721 hold buffers (func); none needed in shift mode; 0 violations
       after 7 stubborn-tile iterations; 0 antenna violations
   * - extraction, views, GDS, three timing views
     - about 5 min
     - 477,838 um of wire, 922,130 vias

What changed from run 9
-----------------------

- The descriptor write queues look the row up in the cycle of the bank
  read and register the answer (RTL freeze commit 3eb8c54).
- Every switching port has a BUFx4 of its own (``buffer_ports``).
- Slew and capacitance are repaired at global route with margins of 30% and
  20%.
- After the tree, clock wires are estimated on M5 (19 ohm/um) in every
  session, where the platform's RC file had set them back to 51 ohm/um.
- Hold margin 20 ps. A first route stage with 40 ps found 11,888 endpoints
  under the margin and inserted 23,400 buffers (about 17% of the cell
  area); it was stopped.

Sign-off
--------

``signoff run signoff/port_sched.toml`` on this database (build folder
signoff_ps10, pending rows of run 9) ended SIGNOFF FAIL only because four
pending rows named misses that no longer fail: clocks, routing, LVS and the
gate-level runs from random and all-ones starts now pass. The rows were
removed, the open items written with run 10's figures, and the run
repeated on the same database (signoff_ps10b, commit 966ea48): SIGNOFF
OPEN, 25 checks passing (among them timing constraints, clocks, crossings,
equivalence, RTL, routing, DRC, LVS, grid, IR drop, power at 35.65 mW on the
sustained workload, the bench, the gate-level runs, coverage and mutants),
with slack and electrical open on their pending rows. It recorded its
figures in ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
   * - setup, func, SS
     - -272 ps, 2,879 endpoints
     - -164 ps, 2,210 of 22,128 endpoints
   * - hold, FF
     - -28.5 ps, 43 endpoints
     - met
   * - removal, shift
     - -44.7 ps
     - -16.1 ps (SS), port_rst_n into the port reset synchronizer
   * - slew, SS
     - 148 pins, worst 457 ps
     - 14 pins, worst 341 ps
   * - port buffers
     - 3 ports without
     - none without
   * - clock slew, TT
     - 135.6 ps at 48 pins
     - met
   * - routing, LVS
     - 2 shorts
     - clean
   * - gate-level runs
     - assertion before reset
     - pass

Setup misses at SS by endpoint group (extracted parasitics, worst slack):
the descriptor queues' early lookup -164 ps (its input now starts at the
calendar's select through the read row), the calendar's occupied bits
-136 ps, slot state -101 ps, queue data -99 ps, the bank addresses -98 ps,
the calendar's ahead registers -95 ps and bucket queue -88 ps. No single
path dominates any more; closing them needs setup repair on extracted
parasitics or further pipelining.

Project checks on the same database (SS, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
     - limit
   * - core_clk insertion delay
     - 359.6 ps
     - 318.0 ps
     - 600 ps (partition budget 200 ps)
   * - core_clk skew
     - 90.9 ps, FAIL
     - 47.2 ps
     - 80 ps
   * - port_clk insertion, skew
     - 71.1 ps, 3.1 ps
     - 61.6 ps, 2.3 ps
     - 600 ps, 80 ps
   * - hold buffers
     - 1.94% of cell area
     - 344.2 um2, 3.22% of 10,698 um2
     - 8%
   * - SLVT
     - 13.9% of cells
     - 12.8% (9,469 of 74,170)
     - 25%
   * - utilization
     - 54.3%
     - 55.6%
     - 53% at the start
   * - SRAM clock offsets, SS
     - two outside 25 ps of plan
     - all five within 25 ps of -40 ps; setup slack on the paths into them
       negative (worst -97.8 ps at u_desc0.u_macro)
     - about -40 ps
