Top static IR drop
==================

Top run 11's sign-off read a static drop of 6.27% on VDD and 7.43% on VSS
(43.9 and 52.0 mV at 0.7 V), both at u_port1, against 2% for the top. This
record finds where that drop builds up and changes the top's grid. Every
figure below is the flow's own estimate, OpenROAD's ``analyze_power_grid``
as ``flow/ir_estimate.tcl`` runs it: bumps on a 50 um grid, 35.7 mW for
each partition, 3.0 mW for each head-cell bank, cells at the timer's
default activity, 0.7 V, and M8 and M9 given M7's resistance. Sign-off's
own analysis was not run on the new grid.

Where the drop builds up
------------------------

The estimate ran on copies of run 11's ``final.odb`` and ``pdn.odb`` in a
scratch folder. On ``final.odb`` it read 34.9 mV on VDD at u_port1 (360
mW in all); the VSS pass of that session was stopped by the machine's
out-of-memory killer. On ``pdn.odb``, which has only the partitions, banks
and tap cells, it read the same 34.9 mV on VDD at u_port1, 29.3 to 34.9
mV at the eight partitions and about 3 mV at the banks. The partitions set
the figure, and the top's cells add almost nothing to it.

``write_pg_spice`` on ``pdn.odb`` shows how the analysis joins a partition
to the grid. Each partition is one current sink, tied through 1 mOhm to
the node at the middle of each of its 25 M5 supply pins per rail (y =
104.76 um for the south row, 303.48 um for the north row). Sign-off reports
u_port1's drop at the same point (x = 77.856 um, the middle of a VDD pin).
The whole partition current, about 51 mA per rail, must therefore reach
that line. Run 11's M6 straps crossed the VDD pins 2.4 and 8.4 um from it,
and along a 0.12 um M5 pin 10.8 um are 41.7 Ohm.

Each level's share was read by making that level nearly ideal (its
resistance times 1e-4, by ``set_layer_rc``, and for M8 and M9 in the
database) and running the estimate again on VDD:

.. list-table::
   :header-rows: 1

   * - level made ideal
     - worst VDD drop
     - share of 34.9 mV
   * - none
     - 34.9 mV
     -
   * - M8 and M9 (bumps to M8)
     - 34.0 mV
     - 0.9 mV
   * - V6, V7, V8 (each alone)
     - 31.7, 34.9, 34.9 mV
     - 3.2, 0, 0 mV
   * - M7
     - 29.3 mV
     - 5.6 mV
   * - M6
     - 25.0 mV
     - 9.9 mV
   * - V5 (M6 to the partition pins)
     - 34.4 mV
     - 0.5 mV
   * - M5 (the partition pins)
     - 2.4 mV
     - 32.5 mV
   * - M1, M2, V1 to V4
     - 34.8 mV
     - 0.1 mV

The shares overlap and do not add up. The mesh and its vias are not the
cause. The drop builds up in the last 8 um: the current runs along the
partition pins from the nearest M6 straps to their middle, and along the
M6 and M7 straps towards the one strap that lies closest to that line. No
via is missing; every pin crossing had its V5 via (425 per rail and
partition).

Fix
---

The grid now carries, along the middle of each partition row's supply
pins, two M6 pairs 0.544 um wide, and an M8 pair 1.0 um wide in the middle
of the mesh gap that holds that line (y = 105.05 and 305.05 um). The M7
pairs repeat every 10.8 um instead of 21.6 um (``flow/pdn_suwannee_tm.tcl``,
``flow/suwannee_tm_settings.tcl``). The pin rows are found at run time from
the partitions' VDD pins, so the grid follows the partitions' height and
placement and does not depend on their width. Over each partition the
regular M6 straps and the mesh stay as they were, and each pin gets two
more V5 vias per rail, 0.32 and 0.96 um from its middle. The stage now
stops when a partition lacks a centre strap on either rail.

