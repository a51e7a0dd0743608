Top run 15
==========

Run 15 places the top again with the channel between the east partition
rows blocked during global placement (``row_channel_blocked`` in the top's
settings), on run 12's synthesis netlist, floorplan and power grid (reused
by ``make -o``) and partition run 15's final views. Every global route of
the top overflows in that channel (run 13: 44 tracks, run 14: 71, all
there), where about 4,200 of the top's cells, refill lane 3's logic among
them, stood in a channel 10.8 um high with only M1 to M5 below the
partitions' M6 and M7. It ran by ``make`` in a separate checkout under
``/var/cache/suwannee`` on 7 threads beside partition run 16's sign-off, at
commit 5cd3081 for global placement and 4e802c6 from the placement stage
on.

Global placement
----------------

The blockage covers x 520.152 to 805.704 um and y 198.720 to 209.520 um.
Global placement took 2,000 s and read setup -1,442.31 ps before any
repair (run 12: -1,425.66 ps). Cells counted in 10 um bins of the
global-placement databases:

.. list-table::
   :header-rows: 1

   * - region
     - run 12
     - run 15
   * - channel between the east rows, x 520 to 800 um
     - 4,216
     - 49
   * - centre column, x 310 to 510 um
     - 42,117
     - 45,408

Placement
---------

The first placement stage stopped in detailed placement with DPL-0036: 30
cells, among them a departure port's reset synchronizer, could not be
placed within the legaliser's reach, since the blockage stayed in the
database and the partitions stand on both sides of the channel. Global
placement now destroys the blockage once it has placed the cells (commit
4e802c6), so that the legaliser and the repair buffers of later stages can
use the channel. The global-placement database of this run had its
blockage destroyed by a one-off script in the same way, which is what that
commit's stage writes, and the placement stage was started again from it
at 23:50 on 8 threads, with the route stage to stop after fill.

The placement stage took 3,219 s on 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (runs 13 and 14 reuse it)
     - run 15
   * - slew repair
     - 2,535 buffers in 954 nets
     - 2,606 buffers in 974 nets
   * - setup after placement, SS
     - -32.64 ps, TNS -95.21 ps
     - -47.57 ps, TNS -68.25 ps
   * - cells in the channel between the east rows (10 um bins)
     - 4,358
     - 212

.. image:: suwannee_tm_run15_place.png

The placed top (``place.def``, ``flow/picture.py``): the channel between
the east rows, right of the centre column at mid-height, stays clear, and
the refill logic stands in the column's east half. The channel keeps 212
cells after legalisation and repair, against 4,358.
The worst setup path is 15 ps worse and the total 27 ps better; the paths
were not read. The clock build followed (236 s) and the clock-tree stage was
running when the working session ended, so run 15 has no clock tree,
global route or route stage, and the overflow in the channel is not yet
measured. Its placement and clock-build databases
are kept in the run's build folder.
