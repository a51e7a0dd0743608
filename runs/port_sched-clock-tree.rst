Partition clock tree
====================

These runs built the clock trees of ``port_sched`` on the placed database of
commit 1f113d8 (run 8 of the placement runs, setup WNS -1.64 ps), at SS with
clock wires estimated on M5 and placement parasitics.

Tree shape
----------

Three trees were built in scratch sessions and compared by the arrival at
the 10,568 flops of ``core_clk`` (late, SS):

.. list-table::
   :header-rows: 1

   * - tree
     - min
     - median
     - max
     - mean
   * - BUFx4/x8/x12 SLVT, clusters of 20 within 40 um
     - 318.5 ps
     - 330.0 ps
     - 357.9 ps
     - 332.9 ps
   * - BUFx12/x16f SLVT, clusters of 30 within 60 um
     - 304.9 ps
     - 322.5 ps
     - 339.4 ps
     - 322.3 ps
   * - BUFx8/x12/x16f SLVT, automatic clustering
     - 303.3 ps
     - 318.2 ps
     - 337.7 ps
     - 319.3 ps

The flow takes the third. The spread over the flops is 34 ps, well inside the
80 ps allowed. The insertion is not: the specification budgets 200 ps inside
the partition, and the mean flop arrival is 296 ps (midway between early and
late, as the port budgets count it). The tree builder treats the 26 clock
gates as macro sinks on a tree of their own, builds a tree below each gate
for its 48 to 784 flops, and then pads the ungated register tree with 14
delay buffers so that both arrive together::

    core_clk -> delaybuf_11 ... delaybuf_13 -> clkbuf_regs_0 -> clkbuf_0_core_clk_regs -> ... -> leaf
    core_clk -> clkbuf_0_core_clk -> ... -> u_icg/GCLK -> store_clk tree -> leaf

The gates' own clock pins therefore arrive about 200 ps before the flops
that launch their enables, which shows as 211 ps of setup skew in
report_clock_skew. That check is on the gate's enable and has the whole
period less the gate's own tree to meet it.

SRAM clock pins
---------------

The five SRAM clock pins are taken off the net before the tree is built and
joined to it afterwards. Three ways of joining were tried:

.. list-table::
   :header-rows: 1

   * - how
     - offsets against the flop mean
   * - pin straight onto the tap with the nearest arrival
     - -39.9, +15.1, +8.5, +39.3, -2.5 ps
   * - a BUFx4 beside the pin, taps judged with both corners loaded
     - SRAMs 80 ps late at SS (see below)
   * - a BUFx4 beside the pin, taps judged at SS alone, estimate corrected by each measurement
     - -33.2, -44.6, -34.9, -40.8, -42.8 ps

The pin's 25 fF on a long leaf net made the first way late. In the second,
the arrival read with SS and FF loaded took its early half from FF, so every
tap looked about 70 ps earlier than it was at SS. The clock-tree stage now
runs with the slow corner alone, and hold is repaired later with both.

Hold repair
-----------

With hold repaired at both corners right after the tree, repair_timing ran
for 25 minutes on 1,795 endpoints (worst -90 ps) without finishing; each
inserted buffer recomputes the required times of the whole design. The
violations were 707 scan-input pins (with the scan enable free), 307 SRAM
inputs while the SRAMs were still late, and 159 others, mostly flops behind
input ports whose minimum delay is 0 against the mean arrival. Hold repair
moved to the routing stage.

Result
------

After the tree and setup repair (clock_tree stage, 657 s on 8 threads):
setup WNS +1.87 ps, hold WNS -79.8 ps before repair, 13,129 um2 of cells,
54% utilization.