Four trials led there, each a pdn stage on run 11's ``floorplan.odb`` and
the estimate on its ``pdn.odb``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - one M6 pair and an M8 pair 1.2 um wide in the partitions' own grid,
       M7 every 10.8 um
     - 11.7 mV VDD, 12.8 mV VSS; pdngen removed the regular M6 straps and
       the mesh's M8 straps over every partition, so the partitions were
       fed along their middle alone. Not kept.
   * - 2
     - two M6 pairs and the M8 pair in the core grid, VSS below
     - 6.09 mV VDD, 10.1 mV VSS; pdngen dropped the north row's VSS M8
       strap, 1.08 um from a VDD mesh strap, without a message
   * - 3
     - as 2, VDD below
     - the north row's VDD M8 strap dropped instead (not estimated)
   * - 4
     - as 3, M8 pair 0.8 um wide
     - the north row's lower strap, 1.48 um from the mesh, dropped again;
       the stage's new check stopped it
   * - 5
     - M8 pair 1.0 um wide, centred in the mesh gap (kept)
     - below

With trial 1's grid the shares of the levels were (VSS, with the current
taken at 0.63 V, 14.2 mV): M8 and M9 2.3 mV, M7 3.0 mV, V6 and V7 3.4
mV, M6 4.3 mV, V5 2.8 mV, M5 1.0 mV. After the centre pairs no level
carries most of the drop.

The new check in the pdn stage was run on three databases: run 11's
``pdn.odb`` (no centre straps, 16 rails reported, exit 1), trial 2's
(the four north VSS M8 straps, exit 1), and within the stage of trial 4
(the four north VDD M8 straps, exit 1).

Results
-------

The pdn stage of commit ac82f1a ran by hand on a copy of run 11's
``floorplan.odb`` (partition 137.808 um wide) in a scratch build folder, 505
s on 4 threads, and its check passed. The estimate then read its
``pdn.odb``, so the top's own cells are left out; on run 11 they changed
the VDD figure by less than 0.1 mV.

.. list-table::
   :header-rows: 1

   * - flow estimate, worst drop at the partitions
     - run 11's grid
     - new grid
   * - VDD
     - 34.9 mV (4.98%), u_port1
     - 6.98 mV (1.00%), u_port0; 5.8 to 7.0 mV over the eight
   * - VSS
     - not read (see below)
     - 6.42 mV (0.92%), u_port4; 5.4 to 6.4 mV over the eight
   * - head-cell banks, VDD
     - 2.7 to 3.2 mV
     - 1.7 to 1.9 mV

Sign-off read 43.9 mV where the estimate reads 34.9 mV on VDD, a quarter
more. At that ratio the new grid would come to about 8.7 mV (1.25%) on VDD,
within the top's 14 mV.

What is open
------------

- Sign-off's ``ir`` group has not run on the new grid; the top's floorplan
  and every later stage must be built again, now with the 137.376 um
  partition.
- The estimate with the top's cells was not run on the final grid. Trial
  2's grid was put on run 11's routed database (old grid removed, the pdn
  commands run again), but its estimate was stopped to keep one large
  session on the machine. The VSS pass on run 11's own ``final.odb`` was
  killed for memory, so no VSS figure of the estimate exists for run 11's
  grid.
- M7 now holds twice the supply metal (about 10% of its tracks over the
  die). The effect on the top's routing is not known.
- DRC of the new straps and via arrays was not run. The M8 pair keeps
  2.85 um from the mesh; the distance at which pdngen drops a strap (between
  1.48 and 2.36 um here) was not found.
- In the north row the M8 pair lies 1.57 um above the pin middle, so its
  VDD strap reaches the nearest VDD centre M6 strap over about 1.5 um of
  M7. The north partitions read about 0.6 mV more than the south ones on
  VDD.
- The analysis draws each partition's current at the middle of its pins,
  which is pessimistic for the top, since the partition spreads that
  current over its whole area. An abstract whose supply pins are cut into
  pieces at the top's M6 straps would be drawn at each piece; that is the
  partition's abstract (``flow/abstract.tcl``) and was not tried.
