Partition run 14
================

Run 14 rebuilds the partition from synthesis at the outline fixed in the
floorplan settings, 137.376 x 187.920 um (run 13: 137.808 um wide, sized by
each synthesis), with the threshold-voltage ECO repairing setup to a 5 ps
margin. It ran by ``make NUM_THREADS=6 gds-port_sched abstract-port_sched``
from an empty build folder in a separate checkout at commit b869514, beside
the top's clock trials and other jobs (load 8 to 20).

The flow files changed after b869514 touch the partition as follows: the
clock stage is split into two sessions, which gives the same setup and hold
slack and the same SRAM clock offsets on this run's placed database
(-0.83 and -24.65 ps before repair; -42.2 to -29.5 ps); placement estimates
go through ``estimate_placement``, which is the plain estimate where the
level has no trunk; the routed ECO reroutes nets over their own pin strips,
and is off at the partition. The sign-off run ran in the same checkout at
commit 792510b.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 180 s
     - 63,664 logic cells, 71,754 cells (as run 11)
   * - floorplan, power grid
     - 18 s, 99 s
     - core 135.648 x 183.600 um, starting utilization 52.9%
   * - global placement, placement
     - 534 s, 155 s
     -
   * - clock tree
     - 475 s
     - setup -0.83 ps, hold -24.65 ps before repair; SRAM clocks -42.2
       to -29.5 ps from the flop mean
   * - global route
     - 207 s
     -
   * - hold repair, fill, detailed route
     - 10,805 s
     - 5,017 and 9 hold buffers; router violations 32,338, 5,588, 4,735,
       126, 2, 0 after iterations 0 to 5; peak 27.9 GB on 6 threads
   * - threshold-voltage ECO
     - 713 s
     - round 1: setup to +5.11 ps, 461 cells swapped, SLVT 11.7%; hold
       +0.33 ps (functional) and +1.69 ps (shift)
   * - extraction, routed ECO (copy)
     - 75 s, 19 s
     -
   * - final views
     - 220 s
     - setup +5.11 ps, hold +1.24 ps
   * - GDS, timing views
     - about 3 minutes; 91, 98 and 96 s
     - ``final.gds``, ``port_sched.lef``, SS, FF and TT Liberty

The detailed route took 3 h here on 6 threads against 2 h 14 min for run
11's on 8 threads, with the same six iterations, on a shared machine.

Sign-off
--------

``signoff run signoff/port_sched.toml --record -j 12`` at commit cf1a0fb,
in the same checkout, ended **SIGNOFF PASS**: 28 groups passed and six were
not applicable (frozen, antenna, rebuilt, levels, faults, record), in 2,594
s. Setup slack +5.112 ps at SS, hold +1.498 ps, power 35.70 mW, die 25,815.7
um2 (the goal is 25,816 um2). The output is in
``runs/port_sched-run14-signoff.txt`` and the figures in ``runs/signoff.csv``.
Its notes say what was not judged: the DRC deck ran on 54 of 266 windows and
18,908 markers in 12 rules that stock blocks break too were not judged, LVS
traced metal and vias to the cells' pins with no device extracted, and the
SRAM models are typical only.

The mutant check now counts the unit bench run ``fastrefill`` as an extra
bench, and mutant 104 is caught; the survivors are 9, 105 and 107 (96.7% of
all and 85.0% in control logic by the design's own bench alone, which binds
at a release). A first sign-off attempt at commit 792510b ended with the
mutant group in error, since the unit bench's parameter override did not
elaborate on the parameterless netlist that the mutant runs build
(PINNOTFOUND CAL_BUCKETS); it was stopped after 21 groups had passed, and
commit cf1a0fb mends the bench.

Project checks
--------------

On ``final.odb`` with ``final.spef``:

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - run 13
   * - core_clk insertion, skew (check-clock-port_sched)
     - 318.6 ps, 53.2 ps
     - 328.8 ps, 53.7 ps
   * - port_clk insertion, skew
     - 66.6 ps, 3.2 ps
     -
   * - hold buffers (check-hold-buffers-port_sched)
     - 366.4 um2, 3.40% (5,026 cells)
     - 3.43%
   * - SLVT share, utilization (check-cells-port_sched)
     - 11.7%, 56.0%
     - 11.6%, 55.7%
   * - SRAM offsets and scheduled slacks (offset-table-port_sched)
     - within 25 ps of -40 ps, no slack below zero at SS and FF
     - the same
   * - scan flush (scan-flush-port_sched on final.v)
     - 10,794 and 86 flops, 0 mismatches
     - both chains, 0 mismatches

The partition's clock tree changed after this run (commit 2450c80, branches
from a BUFx24 at the pin; 299.9 ps at the clock-tree stage against 348.2 ps
for this run's tree), so the next build has a different tree and its views
will differ from these.
