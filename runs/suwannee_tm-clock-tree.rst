Top clock tree, run 5
=====================

Run 5 placed the top of commit 3fdd41d (registered ``dram_req{i}_ready``
with a skid entry, registered reset fan-out) with tie cells split by load
(commits daf8ba6 and 7d222a3), on views of the partition written from its
clock-tree database (placement parasitics, RTL of 1f113d8). The abstract's
LEF covers M1 to M5 over the whole partition, as the routed one will.

Placement
---------

Detailed placement ended at setup WNS -57.9 ps and TNS -0.229 ns at SS with
ideal clocks, inside the trial target of -60 ps. The worst path runs from a
head slice's pop index into its head-cell bank. Global placement took
1,514 s and detailed placement 1,358 s on 6 threads; 75,210 cells, 9.6%
SLVT, 75% utilization with the partitions counted.

Before the tie split, one TIEHI fed the D and SETN pins of every reset
synchronizer on the die, and the far ends saw 4.4 ns of slew. repair_design
leaves a constant net alone, so the flow now runs repair_tie_fanout after
global placement.

Trunk
-----

The trunk stage built one chain of BUFx16f per partition through the
channels, a buffer every 80 um, and balanced the chains by adding buffers at
the root of the early ones::

    clock trunk: round 0, pin arrivals 224.4 to 563.4 ps
    clock trunk: round 1, pin arrivals 563.4 to 589.5 ps
    clock trunk: round 2, pin arrivals 582.8 to 596.1 ps

The eight pins then matched within 13.3 ps (20 ps allowed). The latest pin,
563 ps before padding, lies 11 buffers from the root: each 80 um segment
took about 50 ps with clock wires estimated on M5 at SS. The plan allowed
330 ps for the trunk.

Top tree
--------

The tree builder then built the top's own tree, and it came out far too
late. Arrival of the 16,766 top flops (late, SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - 10%
     - 25%
     - median
     - 90%
     - max
   * - 904 ps
     - 979 ps
     - 1,062 ps
     - 1,173 ps
     - 1,202 ps

The mean, midway between early and late, was 973 ps, against 885 ps for the
partitions' flops (pins at 590 ps plus the partition's own 296 ps). The
tree builder found 204 clock gates, which it treats as macro sinks on a
tree of their own, and a register tree of 3,987 sinks, which it pads to
meet the gated branches. 128 of the gates are the head slices' per-entry
gates of their 16-entry pending queues (49 flops each), spread over the
centre column and the channels. Each level of the gates' tree spans the die.

After the tree, setup repair at placement parasitics moved WNS from -628 ps
to -456 ps (TNS -158 ns), and hold read -764 ps before repair. The head
banks' clock pins were hung 13 to 67 ps early against the top's flops.

Decision
--------

The run stopped after the clock-tree stage: with insertion near 1.2 ns
against 600 ps, hold repair and routing would only have measured the
tree's fault. The next run needs, in this order: one clock gate per pending
queue in the head slices (as the partition already has per queue), a top
tree built per region of the centre column and channels under the trunk
rather than across the die, and the trunk's wires on M6 and M7 as the plan
states, with the clock estimate taken on those layers.
