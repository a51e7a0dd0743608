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

The views carry the scheduled clock offsets of the block's own trees, which
are listed in the next section.

Scheduled clock offsets
-----------------------

A few clock pins inside the block arrive away from the mean of the flops on
purpose. Every SRAM clock pin is hung about 40 ps early against the mean
arrival of the flops of its own partition copy or of the top, so that the
SRAM inputs need few hold buffers and the SRAM outputs gain the same time
(specification, section Scheduled offsets). The select-loop registers may
take the offset that the loop's slack needs. The flow gives them none in the
current databases, so they sit within a few picoseconds of the mean. A
register behind a useful_skew_* buffer of the routed ECO would be listed
too, but that ECO is off at both levels and the block has none.

The insertion delay and skew figures of the block leave exactly these pins
out. If you time the block flat or check its clock tree yourself, treat them
as exceptions in the same way. The project's checks take them from one
list, scheduled_offsets in scripts/checks/common.tcl.

The table below has one row for each scheduled element of each partition
copy (``u_port0`` to ``u_port7``) and of the top: 48 SRAM clock pins (five
in each copy and the eight head banks) and 81 select-loop registers in each
copy. "Own run" is the level timed alone from its routed database and SPEF,
so a partition row has the same own-run figures in every copy. "Flat" is the
top timed with every partition copy from the routed netlists and SPEF of
both levels. Each offset is read at SS against the mean flop arrival in the
first table, and the plan holds at SS. "In" is the worst slack of the paths
that end at the element (its capturing side) and "out" that of the paths
that start from it (its launching side). Every figure is in ps, in the
functional mode.

The table comes from partition run 13 and top run 11 (``final.odb``,
``final.spef`` and ``final.v`` of both levels) with the scripts of commit
3a6d8bc. It was made by the sessions of ``make offset-table`` (both levels'
own runs at SS and FF and the flat run at SS) and by ``scripts/offset_excerpt.py
merge --without "suwannee_tm flat FF"``. The flat session at FF was stopped
twice by the machine's out-of-memory killer while other jobs held most of
the memory, so its columns read "not run", and ``make offset-check`` fails
against this copy until it is regenerated whole. The flat session at SS
peaked at 13.9 GB and took 31 minutes on 4 threads.

These databases give the following results:

* The partition's SRAM offsets lie between -55.6 and -37.3 ps in its own
  run and between -56.6 and -37.2 ps in the flat run, within the 25 ps
  allowed around the plan.
* Six head banks lie between -54.8 and -31.9 ps, but ``u_head1`` (+5.4 ps)
  and ``u_head4`` (+1.4 ps) miss the plan by more than 25 ps. Their slacks
  stay positive, with hold at their inputs down to 1.4 ps at FF.
* One slack in the table is below zero: setup into
  ``u_port0/u_desc2.u_macro`` is -1.6 ps in the flat run at SS, where the
  partition's own run reads +0.8 ps. The flat run also finds setup misses
  of up to 2.2 ps inside ``u_port0``, ``u_port1`` and ``u_port5`` at other
  registers (``make flat-timing``).
* The select-loop registers lie between -5.6 and +5.3 ps of their mean, with
  setup at least 32.8 ps and hold at least 65.2 ps at SS, and hold at least
  16.8 ps at FF in the partition's own run.

.. offset-table begin

Generated by ``make offset-table`` (``scripts/checks/offset_table.tcl``,
``scripts/checks/flat_timing.tcl`` and ``scripts/offset_excerpt.py``) in the
functional mode. ``make offset-check`` compares it with a fresh run.
Sessions that did not finish, whose columns read "not run": suwannee_tm flat FF.

.. csv-table:: Mean flop arrival at SS, the reference of the offsets
   :header: "run", "flops in", "clock", "mean arrival (ps)", "flops"

   "own", "partition", "core_clk", 272.4, 10715
   "own", "top", "core_clk", 753.7, 16147
   "flat", "top", "core_clk", 753.7, 16147
   "flat", "u_port0", "core_clk", 710.5, 10715
   "flat", "u_port1", "core_clk", 722.4, 10715
   "flat", "u_port2", "core_clk", 694.5, 10715
   "flat", "u_port3", "core_clk", 703.7, 10715
   "flat", "u_port4", "core_clk", 692.5, 10715
   "flat", "u_port5", "core_clk", 676.9, 10715
   "flat", "u_port6", "core_clk", 678.8, 10715
   "flat", "u_port7", "core_clk", 689.6, 10715

