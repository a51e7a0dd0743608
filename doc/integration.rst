Suwannee-TM integration
=======================

``suwannee_tm`` is one hard block of about 600 x 300 um (estimate, derived
in the Suwannee-TM specification, section Floorplan) that contains eight
placed copies of the ``port_sched`` partition. You connect it to the chip's
core clock spine, to the buffer manager on its east side, to eight MACs on
its north side, to the enqueue source on its south side and to an APB
master on its west side. The pins and their behaviour are given in the
Suwannee-TM interface document. This document lists what the chip must
provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - pin
     - frequency
     - source
   * - ``core_clk``
     - 800 MHz
     - chip clock spine, entering at the southwest corner
   * - ``port_clk0`` .. ``port_clk7``
     - 390.625 MHz
     - the MAC of each port, at the north pin beside that port
   * - ``apb_clk``
     - 100 MHz
     - the APB master's clock

The clocks are asynchronous to each other, and the block needs no phase
relation between them. The block builds its own trees from these pins, so
you deliver each clock to its pin and nothing more. The insertion delay
inside the block is at most 600 ps on ``core_clk``, which you need when you
balance the chip's tree against the buffer manager and the enqueue source.
In scan shift every clock pin is driven at 10 ns by the tester.

Every clock must run during each reset and afterwards. A two-clock FIFO
that is reset from one side finishes its reset handshake only when the
other side's clock also runs, and a port whose clock is stopped stays
closed.

Resets
------

The three kinds of reset are active low and may be asserted
asynchronously. Each is synchronized inside the block, so you can release
it at any time against its clock. The minimum length of each is given in
the specification, section Resets.

The buffer manager's refill responder must share ``core_rst_n``. A core
reset clears every flow in the block, so the responder must drop its
accepted requests and its response credits at the same time. After the
release it holds no credits until the block hands over its credits at the
end of its init sweep.

Each MAC must share its port's ``port_rst_n{p}``. A port reset sets the
block's credit count for that port to eight, so the MAC's buffer must be
empty at the same time.

The APB master should share ``apb_rst_n``. An APB reset alone returns the
block's registers to their reset values and enables every port again, so
software that had disabled a port must write ``PORT_ENABLE`` again after
it. Flow weights are kept.

At power-up, assert every reset together, with every clock running, for at
least the longest minimum length in the specification, section Resets. The
two-clock FIFOs need both of their sides in reset at the same time once,
and later resets of one domain alone are then handled inside the block. No
order of release is required between the resets. After a core reset, wait
until ``STATUS[0]`` reads 1 before you program weights. Every APB access
before that ends with ``pslverr``.

Enqueue source
--------------

Each enqueue lane carries the cells of two ports, and each port takes at
most one enqueue per slot. To keep both ports full, the source must
alternate between the two ports of a lane. A random choice between them
cannot reach full rate with any finite queue in the block. The source must
also have stored and linked every cell in the buffer manager before it
sends the cell's enqueue word.

Buffer manager
--------------

The block takes refill requests and gives response credits on four lanes,
lane i for ports 2i and 2i+1. The responder must keep these rules, which
the block's correctness depends on:

* It answers every accepted request exactly once, with the cell two links
  after the named cell in that flow's list.
* It resolves that walk when it accepts the request, so that later changes
  to the links do not change the answer.
* It frees no cell that an accepted, unanswered request still needs.
* It sends a response only while it holds a credit. It can hold up to
  sixteen per lane.
* It never lets one flow hold more than 65,535 cells.

The block releases a departure that asked for a refill only after the
request has been accepted, so a cell is never sent and freed while a
request that names it is still waiting. If you hold ``dram_req{i}_ready``
low, the departures of that lane's ports stop soon after.

Full rate assumes the refill latency R of the specification, section
Throughput, from acceptance to response. A longer latency lowers the share
that one flow can take of its port, and more flows must then be backlogged
to keep the port full.

MACs
----

Each departure port is credited. The MAC must have an eight-entry buffer
for departure words, drain at most one word per ``port_clk{p}`` cycle, and
return one ``dep{p}_credit`` pulse for every word it drains. The block
starts with eight credits after a port reset, so a smaller buffer can
overflow. A MAC that drains one word in every cycle sees a word in every
cycle, 390.625 M cells/s, under the sustained workload.

Pins and timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - side
     - pins
     - budget at the block pin
   * - south
     - ``enq0`` .. ``enq3``, evenly spaced under the center column, lane 0 westmost
     - 550 ps in and out
   * - east
     - ``dram_req0`` .. ``dram_req3``, ``dram_rsp0`` .. ``dram_rsp3``, evenly spaced over the edge, lane 0 southmost with each lane's request and response pins together
     - 625 ps in, 500 ps out
   * - north
     - ``dep0`` .. ``dep7`` from west to east, each port's clock beside its port
     - 1.0 ns in and out, on the port's clock
   * - west
     - APB, ``apb_clk``, every reset, scan and test pins, evenly spaced over the edge in name order
     - 5 ns on APB
   * - southwest corner
     - ``core_clk``
     -

The budgets count from the mean clock arrival at the block's registers.
Pins without a budget get 50% of their clock's period in functional mode
and 40% in scan shift. Every input is characterized with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. Every
output is driven by a flop and every input is registered first, so no path
through the block joins two of its ports.

Scan
----

The block has 17 scan chains, one per clock domain of each port and one for
APB, listed in the specification, section Scan. To shift, hold
``test_mode`` and ``scan_en`` at 1 and drive every clock at 10 ns.
``test_mode`` bypasses the reset synchronizers and enables the clock gates.
In functional mode hold ``scan_en`` and ``test_mode`` at 0.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
nominal. Its own grid runs up to an M8 and M9 mesh, which is fed from a
bump array at a 50 um pitch over the whole block. You connect the chip's
supply to that mesh. The block uses M1 to M7 for signals and M8 and M9 for
its mesh, so the chip must not route signals over it.

Static IR drop inside the block stays within 3% per rail, 1% in the
partitions and 2% at the top. The drop in the chip's own grid up to the
bumps is outside that limit.

Hand-off views
--------------

The make flow builds the views of both levels from a clean checkout.
``make handoff-port_sched`` and ``make handoff-suwannee_tm`` (or ``make
handoff`` for both) gather them under ``build/handoff/<level>`` with a
SHA256SUMS file. The partition's views are needed only to read the top's
netlist hierarchically.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - layout of ``suwannee_tm`` with the eight partitions, and of ``port_sched``
   * - LEF
     - abstract of each level, pins and obstructions up to M9 at the top
   * - Liberty
     - timing model of each level, one file per corner
   * - netlist
     - Verilog netlist of each level after routing, with scan
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level for the functional and the scan shift mode
       (``SIGNOFF_MODE`` = func or shift). They source ``/opt/signoff/sdc.tcl``
       of the sign-off installation for ``at_mean_arrival``, which sets the
       port delays from the mean clock arrival; a chip flow without it needs
       that procedure or the delays it computes

The views carry the scheduled clock offsets of the block's own trees. The
offset table that lists them is delivered with the views.
