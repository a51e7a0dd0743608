Top clock trunk and zone trees
==============================

Run 11's core clock missed every clock target at the top: insertion 908.4
ps against 600 ps, skew 203.7 ps against 100 ps and the partition pins 48.3
ps apart against 20 ps. On run 10's tree the latest top flop's clock passed
the trunk's chain at the southwest pin (66 ps), the tree builder's own wire
buffers to the center column (228 ps), eight balancing delay buffers (163
ps) and 13 tree levels (463 ps). The tree builder took every top register as
one sink set spread over the whole die, and its long-net repair then
buffered the nets between the channels.

These trials rebuilt the clock-tree stage on run 10's placement
(``build/suwannee_tm/place.odb``, partition views of run 13), with clock
wires estimated on M5 and the trunk's wires on the estimate of their rule,
and stopped before setup repair. Nothing was routed.

Trunk
-----

The trunk now runs from the pin along the south edge channel and up the
column to a tap at (408.24, 100.0) um, south of the head banks, and
branches from there to each partition pin. Its repeaters stand 200 um apart
in channels or in the column. ``scripts/trunk_wire.tcl`` gives the step: a
BUFx16f chain on M7 at the 0.16 um rule costs 45.4 ps per 200 um (0.227
ps/um, 52.7 ps of slew), against 0.423 ps/um at best on M5.

Zones
-----

The top's registers fall into 14 zones (the column's halves, the middle
channel's halves and the halves of each vertical channel), each driven by a
trunk branch to its middle and given its own trees. Named roots keep the
tree builder from finding the gated nets below them, so every clock gate's
output net is named as a root too. The builder then balances no gated tree
against its parent, and the stage delays each zone's ungated register tree
to meet its gated registers, then each zone to the partitions' mean flop
arrival (pin mean plus 296 ps).

Findings on the way
-------------------

* The long-net repair (``-repair_clock_nets``) buffered the trunk's own nets
  on the M5 estimate, and with the trunk kept out of repair it stopped with
  RSZ-3006. It is off at the top; the zone trees have no long nets.
* Arrivals read in the session that had run the tree builder were up to
  160 ps off those of a fresh session on the same database (zone
  ``column_south``: 372 ps against 531 ps a moment before, 614 ps in a fresh
  session). ``sta::delays_invalid`` changed nothing and
  ``sta::network_changed`` crashed, so the stage is split in two: the build
  (``clock_build.tcl``) writes ``clock_build.odb``, and the balance and
  repair (``clock_tree.tcl``) read it afresh. The two then agree within 20
  ps at the partition pins.
* The tap's driver first stood at the end of the last 200 um step, 100 um
  from the 22 branch heads, and the tap net's slew reached 471 ps. A
  repeater at the tap now drives them.
* With any net on the wide rule the global router stops at once
  (GRT-0228, an edge usage of 65,446 against 3,300), with the rule setting
  width, spacing or both, on M6 and M7 or on M7 alone, and with the branch
  heads spread over rows. The rule is therefore put on the trunk's 37 long
  nets after global routing, before detailed routing (``route.tcl``). That
  has not been routed yet.
* ``set_routing_layers -clock M6-M7`` put the leaf nets on M6 and M7 as well
  (600 leaf guides, all on M6 and M7), so the clock layers stay M4 to M7.

Result
------

Trial 8 (scripts of this commit but the wide rule still assigned in the
clock stage), read in a fresh session:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - run 10 tree (placement)
     - trial 8 (placement)
   * - partition pins
     - 48.3 ps apart (run 11, SPEF)
     - 278.9 to 289.8 ps
   * - top registers, 1st to 99th percentile
     - latest 965.8 ps
     - 487.6 to 640.1 ps (median 580.4)
   * - top registers, earliest and latest
     -
     - 377.4 and 723.5 ps
   * - zone means against the goal of 581.1 ps
     -
     - 573.6 to 593.3 ps
   * - head bank clocks against -40 ps
     - u_head1 +5.4, u_head4 +1.4 ps (run 11)
     - -53.0 to -26.2 ps; u_head7 +13.1 ps

