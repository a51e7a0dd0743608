Partition run 20
================

Run 20 lays out the partition RTL of commit 2cf3fdd with run 19's
floorplan. Against run 19's RTL it adds the link store, which keeps
old-tail links in 48 flop entries until the tail's grant, the shorter
enqueue hold at a crowded bank, and the slot state's per-flow decode of the
refilled flow, whose mark path was run 19's last setup endpoint. It ran by
``make gds-port_sched abstract-port_sched`` at that commit, from an empty
build folder in a separate checkout, on 8 threads; its detailed route
waited until run 19's routed ECO had ended.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 117 s, 12 s, 49 s
     - 76,544 logic cells, 11,640 flops, 13,756.3 um2 with macros (run 19:
       67,634, 10,619, 12,786.3 um2); 58.9% at the floorplan
   * - global placement, placement
     - 400 s, 127 s
     - setup -81.39 ps before repair, +40.50 ps after (placement estimate,
       40 ps margin)
   * - clock build, clock tree
     - 26 s, 469 s
     - setup -40.53 ps before repair, +40.01 ps after
   * - global route stage
     - 83 s
     - setup -15.95 ps (TNS -0.19 ns) on the global routes
   * - route stage: hold repair, global route, fill, detailed route
     - 4,107 s
     - 3,303 and 5 hold buffers; setup -18.09 ps (TNS -0.41 ns) and hold
       +14.34 ps on the global routes, 0 tracks of overflow; router
       violations 35,596, 5,440, 4,248, 128, 6 and 0; peak 32.0 GB
   * - threshold-voltage ECO, extraction
     - 319 s, 43 s
     - setup -33.98 ps (TNS -70 ps) on the extracted route, +6.08 ps after
       50 swaps; hold +4.84 ps (shift) and +5.80 ps (functional); SLVT
       8.4% of 87,694 cells
   * - routed ECO (slew split, hold, routing of changed nets)
     - 2,113 s
     - no net over the split threshold; 1 hold buffer; 2 changed nets and
       334 nets over their own pins rerouted; router violations 1,972, 422,
       332, 10, 1 and 0; peak 33.3 GB
   * - final views, GDS, timing views
     - 133 s; about 45 s a view
     - setup **+5.91 ps**, hold **+5.80 ps** (flow's final report)

.. image:: port_sched_run20_route.png

The routed partition (``final.def``, ``flow/picture.py`` at 400 pixels).

Sign-off and project checks
---------------------------

``signoff run signoff/port_sched.toml -j 6 --record`` in this checkout with
run 20's build folder took 2,500 s and ends **SIGNOFF OPEN**: 27 groups
pass and only the mutant check is open. ``runs/signoff.csv`` holds the
figures that it recorded.

.. list-table::
   :header-rows: 1

   * - group or check
     - result
   * - slack
     - setup +5.914 ps at SS (``u_calendar.vbucket[0]`` to a segment's
       low-first register), hold +5.804 ps at FF
   * - electrical
     - no pin over; worst slew 274.8 ps against 320 ps
   * - IR drop, power
     - 4.97 mV on VDD (0.71%), 5.63 mV on VSS (0.80%); 38.07 mW on the
       sustained workload at TT
   * - routing, DRC, LVS, crossings, equivalence, gate-level simulation,
       bench, coverage
     - pass (bench 16 of 16 items, gate-level 24 of 24, lines and branches
       100%)
   * - mutants
     - open: 25 of 30 caught, 83.3% against 85%; control logic 19 of 20,
       95%; survivors 9, 15, 19, 23, 27 and 108 (see ``signoff/pending``)
   * - ``make check-clock-port_sched``
     - core_clk insertion 310.3 ps, skew 39.9 ps; port_clk 59.6 ps, 2.2 ps
   * - ``make check-hold-buffers-port_sched``
     - 3,309 hold buffers, 1.99% of the cell area
   * - ``make check-cells-port_sched``
     - SLVT 8.4% of 87,690 cells, utilization 61.4%
   * - ``make offset-table-port_sched``
     - SRAM clocks -37.9 to -50.4 ps from the flop mean at SS, every slack
       at the scheduled elements positive
   * - ``make scan-flush-port_sched NETLIST=build/port_sched/final.v``
     - 11,544 and 92 flops, 0 mismatches

Second sign-off run
-------------------

With four new unit bench runs (``activate``, ``weightwait``, ``wakestorm``
and ``finetags``) and a weight write added to the top bench's ``onebank``,
``signoff run signoff/port_sched.toml -j 6 --record`` was run again on the
same build folder at commit 1032a1d, RTL unchanged. It ends **SIGNOFF
PASS** with 28 groups passing in 2,576 s (``runs/port_sched-run20-signoff.txt``).
The physical figures are the first run's. The mutant check catches 29 of
30 (86.7% by the top's bench alone, which binds at a release) and 19 of 20
in control logic. Survivors 27 (``!rd_clear_req`` in the departure FIFO's
``rd_active``) and 108 (the reset of ``cmd_modify``) stay.
``runs/signoff.csv`` was recorded from this run.
