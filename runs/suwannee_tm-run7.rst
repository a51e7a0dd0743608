Top run 7
=========

Run 7 took ``suwannee_tm`` from synthesis through detailed routing at the
frozen RTL (commit 3eb8c54) in a worktree of its own, with partition run
10's views. It answers run 6's reports with four changes:

- Pins. The pin placer had packed the 400 refill pins into 38 um of the east
  edge and the 264 enqueue pins into 25 um of the south edge, and their
  wires filled the channel between the east partitions (up to 6,062 router
  violations in a 50 um square) and the column's south end. The floorplan
  now spreads the refill, enqueue and west pins evenly over their edges,
  lane by lane (commit 8220364).
- Placement density 0.4 instead of 0.6, since run 6's cells stood in dense
  blobs beside the banks while most of the column stayed empty.
- Grid. The partitions' grid halo (1.08 um) was wider than the rows' (0.54
  um), so the outer rows of the channel between the partition rows had no
  strap above them (run 6 sign-off: 254 mV, 36% of VDD, at those rows). The
  M8 and M9 mesh went from a 50 um to a 12.5 um pitch with VDD crossings on
  the bumps, and the M6 to M7 vias got the cut pitch that V6 spacing wants.
- Hold repair may use the HB4xp67 delay cell (commit be73f3c).

Synthesis through global route ran by ``make`` on 8 threads with the scripts
of commits 8220364 and be73f3c (``-o`` on the partition's views). The route
stage ran on 12 threads and was killed for memory at 60% of the router's
first pass (37.8 GB resident) while the partition's sign-off ran beside it;
the detailed route was started again from ``fill.odb`` with
``ROUTE_FROM_FILL=1`` on 10 threads (commit 3fe638b, same routing
settings), and the partition's sign-off processes were given a higher OOM
score.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - run 7
     - run 6
   * - synthesis
     - 74 s
     - 65,245 logic cells, 16,766 flops
     - the same
   * - floorplan, power grid
     - 12 s, 229 s
     - 400 refill pins 0.956 um apart, 128 west pins 2.987 um apart, 264
       enqueue pins 0.684 um apart
     - packed
   * - global placement, scan stitch
     - 1,437 s
     - 17 chains
     - 17 chains
   * - detailed placement
     - 1,580 s
     - setup WNS -60.3 ps, TNS -1.98 ns (ideal clocks); 76,497 cells
     - -27.1 ps, -0.03 ns
   * - clock tree, trunk, setup repair
     - 767 s
     - trunk pins 481.6 to 493.3 ps; top flops 787.0 ps mean; head-bank
       clock offsets -32.6 to -46.0 ps; setup -127.2 ps, hold -247.6 ps
     - -107 ps, -218 ps
   * - slew repair (placement estimate)
     - 88 s
     - setup -199.3 ps
     - -92 ps
   * - hold repair, global route, fill
     - about 18 minutes
     - hold cells 10,636 HB4xp67 and 498 BUFx2, 1,121.8 um2, 7.36% of the
       cell area (check-hold-buffers on fill.odb); 320 global-route cells
       over capacity by one track, all horizontal, over the east partitions
       at x = 500 to 700 um, y = 100 to 250 um; setup -208.1 ps (global
       route parasitics)
     - 27,626 BUFx2, 12.71%; 154 overflows; -150 ps
   * - detailed route, first pass
     - 54 minutes on 10 threads
     - 47,255 violations
     - 79,632 (14 threads)
   * - detailed route, first and second iterations
     - 80 and 36 minutes
     - 9,759 and 7,863 violations
     - not run

The router then started its third iteration. At about 20% fewer violations
per iteration, and 35 to 80 minutes each, it would not have finished within
the working session, so it was stopped at 10% of the third iteration (7,706
violations); the run has no routed database, final views, GDS or sign-off
run. The router writes its violation report only at its end, so where the
last violations lie is not known; the global route's 320 cells over capacity
lie above the east partitions (x = 500 to 700 um, y = 100 to 250 um). A next
route should write the report at every iteration
(``-drc_report_iter_step``) and have the machine to itself: it needed 35 GB
at 10 threads.

Layout picture of the placed top (``make place-suwannee_tm``, cells blue,
partitions grey, banks green): ``runs/suwannee_tm_run7_place.png``. The
cells now reach the north and south ends of the center column, and the
channel between the east partitions holds few cells (run 6 had a row of refill buffers there).

Setup after placement is worse than in run 6 (-60 against -27 ps), and
worse again after the tree and slew repair. The worst paths start at the
refill request lanes' ``dram_req*_ready`` inputs and end at the enables of
their 40 data registers, which now sit between pins spread over 40 um of
edge and the column 300 um away. The lower density lengthens the top's
wires in general.

Grid estimate
-------------

``make ir-estimate-suwannee_tm`` (``flow/ir_estimate.tcl``: OpenROAD's
static analysis with bumps on a 50 um grid, 35.7 mW for each partition and
3.0 mW for each head bank, cells at the timer's default activity) ran on the
filled databases of both runs. It is a diagnostic of the grid and not
sign-off's analysis, and it lumps each partition's power on one node.

.. list-table::
   :header-rows: 1

   * - standard cells
     - run 6
     - run 7
   * - VDD, worst / 99.9% / mean
     - 290.3 / 197.8 / 8.7 mV
     - 17.8 / 12.6 / 1.8 mV
   * - VSS, worst / 99.9% / mean
     - 201.1 / 151.4 / 8.2 mV
     - 147.8 / 73.6 / 2.1 mV

The estimate reads run 6's worst VDD drop at 41% where sign-off read 36%,
in the same rows. In run 7 VDD comes down to 2.5% at worst; VSS still drops
148 mV along the top row of the channel between the partition rows. The
channel straps now stop 0.54 um from the partitions, on the centre of that
row's outer rail, which therefore gets no via. The grid halo is now one row
height (0.27 um) less (commits 094579c and ac9a30b); no run has used that
yet.

Clock-tree trials
-----------------

Trials on run 6's placement (scratch copies, 3 threads each) looked for a
cheaper tree than run 6's. The core_clk register tree gets 108 delay buffers
to meet the clock gates' branches and lands 40 to 130 ps behind the gated
flops (u_registers and u_apb at 860 to 875 ps, gated pending queues at 786
to 803 ps); those late flops and the early input-port flops carried most of
run 6's hold repair. None of the trials went into run 7:

- ``-delay_buffer_derate 0.5``: no change (108 delay buffers, flop mean
  785.8 ps).
- ``-sink_clustering_max_diameter 30``: spread about the same, hold at FF
  -191 ps over 7,982 endpoints (run 6: -210 ps, 7,678).
- ``-no_insertion_delay``: the ungated flops come out about 100 ps before the
  gated ones instead of after them; hold -186 ps over 8,537 endpoints.
- A second ``clock_tree_synthesis`` call for the port clocks alone stopped
  with CTS-0065.
- ``repair_clock_nets -max_wire_length 60`` after the tree took the port
  clocks' worst sink slew from 246 to 330 ps down to 95 to 124 ps (SS,
  placement estimate), but it also buffered the trunk and the top's tree
  and widened core_clk from 222 to 284 ps between its earliest and latest
  flop. With the other clock nets marked dont_touch it stops (RSZ-3006).

The departure registers of the south-row ports stand in a column up to 134
um tall in the vertical channels, between the partition's north edge and
the die's north edge, so one leaf of each such port clock spans the column
(309 ps of clock slew at sign-off in run 6). Keeping those registers near
their pins needs a placement region, which no run has had yet.