.. csv-table:: Scheduled clock offsets and slack at each scheduled element
   :header: "clock pin", "kind", "plan (ps)", "offset, own run (ps)", "offset, flat (ps)", "own SS setup in", "own SS setup out", "own SS hold in", "own SS hold out", "own FF setup in", "own FF setup out", "own FF hold in", "own FF hold out", "flat SS setup in", "flat SS setup out", "flat SS hold in", "flat SS hold out", "flat FF setup in", "flat FF setup out", "flat FF hold in", "flat FF hold out"

   "``u_port0/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.7", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "22.2", "1.6", "137.7", "168.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.1", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "99.4", "91.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-4.7", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "93.1", "97.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.4", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "76.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.2", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "91.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-1.8", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-0.9", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.4", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.6", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.6", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-0.8", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.7", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.4", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.3", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.3", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.3", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.2", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.2", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.2", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.7", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-0.9", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.6", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.5", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.2", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.2", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.5", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.5", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.4", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.4", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.3", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.5", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "87.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.4", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.4", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "86.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.7", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.6", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.7", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-0.7", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.6", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.6", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.6", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "5.0", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-1.8", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.8", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "5.1", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "5.2", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.6", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.1", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.5", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.5", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.7", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.6", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "5.2", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.3", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.5", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "5.1", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.0", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.4", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "99.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-1.9", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.0", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-1.8", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.4", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-1.9", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.8", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-0.9", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-0.9", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-1.9", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.1", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-1.8", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.2", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.3", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-0.9", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.2", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-0.8", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.6", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port0/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-1.8", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port0/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.0", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "1.6", "124.8", "302.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.6", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "29.2", "4.3", "103.8", "311.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.4", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "-1.6", "15.3", "146.0", "290.3", "not run", "not run", "not run", "not run"
   "``u_port0/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.6", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "0.8", "18.0", "154.5", "244.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.4", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "24.1", "2.3", "137.7", "170.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.3", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "101.2", "91.7", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "94.9", "97.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "76.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "93.6", "87.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.5", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.5", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.5", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.5", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "88.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "87.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-0.9", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.6", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "5.0", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.4", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "100.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.3", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.6", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.5", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.2", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.3", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port1/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port1/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.3", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "3.5", "126.6", "303.8", "not run", "not run", "not run", "not run"
   "``u_port1/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.3", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "31.0", "5.0", "104.6", "313.2", "not run", "not run", "not run", "not run"
   "``u_port1/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.1", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "0.3", "16.0", "146.0", "292.1", "not run", "not run", "not run", "not run"
   "``u_port1/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.3", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "2.6", "18.0", "154.5", "246.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.3", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "24.7", "2.8", "137.7", "170.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.4", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "101.9", "92.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-5.0", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "95.6", "97.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "77.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "94.2", "87.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.5", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.6", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "88.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "87.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-0.9", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.9", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.7", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.5", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.9", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.4", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.3", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.3", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.1", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.7", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.5", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.2", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.3", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.9", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.2", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port2/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port2/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.3", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "4.1", "127.3", "304.3", "not run", "not run", "not run", "not run"
   "``u_port2/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.2", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "31.6", "5.5", "105.0", "313.8", "not run", "not run", "not run", "not run"
   "``u_port2/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.1", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "0.9", "16.5", "146.0", "292.7", "not run", "not run", "not run", "not run"
   "``u_port2/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.3", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "3.2", "18.0", "154.5", "246.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.3", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "25.1", "3.1", "137.7", "171.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.4", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "102.3", "92.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-5.0", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "96.0", "97.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "77.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "94.6", "87.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.5", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.6", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "89.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "88.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-1.0", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.9", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.7", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.5", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.9", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.4", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.3", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "101.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.3", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.1", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.7", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.5", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.2", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.4", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.9", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.2", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.5", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port3/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port3/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.3", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "4.5", "127.7", "304.7", "not run", "not run", "not run", "not run"
   "``u_port3/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.2", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "32.0", "5.8", "105.4", "314.2", "not run", "not run", "not run", "not run"
   "``u_port3/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.0", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "1.3", "16.9", "146.0", "293.1", "not run", "not run", "not run", "not run"
   "``u_port3/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.3", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "3.6", "18.0", "154.5", "247.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-42.8", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "27.5", "3.8", "137.7", "173.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.8", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "104.7", "93.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-5.3", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "98.4", "97.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-2.1", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "78.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.8", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "97.1", "87.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.5", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.6", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-1.2", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.5", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.9", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.9", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.4", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.8", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.8", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.9", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.5", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.2", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.9", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.8", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.1", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.1", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.9", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-5.1", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "89.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.1", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-5.1", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "88.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-5.3", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.4", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.4", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-1.3", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-1.3", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.3", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.4", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.2", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.4", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.5", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.8", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.3", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.4", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.5", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.5", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.4", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.6", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.5", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-1.2", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.5", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.5", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.6", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.0", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "101.7", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.5", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.7", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.4", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-3.0", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.5", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.1", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.6", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.6", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.6", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.7", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.5", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.6", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.6", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.6", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.8", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.5", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.2", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port4/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.4", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port4/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.7", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "6.9", "130.1", "306.2", "not run", "not run", "not run", "not run"
   "``u_port4/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-41.7", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "34.4", "6.5", "106.1", "316.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-37.5", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "3.7", "17.5", "146.0", "295.6", "not run", "not run", "not run", "not run"
   "``u_port4/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-55.9", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "6.0", "18.1", "154.6", "249.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.3", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "23.9", "2.1", "137.7", "170.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.4", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "101.1", "91.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "94.8", "97.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "76.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "93.5", "87.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.5", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.5", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.4", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.6", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "87.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "87.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-0.9", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.9", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.7", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.5", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.9", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.4", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.3", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "100.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.3", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.7", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.5", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.2", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.3", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.9", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.2", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port5/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.3", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "3.3", "126.5", "303.6", "not run", "not run", "not run", "not run"
   "``u_port5/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.3", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "30.9", "4.8", "104.3", "313.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.1", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "0.2", "15.8", "146.0", "292.0", "not run", "not run", "not run", "not run"
   "``u_port5/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.3", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "2.5", "18.0", "154.5", "245.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-42.5", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "28.5", "3.8", "137.7", "174.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-1.0", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "105.7", "93.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-5.6", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "99.4", "97.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-2.3", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "78.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-5.0", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "98.1", "87.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.7", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.8", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-2.3", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-1.4", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-2.4", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.7", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.6", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.3", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-2.2", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.2", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-2.2", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.7", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-2.0", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-2.0", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-3.1", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.5", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.7", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.5", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.4", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-5.1", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-5.0", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.4", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.3", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.2", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.3", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-5.2", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-5.3", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "89.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-2.3", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-5.3", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "88.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-5.5", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.4", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.6", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.6", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-1.5", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-1.5", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.5", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.5", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.1", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.6", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "3.9", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.2", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.3", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-2.5", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-2.0", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-2.4", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.4", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.6", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.5", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.6", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.7", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.3", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.6", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.4", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.7", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-1.4", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.3", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.7", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.9", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-2.2", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "101.7", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.7", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.9", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.7", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-3.3", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.8", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "3.9", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.8", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.8", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.8", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.9", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.7", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.3", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.4", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.8", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-2.0", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.7", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-2.5", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port6/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.6", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port6/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.9", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "7.9", "131.1", "306.8", "not run", "not run", "not run", "not run"
   "``u_port6/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-41.4", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "35.5", "6.5", "106.1", "317.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-37.2", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "4.8", "17.5", "146.0", "296.6", "not run", "not run", "not run", "not run"
   "``u_port6/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-55.6", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "7.0", "18.1", "154.6", "250.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_bucket.u_macro/clk``", "SRAM", "-40", "-42.6", "-43.3", "24.5", "0.0", "137.7", "180.2", "570.7", "398.5", "50.6", "163.7", "24.7", "2.7", "137.7", "170.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "-0.9", "-0.4", "287.0", "192.7", "101.7", "89.4", "753.7", "698.1", "22.5", "34.3", "287.0", "192.7", "101.9", "92.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.5", "-5.0", "138.8", "802.6", "95.4", "97.9", "660.2", "1011.5", "26.3", "39.7", "138.8", "802.6", "95.6", "97.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "182.4", "785.6", "68.1", "74.5", "691.2", "1000.3", "23.1", "24.3", "182.4", "785.6", "68.1", "77.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "121.0", "752.1", "94.1", "87.2", "653.3", "983.5", "25.8", "32.3", "121.0", "752.1", "94.3", "87.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "125.7", "753.9", "70.8", "105.8", "661.7", "982.6", "24.8", "44.9", "125.7", "753.9", "70.8", "105.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "121.8", "745.1", "69.4", "87.5", "649.9", "976.9", "23.6", "35.1", "121.8", "745.1", "69.4", "87.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "130.4", "737.0", "75.3", "100.8", "653.9", "971.5", "27.3", "41.3", "130.4", "737.0", "75.3", "100.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.4", "-0.9", "132.1", "705.7", "67.3", "93.7", "659.0", "954.5", "21.1", "37.1", "132.1", "701.7", "67.3", "93.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "115.7", "705.7", "85.2", "100.9", "648.2", "954.2", "29.0", "41.9", "115.7", "705.7", "85.2", "100.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "69.7", "775.6", "69.8", "73.5", "643.4", "986.6", "23.2", "24.3", "69.7", "775.6", "69.8", "73.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "150.8", "809.8", "75.1", "79.5", "675.3", "1007.2", "26.8", "29.1", "150.8", "809.8", "75.1", "79.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "103.6", "830.9", "65.2", "92.0", "645.7", "1016.5", "21.4", "32.2", "103.6", "830.9", "65.2", "92.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "75.5", "809.1", "88.3", "72.5", "639.7", "1008.9", "31.6", "25.5", "75.5", "808.5", "88.3", "72.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "85.0", "817.9", "72.5", "72.1", "647.0", "1014.4", "25.5", "25.2", "85.0", "817.1", "72.5", "72.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.1", "-1.6", "113.9", "809.6", "72.1", "74.9", "654.2", "1011.0", "25.2", "26.2", "113.9", "809.6", "72.1", "74.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "97.7", "813.4", "74.9", "75.3", "639.3", "1011.1", "26.5", "27.3", "97.7", "813.4", "74.9", "75.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.5", "93.0", "819.6", "77.4", "86.8", "654.2", "1013.7", "27.5", "34.4", "93.0", "819.6", "77.4", "86.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.4", "83.4", "851.4", "77.8", "69.4", "644.9", "1029.1", "28.3", "23.6", "83.4", "851.4", "77.8", "69.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.0", "-2.5", "133.2", "848.4", "71.4", "70.8", "666.4", "1028.4", "24.6", "24.8", "133.2", "848.4", "71.4", "70.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "142.5", "855.4", "105.8", "71.0", "672.5", "1031.0", "44.9", "24.5", "142.5", "855.4", "105.8", "71.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.1", "71.3", "791.6", "71.3", "69.5", "636.6", "995.3", "24.6", "22.3", "71.3", "791.6", "71.3", "69.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "32.8", "841.3", "86.4", "72.6", "626.8", "1026.8", "28.6", "25.8", "32.8", "841.3", "86.4", "72.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "116.8", "852.2", "72.6", "68.1", "663.0", "1033.6", "25.8", "23.1", "116.8", "849.6", "72.6", "68.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.1", "856.0", "71.6", "69.5", "664.4", "1037.0", "24.8", "24.0", "135.1", "856.0", "71.6", "69.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.0", "-4.5", "135.8", "850.4", "85.6", "71.6", "654.6", "1033.6", "27.1", "24.8", "135.8", "850.4", "85.6", "71.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "33.6", "877.9", "72.1", "85.7", "622.0", "1043.7", "25.4", "32.2", "33.6", "877.9", "72.1", "85.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.8", "107.5", "871.7", "71.0", "77.4", "656.4", "1042.4", "24.5", "27.5", "107.5", "871.7", "71.0", "77.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.6", "141.0", "886.7", "86.1", "72.1", "678.2", "1049.3", "32.3", "25.7", "141.0", "886.7", "86.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "152.1", "884.3", "72.1", "72.1", "678.0", "1047.2", "25.7", "25.4", "152.1", "884.3", "72.1", "72.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-5.1", "-4.6", "65.2", "904.8", "69.5", "69.6", "636.8", "1062.3", "24.0", "24.1", "65.2", "901.6", "69.5", "69.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "135.9", "919.4", "96.2", "85.9", "665.4", "1070.4", "39.7", "25.4", "135.9", "919.4", "96.2", "88.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.3", "-1.7", "102.7", "792.5", "73.0", "67.3", "645.6", "996.0", "26.3", "21.1", "102.7", "792.5", "73.0", "67.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.3", "-4.7", "128.1", "921.0", "69.6", "85.0", "664.4", "1071.6", "24.1", "25.1", "128.1", "921.0", "69.6", "87.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-5.5", "-4.9", "146.6", "920.5", "82.6", "82.6", "668.1", "1070.3", "22.2", "26.7", "146.6", "920.5", "82.6", "82.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "82.0", "796.2", "89.4", "75.2", "633.2", "997.5", "37.4", "26.7", "82.0", "796.2", "89.4", "75.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "68.1", "787.4", "73.5", "67.9", "640.4", "995.1", "24.3", "23.0", "68.1", "784.1", "73.5", "67.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "104.4", "767.9", "67.9", "90.1", "658.3", "989.3", "23.0", "36.5", "104.4", "767.9", "67.9", "90.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.5", "-1.0", "134.7", "783.6", "92.0", "69.8", "667.3", "995.3", "32.2", "23.2", "134.7", "783.6", "92.0", "69.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.9", "137.9", "789.5", "69.5", "65.2", "660.9", "996.5", "22.3", "21.4", "137.9", "789.5", "69.5", "65.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "43.9", "788.0", "75.1", "92.9", "620.5", "996.5", "26.8", "37.5", "43.9", "788.0", "75.1", "92.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "128.0", "821.5", "86.8", "75.1", "664.4", "1012.3", "30.0", "26.8", "128.0", "821.5", "86.8", "75.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.7", "196.5", "684.2", "98.6", "85.9", "682.7", "939.9", "29.1", "33.1", "196.5", "682.7", "98.6", "85.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "187.4", "679.5", "83.3", "90.5", "691.1", "938.0", "30.6", "34.6", "187.4", "679.5", "83.3", "90.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.0", "4.5", "143.1", "644.9", "85.9", "91.9", "665.3", "917.8", "33.1", "36.6", "143.1", "639.9", "85.9", "91.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.2", "4.8", "174.6", "647.3", "72.6", "83.3", "685.6", "917.5", "25.4", "30.6", "174.6", "646.2", "72.6", "83.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "4.4", "4.9", "152.9", "624.7", "94.5", "74.3", "667.1", "905.1", "27.3", "25.5", "152.9", "618.7", "94.5", "74.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.5", "-1.9", "168.6", "624.5", "87.2", "100.7", "672.1", "906.4", "33.6", "41.7", "168.6", "624.5", "87.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-1.9", "-1.4", "131.3", "578.4", "93.7", "84.4", "670.5", "887.6", "37.1", "30.8", "131.3", "572.0", "93.7", "84.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "159.3", "635.4", "83.8", "87.2", "662.1", "915.4", "28.3", "33.6", "159.3", "629.0", "83.8", "87.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.8", "77.5", "661.9", "70.4", "73.3", "638.4", "929.0", "24.4", "18.2", "77.5", "655.5", "70.4", "73.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.5", "-2.0", "158.6", "711.0", "73.0", "75.1", "670.6", "949.4", "25.7", "26.8", "158.6", "711.0", "73.0", "75.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "152.8", "723.7", "74.5", "70.4", "666.0", "954.0", "26.9", "24.4", "152.8", "723.7", "74.5", "70.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.0", "62.0", "697.2", "74.3", "84.4", "640.5", "947.4", "25.5", "27.5", "62.0", "690.8", "74.3", "84.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "112.2", "701.2", "74.9", "74.9", "661.0", "947.3", "26.2", "26.5", "112.2", "688.3", "74.9", "74.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "165.8", "691.7", "71.3", "65.4", "671.1", "940.8", "16.8", "19.5", "165.8", "685.3", "71.3", "65.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "132.7", "712.2", "79.9", "71.3", "659.2", "951.8", "25.8", "16.8", "132.7", "705.5", "79.9", "71.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "52.9", "729.4", "69.1", "79.9", "630.6", "955.8", "23.6", "25.8", "52.9", "729.4", "69.1", "79.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "115.2", "730.3", "88.9", "77.8", "663.5", "960.2", "31.2", "28.3", "115.2", "730.3", "88.9", "77.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.4", "-0.8", "174.9", "742.9", "84.4", "92.2", "691.1", "966.1", "30.8", "26.7", "174.9", "742.9", "84.4", "92.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.3", "4.9", "187.7", "737.7", "92.2", "69.1", "697.5", "960.0", "26.7", "23.6", "187.7", "737.7", "92.2", "69.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "129.1", "671.6", "85.9", "67.7", "662.5", "931.2", "30.4", "22.1", "129.1", "658.6", "85.9", "67.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.3", "58.5", "722.6", "87.9", "68.4", "646.2", "961.3", "34.6", "23.1", "58.5", "716.2", "87.9", "68.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.2", "-1.7", "92.9", "730.8", "75.2", "97.9", "658.6", "965.4", "26.9", "32.9", "92.9", "719.9", "75.2", "100.7", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "180.3", "726.9", "71.3", "90.1", "689.1", "964.3", "24.7", "33.4", "180.3", "723.2", "71.3", "90.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.9", "-1.3", "189.8", "730.1", "88.6", "75.2", "687.3", "963.6", "30.2", "26.9", "189.8", "726.2", "88.6", "75.2", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.1", "68.4", "765.7", "72.1", "86.9", "634.7", "979.6", "25.3", "29.1", "68.4", "764.6", "72.1", "86.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-3.2", "-2.7", "111.5", "771.3", "86.9", "72.6", "659.6", "984.0", "35.1", "25.4", "111.5", "769.8", "86.9", "72.6", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.2", "192.2", "770.0", "75.0", "72.1", "693.5", "983.2", "26.8", "25.3", "192.2", "770.0", "75.0", "72.1", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "3.9", "4.5", "203.3", "764.4", "91.9", "73.0", "688.6", "976.4", "36.6", "25.0", "203.3", "764.4", "91.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "56.5", "750.2", "89.6", "71.3", "639.4", "975.0", "29.9", "24.7", "56.5", "746.0", "89.6", "71.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.8", "-1.2", "63.5", "755.7", "66.4", "71.4", "641.8", "979.0", "20.1", "24.6", "63.5", "751.3", "66.4", "71.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.8", "-2.2", "168.8", "686.7", "79.5", "87.0", "684.7", "937.3", "29.1", "30.4", "168.8", "674.7", "79.5", "87.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.9", "-2.4", "196.8", "755.4", "72.6", "75.0", "695.6", "980.0", "25.4", "26.8", "196.8", "755.4", "72.6", "75.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.7", "-2.1", "197.3", "760.2", "68.4", "66.4", "685.0", "981.6", "23.1", "20.1", "197.3", "758.3", "68.4", "66.4", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "4.9", "127.7", "678.3", "71.5", "82.3", "657.7", "928.4", "24.5", "28.3", "127.7", "666.3", "71.5", "82.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "4.4", "5.0", "69.4", "657.5", "84.9", "84.9", "645.2", "923.3", "27.5", "29.0", "69.4", "651.1", "84.9", "84.9", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.7", "-1.2", "124.1", "678.7", "86.9", "73.0", "665.5", "934.0", "36.4", "26.3", "124.1", "665.7", "86.9", "73.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.0", "-1.5", "170.1", "675.1", "75.2", "71.3", "686.1", "932.7", "26.7", "24.6", "170.1", "666.4", "75.2", "71.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-1.6", "-1.1", "130.5", "685.4", "71.8", "84.5", "661.7", "935.8", "25.2", "27.3", "130.5", "676.5", "71.8", "84.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.4", "-1.9", "64.6", "709.8", "67.7", "74.5", "637.9", "946.9", "22.1", "26.9", "64.6", "704.3", "67.7", "74.5", "not run", "not run", "not run", "not run"
   "``u_port7/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "-2.6", "-2.0", "127.8", "719.1", "100.7", "73.0", "662.9", "952.9", "41.7", "25.7", "127.8", "713.1", "100.7", "73.0", "not run", "not run", "not run", "not run"
   "``u_port7/u_desc0.u_macro/clk``", "SRAM", "-40", "-52.9", "-52.3", "18.5", "3.9", "127.1", "327.6", "415.7", "400.3", "39.3", "241.0", "18.5", "4.1", "127.3", "304.3", "not run", "not run", "not run", "not run"
   "``u_port7/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.5", "-42.2", "31.5", "2.7", "102.3", "324.6", "456.5", "413.2", "27.0", "248.7", "31.7", "5.5", "105.0", "313.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_desc2.u_macro/clk``", "SRAM", "-40", "-37.3", "-38.0", "0.8", "13.8", "146.0", "300.4", "436.2", "417.1", "45.6", "231.2", "1.0", "16.5", "146.0", "292.8", "not run", "not run", "not run", "not run"
   "``u_port7/u_desc3.u_macro/clk``", "SRAM", "-40", "-55.6", "-56.3", "3.1", "16.7", "154.5", "271.0", "430.7", "425.8", "48.5", "210.5", "3.3", "18.0", "154.5", "246.7", "not run", "not run", "not run", "not run"
   "``u_head0.u_macro/clk``", "SRAM", "-40", "-52.4", "-52.4", "24.5", "547.0", "115.2", "97.8", "523.4", "773.6", "17.8", "116.7", "24.5", "547.0", "115.2", "97.8", "not run", "not run", "not run", "not run"
   "``u_head1.u_macro/clk``", "SRAM", "-40", "5.4", "5.4", "132.7", "400.7", "97.1", "168.7", "602.5", "688.0", "1.4", "193.0", "132.7", "400.7", "97.1", "168.7", "not run", "not run", "not run", "not run"
   "``u_head2.u_macro/clk``", "SRAM", "-40", "-36.0", "-36.0", "24.9", "404.4", "81.2", "132.8", "496.5", "697.6", "19.3", "128.9", "24.9", "404.4", "81.2", "132.8", "not run", "not run", "not run", "not run"
   "``u_head3.u_macro/clk``", "SRAM", "-40", "-45.3", "-45.3", "50.0", "452.2", "116.2", "63.9", "452.6", "715.1", "22.7", "84.4", "50.0", "452.2", "116.2", "63.9", "not run", "not run", "not run", "not run"
   "``u_head4.u_macro/clk``", "SRAM", "-40", "1.4", "1.4", "155.2", "460.4", "88.7", "181.1", "589.0", "705.2", "3.4", "211.5", "155.2", "460.4", "88.7", "181.1", "not run", "not run", "not run", "not run"
   "``u_head5.u_macro/clk``", "SRAM", "-40", "-42.3", "-42.3", "71.5", "528.7", "154.1", "66.0", "449.2", "778.7", "38.9", "88.1", "71.5", "528.7", "154.1", "66.0", "not run", "not run", "not run", "not run"
   "``u_head6.u_macro/clk``", "SRAM", "-40", "-31.9", "-31.9", "16.3", "502.1", "116.8", "138.8", "438.2", "759.0", "16.3", "134.3", "16.3", "502.1", "116.8", "138.8", "not run", "not run", "not run", "not run"
   "``u_head7.u_macro/clk``", "SRAM", "-40", "-54.8", "-54.8", "5.5", "386.2", "125.6", "88.6", "377.5", "701.9", "23.8", "61.6", "5.5", "386.2", "125.6", "88.6", "not run", "not run", "not run", "not run"

.. offset-table end