The partitions' flops then lie at about 279 + 275 to 290 + 329 ps, so the
latest near 619 ps, over the 600 ps limit by the excess of the partition's
own tree (328.8 ps in run 13 against 200 ps planned). The top's outliers
are gated registers of zone ``middle_east`` (377 to 724 ps): the response
pool of refill lane 3 and the pending queues of head slices 6 and 7 stand
in the channel between the east partition rows, 175 to 190 um across, so
their gates' trees are long whatever the gate's place.

Open
----

* The partition's own tree, which sets the insertion over 600 ps.
* The placement of refill lane 3 and head slices 6 and 7, which sets the
  top's spread.
* The wide rule has not been through detailed routing, and its capacitance
  is an estimate until an extraction confirms it.

Project check
-------------

``make check-clock-suwannee_tm DB=<trial 8's tree database>`` (placement
estimate with the trunk's rule, no SPEF) reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - trial 8
     - run 11 (final SPEF)
   * - core_clk insertion
     - 774.9 ps (refill lane 3's response pool)
     - 908.4 ps
   * - core_clk skew
     - 254.2 ps (520.8 to 774.9 ps)
     - 203.7 ps
   * - arrival match at the partition pins
     - 13.7 ps, PASS
     - 48.3 ps
   * - port_clk1, 3, 5, 7 registers from their mean
     - 96.2, 161.4, 57.0, 78.5 ps
     - up to 132.2 ps
   * - apb_clk skew
     - 127.3 ps
     -

The check reads the late arrival where the table above reads the mean of
early and late. The even ports' clocks pass every item; the odd ports'
departure registers stand in a column beside their south-row partition, so
one leaf spans it. The skew and insertion misses at the top come from the
scattered gated registers named above.

Trial 9: port clocks and clock gates
------------------------------------

Trial 9 reran the clock build and balance stages on top run 12's placement
with run 12's early partition views, stopped before setup repair, with the
scripts of commit 5d8d9b4 (placement estimate with the trunk's rule, 4
threads). It changes three things.

* Each port clock and ``apb_clk`` drives its registers through a chain to
  their middle and each partition pin through a chain of its own. Given the
  port alone, the tree builder had split the port net into a register tree
  and a partition tree and rooted the register tree halfway to the
  partition pin in the other row: on run 12 the tree of ``port_clk5``'s
  registers stood at (518, 304) to (518, 361) um while the registers lay
  within 6 um of their port at (593, 408), so they arrived 254 to 362 ps
  behind the port.
* Clock gates whose registers arrive more than 30 ps from the flop mean
  move to a nearer tap of the ungated tree, as leaves already did (47
  gates moved, 27 leaves considered). The tree builder balances no gated
  branch against another.
* The zones aim at the partition's new mean insertion of 256 ps
  (partition run 15's clock-tree stage) in place of 296 ps; this took
  effect only from run 13, since trial 9 read run 12's views.

``make check-clock-suwannee_tm DB=<trial 9's tree>`` against run 12's tree
(late arrivals, placement estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - trial 9
     - run 12
   * - core_clk insertion
     - 698.1 ps
     - 701.0 ps
   * - core_clk skew
     - 94.0 ps, PASS
     - 147.3 ps
   * - top registers, 1st to 99th percentile
     - 557.6 to 676.0 ps
     - 532.2 to 679.1 ps
   * - even port clocks, registers from their mean
     - 0.3 to 2.6 ps
     - 0.3 to 2.8 ps
   * - odd port clocks, registers from their mean
     - 70.3 to 97.3 ps
     - 66.7 to 156.1 ps
   * - apb_clk skew
     - 137.0 ps
     - 131.3 ps

The odd ports' registers still spread, because their reset synchronizer
and credit registers stood beside the partition in the south row, 200 um
from the rest of the group under the pins; commit 5d8d9b4 moves every
register of a port clock farther than 30 um from its group's middle to it
before the tree is built (run 13). ``apb_clk``'s registers lie in two
groups, at the west edge and beside the column, and the middle of the two
falls on a partition; that clock is left as it is.

The insertion figure is read on the late arrival, which carries the 5%
derate of the constraints: on run 12 the balancing stage's mean of early
and late put the top's flops at 586 ps, while the late arrivals that the
check reads put their mean at 626 ps.
