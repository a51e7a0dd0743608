Partition run 11
================

Run 11 took ``port_sched`` from synthesis to GDS on a new machine, with an
empty build folder, at the frozen RTL (commit 3eb8c54, with the
simulation-only change of 6a1db35) and the scripts of commit 070f25f for
every stage but the last ECO. Synthesis through the detailed route ran by
``make route-port_sched`` on 8 threads; the threshold-voltage ECO ran by
``make`` with the clock tree, global route and route held (``make -o``),
for the reason below.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 137 s
     - 63,664 logic cells, 10,884 flops, 12,327 um2 with macros, 17.1% SLVT
   * - floorplan, power grid
     - 15 s, 79 s
     - core 136.080 x 183.600 um, die 137.808 x 187.920 um, 52.8%
   * - global and detailed placement
     - 439 s, 117 s
     - 199 port buffers; 53%
   * - clock tree and setup repair
     - 430 s
     - see below
   * - global route, slew repair
     - 193 s
     - no overflow; setup -119.7 ps before and -29.2 ps after repair
       (placement estimate)
   * - hold repair, global route, fill, detailed route
     - 8,033 s
     - 5,055 hold buffers (func, from -44.6 ps), 5 in shift mode (from
       -15.3 ps, the removal checks that run 10 did not see); setup
       -86.4 ps at global route; 31,822 router violations after the first
       pass, none after the sixth iteration; no antenna violation
   * - threshold-voltage ECO
     - 1,050 s
     - setup from -78.6 to -0.31 ps with 320 cells swapped; hold +0.12 ps in
       both modes; SLVT 11.6% of 75,374 cells
   * - routed ECO with useful skew
     - stopped
     - see below
   * - final views, GDS, timing views
     - 303 s, then GDS and three timing views (about 4 min)
     - from the swapped database

Synthesis gave 63,664 logic cells where run 10's gave 62,548 with the same
RTL and synthesis scripts (the top gave 65,245, as before), so the
floorplan sized the core 0.432 um wider than run 10's and than the outline
that the specification derives (partition 137.376 um wide). The cause was
not found. The top's die (816.480 x 408.240 um) is unchanged; its channels
take the difference.

Held stages
-----------

A settings change during the run (the useful-skew settings, first appended
to the route settings and then moved to a file that only the routed ECO
reads, ``flow/port_sched_eco_settings.tcl``) made a second ``make`` process
rebuild the clock tree on 2 threads while the first was already routing;
that second clock tree overwrote ``clock_tree.odb`` and its log, so the
clock-tree database and log in the build folder are not the ones that the
global route read. The later stages were therefore run with the clock tree,
global route and route held by ``make -o``. The figures above for the clock
tree are missing for that reason.

Routed ECO
----------

The routed ECO stage now sets useful skew first (``flow/useful_skew.tcl``):
on the swapped database (setup -0.31 ps with extracted parasitics) it found
106 data inputs under its 5 ps target, delayed 77 registers' clocks with 46
buffers in two rounds, left 42 whose data input's hold could not give up
the delay, and read setup +0.02 ps; slew repair added one buffer and one
resize, hold repair 17 buffers (+5.22 ps in both modes). Its detailed route
of 124 nets came to 752 violations after the first pass and 255 after the
first iteration, and then stopped in the second with ``DRT-1231`` (no
access point on the scan enable pin of
``u_descriptor.u_activate_queue.entry[5]``, a flop beside the new cells).
The stage now destroys the wires of every net on such a cell and routes
again (not yet run). There was not time to repeat the stage, so the final
views come from the swapped database: ``eco.odb`` was copied to
``eco_route.odb`` by hand, as the stage itself does for a level without
routed-ECO settings, and ``make`` made the final views, GDS and timing
views with the earlier stages held.

Sign-off
--------

``signoff run signoff/port_sched.toml --record -j 10`` ran on this
database in the project folder (lock compared), from commit b77bda5 with
uncommitted edits to ``flow/eco_route.tcl`` only. It ended SIGNOFF FAIL
with 25 groups passing: electrical failed, since the two slew pins had no
pending row when the run started (the row was added during the run and
the run was not repeated), and slack stood open on its row. It recorded its
figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 10 with both ECOs
     - run 11
   * - setup, SS
     - -54.8 ps, 87 endpoints
     - -0.31 ps, 1 of 22,128 endpoints
       (``u_descriptor.release_ptr[0]`` to ``release_pending_early``)
   * - hold, FF; removal
     - +5.0 ps; met
     - +0.12 ps; met
   * - slew, SS
     - met
     - 2 pins over 320 ps: ``u_descriptor.tail_modify_link[6]/D`` 340.4 ps,
       ``_086814_/Y`` 330.9 ps
   * - routing, DRC, LVS, IR drop, gate-level runs, bench, coverage
     - pass
     - pass
   * - mutants
     - pass, 28 of 30 and 17 of 20
     - pass; survivors 9 and 22 (all) and 104, 105 and 107 (control)
   * - power, sustained workload
     - 35.69 mW
     - 35.67 mW
   * - wire length
     - 477,871 um
     - 466,691 um

The five survivors have not yet been given tests. The rtl group notes one
compare point (``u_descriptor.finish_low[11]``) that rests on 20,000
random cycles rather than a proof.

Project checks on the same database (SS, extracted parasitics), each
passing: core_clk insertion 328.8 ps and skew 53.7 ps (check-clock); hold
buffers 3.43% of the cell area, 5,060 cells (check-hold-buffers); SLVT
11.6%, utilization 55.7% (check-cells); offset table at SS and FF with
every slack positive and the five SRAM offsets within 25 ps of -40 ps
(offset-table; 81 select loop registers, no useful-skew register); both
scan chains flush on ``final.v`` (10,794 and 86 flops, 0 mismatches).

Layout picture of the routed partition (``flow/picture.py`` on
``final.def``): ``runs/port_sched_route.png``, which replaces run 10's.
