Runs
====

Every run below is synthesis through the stage named, at 800 MHz on
core_clk, SS corner, 5% derates, 40 ps setup uncertainty, scan flops swapped
in, ideal clocks and placement parasitics. Hold is read, not repaired, since
no clock tree is built yet. Nothing is routed, so there is no routing
overflow or DRC count yet. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - area
     - record
   * - 1
     - port_sched
     - first drop
     - global placement
     - -1,061 ps
     - -3,646 ns
     - not read
     - 10,745 um2 (cells)
     - port_sched-placement.rst
   * - 2
     - port_sched
     - 17:53 working copy
     - detailed placement
     - -3.31 ps
     - -0.024 ns
     - -8.68 ps
     - 12,809 um2
     - port_sched-placement.rst
   * - 5
     - port_sched
     - 18:50 working copy
     - detailed placement
     - -4.73 ps
     - -0.017 ns
     - -8.69 ps
     - 12,759 um2
     - port_sched-placement.rst
   * - 6
     - port_sched
     - 19:18 working copy
     - detailed placement
     - +4.78 ps
     - 0
     - -8.67 ps
     - 12,700 um2
     - port_sched-placement.rst
   * - 8
     - port_sched
     - 73b735c
     - detailed placement, views
     - -1.64 ps
     - -0.0055 ns
     - -8.67 ps
     - 12,924 um2 (53%)
     - this table
   * - 1
     - suwannee_tm
     - 18:20 working copy
     - detailed placement
     - -118.1 ps
     - -2.34 ns
     - -8.70 ps
     - 238,657 um2 (74%)
     - suwannee_tm-placement.rst
   * - 2
     - suwannee_tm
     - 18:50 working copy
     - detailed placement
     - -42.9 ps
     - -1.43 ns
     - -8.70 ps
     - 241,387 um2 (75%)
     - suwannee_tm-placement.rst
   * - 3
     - suwannee_tm
     - 19:50 working copy
     - detailed placement
     - -94.2 ps
     - -4.33 ns
     - -10.9 ps
     - 235,452 um2 (75%)
     - suwannee_tm-placement.rst
   * - 4
     - suwannee_tm
     - 73b735c, views of port_sched run 8
     - global placement (detailed placement stopped unfinished)
     - -2,427 ps before repair
     - -56.8 ns before repair
     - not read
     - 241,017 um2 (75%)
     - not diagnosed; run 1 read -1,910 ps at the same point, all on scan-port wires, before repair
