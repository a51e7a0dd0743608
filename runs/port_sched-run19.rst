Partition run 19
================

Run 19 lays out the RTL of run 18 (commit 7615ba7, whose netlist equals
that of ccd061d) with a new floorplan, to find why setup on the global
routes was so far from the placement estimate. It ran by ``make
gds-port_sched abstract-port_sched`` at commit c882659, from an empty build
folder in a separate checkout, on 8 threads.

Cause
-----

On run 18's global-route database, setup read -3.96 ps on the placement
estimate and -236.3 ps (TNS -179.9 ns, 2,251 endpoints) on the global
routes (OpenSTA on ``groute.odb``, run by hand). The failing paths crossed
the partition from one descriptor stack to the other, and their long nets
had more than twice the wire of the estimate:

.. list-table::
   :header-rows: 1

   * - net (driver to loads)
     - wire capacitance, placement estimate
     - wire capacitance, global route
   * - ``_030849_``, AOI21x1 at (46, 49) to two loads at (74, 49)
     - 5.03 fF
     - 12.33 fF
   * - ``_045006_``, AO21x1 at (63, 52) to loads at (79 to 89, 50)
     - 4.77 fF
     - 11.94 fF

The bucket macro stood in the spine between the stacks, from x = 64 to
73 um and y = 28 to 68 um. The partition routes on M2 to M5, the macro
blocks M1 to M4 and M5 runs north to south, so no east-west route can pass
over it, and every such net along its height went round it. The total
global-route wire length was 673 mm against 375 mm of placed half-perimeter.

Commit c882659 moves the bucket macro to the west edge above the west
stack, pins facing east, and gives the repairs after placement and after
the tree a setup margin of 40 ps, the gap that remained between the
estimate and the global routes in a trial at the global-route stage
(-8.2 ps against -47.0 ps).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 106 s, 9 s, 48 s
     - 67,634 logic cells, 10,619 flops, 12,786.3 um2 with macros; 54.7%
       at the floorplan
   * - global placement, placement
     - 331 s, 187 s
     - setup -90.46 ps before repair, -2.09 ps after (placement estimate)
   * - clock build, clock tree
     - 20 s, 414 s
     - setup -36.98 ps before repair, +11.13 ps after
   * - global route stage
     - 82 s
     - setup **-20.92 ps** (TNS -0.23 ns) on the global routes; run 18:
       -242.50 ps (TNS -173.2 ns)
   * - route stage: hold repair, global route, fill, detailed route
     - 3,929 s
     - 3,541 and 66 hold buffers; setup -22.16 ps (TNS -0.28 ns) and hold
       +1.44 ps on the global routes, 0 tracks of overflow; router
       violations 35,357, 6,508, 5,407, 214, 7 and 0; peak 29.8 GB
   * - threshold-voltage ECO
     - 290 s
     - setup -34.96 ps (TNS -0.41 ns) on the extracted route, **+5.39 ps**
       after 81 swaps; hold +8.16 ps in both modes; SLVT 10.6% of 79,183
       cells
   * - routed ECO (slew split, hold, routing of changed nets)
     - 2,106 s
     - 2 slew buffers; 3 changed nets and 307 nets over their own pins
       rerouted; router violations 2,160, 420, 284, 12 and 0
   * - final views, GDS, timing views
     - 141 s; about 50 s a view
     - setup **+5.15 ps**, hold **+7.41 ps** (flow's final report, SS and
       FF); core_clk setup skew 170.9 ps

The last setup endpoint after the swaps is a wake mark in the slot state
(``u_descriptor.u_slot_state.mark[160]``). The RTL of this run still fails
the testbench run ``onebank``, so run 19 is not a sign-off candidate; the
RTL of commit 2cf3fdd is laid out in run 20 with this floorplan.

Sign-off's physical groups
--------------------------

``signoff run signoff/port_sched.toml --only`` with every group but bench,
coverage, mutants, gatesim and record, on 4 jobs in the run's checkout
(2,384 s). Every group passes on its items; crossings and slack fail only
because their pending rows (written for run 17) no longer find a failure.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - setup, SS
     - -75.725 ps
     - +5.150 ps
   * - hold, FF
     - +4.506 ps
     - +7.406 ps
   * - utilization, wire length
     - 58.4%
     - 57.6%, 509.0 mm
   * - IR drop, power
     - 0.82%, 36.81 mW
     - 0.84% (5.90 mV), 36.05 mW
   * - DRC, LVS, routing, reset crossings
     - clean; crossings refused
     - clean; crossings pass

.. image:: port_sched_run19_place.png

The placed partition (``place.png`` of the placement stage): the bucket
macro on the west edge above the west stack, and no macro between the
stacks.
