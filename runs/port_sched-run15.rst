Partition run 15
================

Run 15 routes the partition's designed clock tree (commit 2450c80: a
BUFx24 at the pin and buffered branches to each group of clock gates and
to four regions of ungated registers) for the first time, and turns the
routed ECO back on for hold. It ran by ``make`` in a separate checkout
under ``/var/cache/suwannee`` on run 14's synthesis netlist (same RTL and
scripts, 63,664 logic cells), from the floorplan to the clock build at
commit 89efc54 on 8 threads, the clock tree to the detailed route on 12
threads at the same commit, and the ECO stages and views on 6 threads at
commit 1c076ce (``make -o`` on the stages before, whose scripts did not
change for the partition). The top's clock stage was redone on the same
machine at the same time.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, power grid
     - 19 s, 101 s
     - as run 14
   * - global placement, placement
     - 478 s, 176 s
     -
   * - clock build, clock tree
     - 38 s, 423 s
     - setup -49.19 ps before repair, -0.08 ps after; flop mean 256.3 ps
       from the pin; SRAM clocks -44.4 to -31.6 ps from the mean
   * - global route
     - 191 s
     - setup -25.68 ps (placement estimate)
   * - hold repair, fill, detailed route
     - 5,701 s
     - 3,973 and 5 hold buffers; router violations 32,587, 5,571, 4,499,
       155, 0 after iterations 0 to 4; peak 30.0 GB on 12 threads
   * - threshold-voltage ECO
     - 1,027 s
     - setup -120.88 to +5.21 ps in two rounds, 635 cells swapped, SLVT
       12.2%; hold -10.01 to -12.58 ps in both modes
   * - extraction, routed ECO
     - 116 s, 4,740 s
     - 120 hold buffers, hold +5.06 ps in both modes; 246 changed nets and
       295 nets over their own pins across a gcell line rerouted; router
       violations 2,415, 551, 380, 2, 0; peak 30.3 GB on 6 threads
   * - final views
     - 243 s
     - setup +5.21 ps, hold +4.49 ps
   * - GDS, timing views
     - 87, 82 and 82 s for the views
     - ``final.gds``, ``port_sched.lef``, SS, FF and TT Liberty

Route and hold
--------------

The detailed route left hold at -10.0 ps in both modes after the route
stage's repair on placement parasitics (run 14: +0.3 ps), and the
threshold-voltage swaps, which may not cost hold, stopped at -12.6 ps on
their first attempt. The swaps may now lose up to 10 ps of hold
(``eco_hold_loss``), and the routed ECO repairs it on the extracted
parasitics and routes the changed nets. In runs 11 and 12 that stage's
router stopped with DRT-1231 on two scan pins; with the nets whose wires
run over their own pin strips across a gcell line rerouted first, it ran
to zero violations here. Its detailed route took most of its 79 minutes,
since the router's first pass works over the whole die.

Project checks
--------------

On the routed database with its SPEF (``make check-clock-port_sched``,
``check-hold-buffers-port_sched``, ``check-cells-port_sched``):

.. list-table::
   :header-rows: 1

   * - item
     - run 15
     - run 14
   * - core_clk insertion
     - 306.6 ps
     - 318.6 ps
   * - core_clk skew
     - 40.2 ps (266.4 to 306.6 ps)
     - 53.2 ps
   * - port_clk registers from their mean
     - 1.3 ps
     - not recorded
   * - hold buffers
     - 2.79% of the cell area (4,098 BUFx2)
     - 3.40%
   * - SLVT share, utilization
     - 12.2%, 55.7%
     - 11.7%, 56.0%

Sign-off
--------

``signoff run signoff/port_sched.toml -j 4`` ran in the same checkout at
commit 1c076ce. Its routing group ended in error, because one of its router
sessions was killed for memory (exit -9) while the top's detailed route
grew beside it; run again alone (``--only routing``, its own output folder)
it passes 6 of 6 items. The electrical group fails: 43 pins over the 320 ps
slew limit at SS (47 at TT, 51 at FF), worst 362.2 ps at SS. All of them
are loads of one net, a BUFx24 that drives 104 AND3 gates
(``net13215``), which was already over the limit after the route stage
(409.8 ps at FF in the routed ECO's first report). The ECO's slew pass
found its driver at the largest size and flavour, and the routed ECO's
``repair_design`` counted only 5 slew violations, so neither split the
net. Setup and hold pass at every corner and mode, and so do the clock,
constraint, equivalence, LVS, DRC, IR drop, power, macro, gate-level,
bench, coverage and RTL groups (passing at 4,682 s on 4 jobs beside the
top's route), and so does the mutant group (5,009 s). The run ends
SIGNOFF FAIL, 27 groups passing, with routing (the killed session) and
electrical failed; the pending list now names run 15's electrical miss,
and the routing group passes on its own run.

.. list-table::
   :header-rows: 1

   * - group
     - run 15
   * - slack, corners, parasitics
     - pass (45, 11 and 3 items)
   * - electrical
     - FAIL, 43 pins over the slew limit at SS, 47 at TT, 51 at FF
   * - routing
     - error (router killed for memory); 6 of 6 on a second run
   * - clocks, sdc, constrained, exceptions
     - pass
   * - equiv, rtl, lvs, drc, ir, power
     - pass
   * - bench, coverage, gatesim
     - pass
