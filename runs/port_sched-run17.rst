Partition run 17
================

Run 17 lays out the partition's new RTL (commit a806d6b), which mends the
parked-ready queue, bounds the waits at a busy descriptor bank, keeps a
bucket change free with equal increments and registers every reset in
front of the two-clock FIFOs. It ran by ``make gds-port_sched
abstract-port_sched`` with the scripts of that commit, from an empty build
folder in a separate checkout, on 8 threads, on a new machine. Beside it,
sign-off's function checks ran with 2 to 4 jobs.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (frozen RTL)
     - run 17
   * - logic cells, without buffers and ties
     - 63,664
     - 68,549 (+7.7%)
   * - flops
     - 10,884
     - 10,842
   * - cell area with macros
     - 12,327.4 um2
     - 12,908.5 um2 (+4.7%)

The new logic is mostly the wake marks' second write source in the slot
state, the 32-flow group summaries and the group select of the wake-mark
picker, and the grant-hold counters of the descriptor banks. The outline is
fixed, so the design area at placement reads 56% of the core (run 16: 52.9%
at the start).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 126 s, 11 s, 56 s
     -
   * - global placement, placement
     - 266 s, 544 s
     - setup -187.95 ps before repair, -39.90 ps after (582 endpoints,
       TNS -9.43 ns); 13,907 um2, 56%
   * - clock build, clock tree
     - 18 s, 435 s
     - setup -7.34 ps after repair (14 endpoints); flop mean 266.1 ps from
       the pin; SRAM clocks -26.1 to -44.8 ps from the mean (u_desc2 at
       -38.1 ps)
   * - global route stage
     - 126 s
     - setup -154.76 ps before repair, -41.90 ps after (TNS -2.10 ns)
   * - route stage: hold repair, global route, fill, detailed route
     - 4,556 s
     - 4,519 and 70 hold buffers; global route 0 tracks of overflow; setup
       -131.80 ps on the global-route parasitics; router violations
       37,120, 6,922, 6,016, 206, 5 and 0 after iterations 0 to 5; peak
       30.4 GB on 8 threads
   * - threshold-voltage ECO, extraction
     - 426 s, 39 s
     - setup -142.70 ps on the extracted route, -75.99 ps after two rounds
       that stopped at the same figure; 1,007 cells swapped, SLVT 15.3% of
       81,331 cells; hold -19.02 ps in both modes
   * - routed ECO (slew split, setup and hold repair, routing of changed nets)
     - 2,047 s
     - no net over the split threshold; setup repair moved nothing
       (-75.99 ps); 68 hold cells, hold +5.15 ps in both modes; 135
       changed nets and 321 nets over their own pins rerouted; router
       violations 1,888, 394, 323, 3, 3 and 0; peak 32.6 GB on 8 threads
   * - final views, GDS, timing views
     - 141 s; 57, 48 and 48 s for the views
     - setup -75.72 ps (TNS -20.33 ns), hold +4.51 ps

.. image:: port_sched_run17_route.png

Setup
-----

The threshold-voltage swaps stopped at -75.99 ps, and the routed ECO's
setup repair found nothing to move. All of the 200 worst failing endpoints
are the descriptor banks' write-queue lookup registers. The worst path, on
the extracted parasitics after the swaps:

.. code-block:: text

   Startpoint: u_desc1.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_descriptor.g_bank[1].u_queue.lookup_data[17]$_DFF_P_
        240.6  240.6   clock network delay (propagated)
        239.8  480.4 v u_desc1.u_macro/rd_out[10] (fakeram_256x64)
         28.2  741.9 v _084304_/Y (MAJx2_ASAP7_75t_SL)
         ...           seven more MAJx2 in a row
               1517.2   data arrival time
               1441.2   data required time
                -76.0   slack (VIOLATED)

The path runs from a bank's read data through the enqueue's forward-window
test (a 15-bit subtract against V), the start-tag select and the write
queue's push into its early lookup. Its RTL is the same as the frozen
RTL's. Synthesis built the subtract as a ripple of eight MAJ cells,
because ABC takes the macros' outputs to arrive at time 0 and saw slack
there, and the path is 129 ps longer than in a synthesis of the frozen RTL
with today's flow (1,118.6 against 989.2 ps, logic only). Commit ccd061d
splits that test at the bucket index and makes each write queue register
the looked-up entry's index rather than its row, with the same bench
results cycle for cycle. Its synthesis has 33.7 ps of logic-only slack at
SS against 12.0 ps, and partition run 18 shows what it gains in layout.
The mapping still depends on ABC, which does not see the 240 ps
clock-to-output of the macros; giving ABC the macros' arrival times in the
flow would make it lasting, and has not been done.

Sign-off and project checks
---------------------------

``signoff run signoff/port_sched.toml -j 6`` at commit a806d6b, in the
run's checkout, took 2,130 s and ends SIGNOFF FAIL: 21 groups pass, 7 fail.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - setup -75.725 ps at SS (665 of 22,043 endpoints, 20.33 ns in all), at
       the descriptor banks' write-queue lookup; hold +4.506 ps
   * - crossings
     - ``core_rst_n`` to ``u_core_reset.meta``: the synchronizer's first
       stage fed both its second stage and the clocked copy, which a
       synchronizer's first stage must not. Commit 88b7a23 makes the copy
       sample the second stage and ORs it with the synchronizer's output, so
       the timings stay; not laid out or checked again.
   * - bench, gatesim, coverage, mutants
     - ``onebank`` fails its second phase (port 1 at 97.26 M cells/s against
       150) in the RTL and in both netlists, so coverage and mutants have no
       clean baseline
   * - record
     - the figures differ from those recorded in ``runs/signoff.csv`` for
       run 14, which is kept as the last signed-off record
   * - routing, DRC, LVS, grid, placement, macros
     - pass; antenna not applicable (the kit has no antenna rules)
   * - IR drop
     - 5.55 mV on VDD (0.79%) and 5.72 mV on VSS (0.82%), under 1%
   * - power
     - 36.81 mW on the sustained workload (run 16: 36.2 mW)
   * - equivalence, electrical, clocks, constraints, corners, parasitics,
       structure, size
     - pass

The project's checks on the routed database (``make check-clock``,
``check-hold-buffers``, ``check-cells``, ``offset-table`` and
``scan-flush-port_sched`` with ``NETLIST=build/port_sched/final.v``):

.. list-table::
   :header-rows: 1

   * - check
     - run 16
     - run 17
   * - core_clk insertion, skew
     - 306.6 ps, 40.2 ps
     - 327.6 ps, 67.2 ps (PASS)
   * - hold-buffer area
     - 2.79%
     - 2.98%, 4,655 buffers (PASS)
   * - SLVT share, utilization after routing
     - 12.2%, 55.7%
     - 15.3%, 58.4% (PASS)
   * - SRAM clocks from the flop mean at SS
     - -1.9 ps at u_desc2 (FAIL)
     - -25.1 to -51.8 ps, all five within 25 ps of -40 ps
   * - slack at the scheduled elements, SS
     - positive
     - five below zero, worst -75.7 ps at u_desc1, the same setup miss
       (FAIL)
   * - scan flush
     - both chains
     - 10,747 and 92 flops, 0 mismatches (PASS)

The designed clock tree now puts u_desc2's clock 45.4 ps ahead of the flop
mean, so that miss of run 16 is gone; run 17 was not built to fix it, and
the tree's placement of that bank's branch moved with the new logic.
