Partition run 18
================

Run 18 takes the RTL of commit ccd061d to the global-route stage, to judge
the restructured descriptor lookup path against run 17, which missed setup
by 75.72 ps there. Commit ccd061d splits the enqueue's forward-window test
at the bucket index and lets each descriptor write queue register the
looked-up entry's index instead of its 64-bit row; the bench gives the same
results cycle for cycle. It ran by ``make build/port_sched/groute.odb`` at
that commit, from an empty build folder in a separate checkout, on 4
threads, beside run 17's routed ECO and sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (a806d6b)
     - run 18 (ccd061d)
   * - logic cells after synthesis, cell area with macros
     - 68,549, 12,908.5 um2
     - 67,221, 12,745.1 um2
   * - flops
     - 10,842
     - 10,618
   * - setup after placement, before and after repair
     - -187.95 ps, -39.90 ps (TNS -9.43 ns); 544 s
     - -71.91 ps, +0.24 ps; 86 s
   * - setup after the clock-tree stage's repair
     - -7.34 ps (14 endpoints)
     - +0.03 ps
   * - SRAM clocks from the flop mean (clock-tree stage)
     - -26.1 to -44.8 ps
     - -29.7 to -39.6 ps
   * - setup at the global-route stage, on the global routes and on the
       placement estimate after repair
     - -154.76 ps, -41.90 ps (TNS -2.10 ns)
     - -242.50 ps (TNS -173.2 ns), -3.96 ps (TNS -63.6 ps)
   * - design area at the clock-tree stage
     - 14,262 um2, 57%
     - 14,008 um2, 56%

The placement and the clock-tree stage now close on the placement
estimate, where run 17 carried about 40 ps into the route. The
global-route stage's repair is timed on that estimate too, and on the
global routes run 18 reads 88 ps worse than run 17. Partition run 19
finds the cause in the floorplan.
In run 17 setup went from -41.90 ps after the global-route stage to
-142.70 ps on the extracted route, and the threshold-voltage swaps took it
back to -75.99 ps, so run 18 is not yet shown to close after the detailed
route. It stopped at the global-route stage because its
route and routed ECO (about 110 minutes here) did not fit the working
session.

.. image:: port_sched_run18_place.png

The placed partition (``place.def`` of the placement stage, ``flow/picture.py``).
