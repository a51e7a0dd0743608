Partition placement runs
========================

Each run took ``port_sched`` from synthesis through detailed placement at
800 MHz, SS corner, 5% derates on cells and nets, 40 ps setup uncertainty,
with scan flops swapped in and clock gates in place, ideal clocks and
placement parasitics. The target was setup WNS no worse than -0.06 ns on
core_clk.

Run 1: scan enable left free
----------------------------

Global placement took 746 s on 8 threads and ended at WNS -1,061 ps. The
worst paths showed repair_design driving the 10,700 scan-enable pins through
a daisy chain of thirty BUFx16f, 1.7 ns from the port to the last flop::

    scan_en -> load_slew511 -> ... -> load_slew366 -> SE

Sign-off holds scan_en by case analysis in both modes, so the flow does the
same from run 2 on. With scan_en held, the same placement read WNS -99 ps.

Run 2: synthesis buffers removed before placement
-------------------------------------------------

The 9,049 buffers from synthesis were chosen without placement, and the
timing-driven resizer spent most of run 1 removing them one at a time. Run 2
calls remove_buffers before global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS after global placement
     - -1,061 ps
     - -85 ps
   * - TNS after global placement
     - -3,646 ns
     - -147 ns
   * - global placement time
     - 746 s
     - 147 s

After repair and detailed placement run 2 read WNS -3.31 ps, TNS -23.7 ps.
Two faults came out of its placed database: scan_en was never buffered
(repair_design skips a net held by case analysis, so the electrical repair now
runs with scan_en and test_mode released), and the floorplan check failed on
chain 0 because both scan outputs sat on the tie cell's net. Each scan output
now gets its own net.

The worst path of run 2 ran from the registered refill-response flow through
the 2,048-way slot-state read mux, the compare, and back to the write enables
of the parked flags (1,174 ps of 1,171 ps available, 19 logic cells).

Runs 5 to 7: chain order and scan flops free for repair
--------------------------------------------------------

Run 5 dealt the flops round the chains in serpentine order from the ports'
edge. Run 6 let repair size the swapped SDFH flops, which run 5 had in its
dont-use list; the worst start flop had been an SDFHx1 driving 18.8 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - WNS after global placement
     - -19.5 ps
     - -10.1 ps
   * - placed WNS / TNS, core_clk
     - -4.73 ps / -16.7 ps
     - +4.78 ps / 0
   * - hold WNS, not repaired
     - -8.69 ps
     - -8.67 ps
   * - cells after placement, SLVT
     - 63,397, 8.2%
     - 63,945, 12.3%

Hold is not repaired before the clock tree, so the placed hold figure is a
reading, not a result. The floorplan check passed on run 6 and failed seven
items on its fault case (``tests/cases/floorplan_fault.tcl``).

The final run at the commit that the README names is recorded in
``runs/index.rst``.
