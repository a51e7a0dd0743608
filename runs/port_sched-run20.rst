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
