Suwannee-TM integration
=======================

``suwannee_tm`` is the per-flow fair-queuing scheduler and head-cell cache of
one traffic-manager slice, built in ASAP7 for 800 MHz at the SS corner
(0.63 V, 100 C). You receive it as one hard block in two levels. The
partition ``port_sched`` schedules the 1,024 flows of one port and is placed
eight times, as ``u_port0`` to ``u_port7``, in two rows of four. The top
``suwannee_tm`` places them around a center column that holds the eight
head-cell banks, the enqueue and refill logic and the APB registers.
Partitions 4 to 7 are mirrored about the vertical axis, so that every
partition's interface edge faces the column. The pins and their behaviour
are given in the Suwannee-TM interface document, and the algorithm, the
resets and the floorplan in the Suwannee-TM specification.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 28 18

   * - level
     - placed as
     - outline
     - macros
     - latest result
   * - ``port_sched``
     - ``u_port0`` .. ``u_port7``
     - 137.376 x 187.920 um (25,815.7 um2)
     - four 256x64 descriptor banks (``fakeram_256x64``) and one 256x32
       bucket macro (``fakeram7_256x32``)
     - partition run 16, SIGNOFF PASS
   * - ``suwannee_tm``
     - the block
     - 816.480 x 408.240 um (333,319.8 um2), 10.8 um channels, 202.176 um
       center column
     - eight 2048x39 head-cell banks (``fakeram7_2048x39``) and the eight
       partitions
     - top run 11, SIGNOFF OPEN

Both outlines are derived from the frozen RTL (specification, section
Derived outline at RTL freeze) and fixed in the floorplan settings. The
partition is signed off and the top is not. Every figure of the top in this
document comes from top run 11, whose sign-off run ended SIGNOFF OPEN with
21 groups passing, or from top run 12, which stopped after the global-route
stage and had no sign-off run.

The top routes signals on M1 to M7 and carries its supply mesh on M8 and
M9. Its abstract blocks M1 to M9 over the whole outline, so the chip must
not route over the block. The partition uses M1 to M5.

Pins and timing
---------------

Each budget below is the delay that the chip may take outside the block,
counted from the mean clock arrival at the block's registers that face the
pins (``at_mean_arrival`` in the SDC). Every input is characterized with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. In scan
shift every pin has 4,000 ps, which is 40% of the tester's 10 ns period. No
combinational path joins two pins. Every output is driven by a flop and every
input is registered before it is used, except ``dram_req{i}_ready``, which
loads the request register and its skid register in the cycle it arrives.

.. list-table:: Top pins, functional mode (i = 0 to 3, p = 0 to 7)
   :header-rows: 1
   :widths: 11 31 8 11 9 9 12 9

   * - side
     - port group
     - dir
     - clock
     - input budget
     - output budget
     - driver
     - load
   * - south, under the center column, lane 0 westmost
     - ``enq{i}_valid``, ``enq{i}_data[63:0]``, ``enq{i}_ready``
     - in, out
     - ``core_clk``
     - 550 ps
     - 550 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - east, evenly spaced, lane 0 southmost
     - ``dram_req{i}_ready``, ``dram_rsp{i}_valid``, ``dram_rsp{i}_data[55:0]``
     - in
     - ``core_clk``
     - 625 ps
     -
     - BUFx4_ASAP7_75t_R
     -
   * - east
     - ``dram_req{i}_valid``, ``dram_req{i}_data[39:0]``, ``dram_rsp{i}_credit``
     - out
     - ``core_clk``
     -
     - 500 ps
     -
     - 10 fF
   * - north, above its partition's column, port 0 westmost
     - ``dep{p}_credit``, ``dep{p}_valid``, ``dep{p}_data[47:0]``
     - in, out
     - ``port_clk{p}``
     - 1,000 ps
     - 1,000 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - north, beside its port
     - ``port_clk{p}``
     - in
     - clock
     -
     -
     - BUFx4_ASAP7_75t_R
     -
   * - west, evenly spaced
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - in, out
     - ``apb_clk``
     - 5,000 ps
     - 5,000 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - west
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - in, out
     - ``core_clk``
     - 625 ps
     - 625 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - west
     - ``port_rst_n{p}``, ``scan_in[8+p]``, ``scan_out[8+p]``
     - in, out
     - ``port_clk{p}``
     - 1,280 ps
     - 1,280 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - west
     - ``apb_rst_n``, ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``apb_clk``
     - 5,000 ps
     - 5,000 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - west
     - ``apb_clk``
     - in
     - clock
     -
     -
     - BUFx4_ASAP7_75t_R
     -
   * - south, 1 to 4 um from the southwest corner
     - ``core_clk``
     - in
     - clock
     -
     -
     - BUFx4_ASAP7_75t_R
     -

The reset, scan and test pins take 50% of their clock's period in the
functional mode. The budgets are those of ``flow/sdc/suwannee_tm.sdc``, and
``signoff/suwannee_tm.limits.toml`` holds the SDC to them. Top run 11's
abstract has 1,201 signal pins, on M4 on the east and west edges and on M5
on the north and south edges, and the two supply pins.

The partition's pins matter only if you read the top's netlist
hierarchically. The top registers each of them in the channel beside the
partition, except the departure port, which it registers at the die's
north pins.

.. list-table:: Partition pins, functional mode (``flow/sdc/port_sched.sdc``, ``signoff/port_sched.toml``)
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - side
     - port group
     - clock
     - input budget
     - output budget
   * - north
     - ``dep_valid``, ``dep_data[47:0]``, ``dep_credit``
     - ``port_clk``
     - 1,536 ps
     - 1,536 ps
   * - north
     - ``port_rst_n``, ``scan_in[1]``, ``scan_out[1]``
     - ``port_clk``
     - 1,024 ps
     - 1,024 ps
   * - north
     - ``port_clk``
     - clock
     -
     -
   * - east, facing the column (west after the mirror)
     - ``enq*``, ``grant*``, ``head*``, ``req_accept``, ``rsp*``, ``cfg*``,
       ``sched_enable``, ``stat_clear``, ``init_done``, ``core_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - south
     - ``core_clk``
     - clock
     -
     -

The partition's inputs also take the ``BUFx4_ASAP7_75t_R`` driver and its
outputs the 10 fF load, and in scan shift every partition pin has 4,000 ps.

The neighbours of the block must keep these rules, which its correctness
and its rate depend on:

* The enqueue source stores and links every cell in the buffer manager
  before it sends the cell's enqueue word, and it alternates between the
  two ports of a lane to keep both full. While one port of a lane takes
  enqueues more slowly, for example with all its flows in one descriptor
  bank, strict alternation holds the other port to the same rate.
* The buffer manager keeps the rules of the interface document, section
  Refill requests. It resolves the two-link walk when it accepts a request,
  answers every accepted request exactly once, frees no cell that an
  unanswered request still needs, sends a response only while it holds one
  of its sixteen credits per lane, and never lets one flow hold more than
  65,535 cells.
* Each MAC has an eight-entry buffer, drains at most one word per
  ``port_clk{p}`` cycle and returns one ``dep{p}_credit`` pulse for every
  word it drains.
* In functional mode ``scan_en`` and ``test_mode`` are held at 0. To shift,
  hold both at 1 and drive every clock at 10 ns. The 17 scan chains are
  listed in the specification, section Scan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 17 17 11 11 14 30

   * - clock
     - pin
     - period
     - period in shift
     - setup / hold uncertainty
     - tree inside the block
   * - ``core_clk``
     - south edge, southwest corner
     - 1.25 ns
     - 10 ns
     - 40 / 10 ps
     - a BUFx16f trunk to a tap in the center column, branches to the eight
       partition pins and 14 zone trees of the top's registers
   * - ``port_clk0`` .. ``port_clk7``
     - north, beside each port
     - 2.56 ns
     - 10 ns
     - 80 / 10 ps
     - one small tree per port
   * - ``apb_clk``
     - west
     - 10 ns
     - 10 ns
     - 300 / 10 ps
     - a small tree in the APB block

The clocks are asynchronous to each other and meet only in two-clock FIFOs
and synchronizers, so the block needs no phase relation between them. Every
clock must run during each reset and afterwards, because a two-clock FIFO
that is reset from one side finishes its reset handshake only when the other
side's clock also runs. The trunk and zone trees of ``core_clk`` were first
built in top run 12. Top run 11, the latest top routed in detail, has the earlier tree,
which starts at the pin and spreads over the die.

The figures below are read at SS by ``make check-clock-<level>``, with the
scheduled offsets left out. At the top each port clock is measured at the
top's own 52 registers of that port, not inside the partitions. The limits
are those of insertion delay, skew, and the match of the partition pins or
the distance of the port registers from their mean.

.. list-table::
   :header-rows: 1
   :widths: 15 27 22 24 12

   * - clock
     - run
     - insertion delay from the pin
     - skew
     - limit
   * - ``core_clk``
     - top run 11, routed, SPEF
     - 908.4 ps (``g_slice[6].u_slice.part_head_desc[15]``)
     - 203.7 ps (704.7 to 908.4 ps); partition pins 48.3 ps apart
     - 600 ps; 100 ps; 20 ps
   * - ``core_clk``
     - top run 12, clock-tree stage, placement estimate
     - 701.0 ps (``g_refill[1].u_lane.rsp_data[53]``)
     - 147.3 ps (553.6 to 701.0 ps); partition pins 14.7 ps apart
     - 600 ps; 100 ps; 20 ps
   * - ``core_clk``
     - partition run 16, routed, SPEF
     - 306.6 ps
     - 40.2 ps
     - 600 ps in all, 330 ps share; 80 ps
   * - ``core_clk``
     - partition run 14, routed, SPEF
     - 318.6 ps
     - 53.2 ps
     - 600 ps in all, 330 ps share; 80 ps
   * - ``port_clk0`` .. ``port_clk7``
     - top run 11, routed, SPEF
     - 94.8 to 317.1 ps (``port_clk3``)
     - up to 156.6 ps (``port_clk3``); ``port_clk1`` and ``port_clk3``
       registers up to 62.4 and 132.2 ps from their mean
     - 600 ps; 100 ps; 30 ps
   * - ``port_clk0`` .. ``port_clk7``
     - top run 12, clock-tree stage, placement estimate
     - 95.5 to 390.4 ps (``port_clk3``)
     - up to 207.6 ps (``port_clk3``); the odd ports' registers 66.7 to
       156.1 ps from their mean
     - 600 ps; 100 ps; 30 ps
   * - ``port_clk``
     - partition run 16, routed, SPEF
     - 66.2 ps
     - 2.5 ps
     - 600 ps; 80 ps
   * - ``apb_clk``
     - top run 11, routed, SPEF
     - 325.8 ps
     - 87.1 ps
     - 600 ps; 100 ps
   * - ``apb_clk``
     - top run 12, clock-tree stage, placement estimate
     - 571.9 ps
     - 131.3 ps
     - 600 ps; 100 ps

You balance the chip's trees against the arrival at the block's port
registers, from which the budgets count. In top run 11 the ``core_clk``
port registers arrive at 753.7 ps on average at SS, 603.2 ps at TT and
527.7 ps at FF (sign-off run, ``clocks`` group), and the port clocks' top
registers at 94.0 to 279.5 ps at SS (``check-clock-suwannee_tm``). The
insertion delay is planned at 600 ps at most, shared out in the
specification, section Core clock, and top run 11 misses it.

Some clock pins arrive away from the mean on purpose (every SRAM clock pin
about 40 ps early, and the select-loop registers), and the figures above
leave them out. Section Scheduled clock offsets, at the end of this
document, explains them and lists each with its slack, from partition run
13 and top run 11. Partition run 14 keeps every SRAM clock within 25 ps of
the plan with no slack below zero at SS and FF (``offset-table-port_sched``).
Partition run 16, whose clock tree is designed, puts ``u_desc2``'s SRAM
clock only 1.9 ps ahead of the flop mean at SS, outside the plan, with
every slack at the scheduled elements positive at SS and FF. The table has
not been regenerated from either run. In top run 11 the head banks
``u_head1`` (+5.4 ps) and ``u_head4`` (+1.4 ps) miss the plan. Top run 12
puts every head bank at -46.1 to -36.7 ps at the clock-tree stage
(placement estimate).

Resets
------

Every reset is active low, asserts asynchronously and is released inside
each level through a two-flop synchronizer on its own clock, so you can
release it at any time. The minimum lengths come from the specification,
section Resets. A reset must last four cycles of the slowest clock that it
reaches.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 34 20

   * - reset
     - clock
     - minimum length
     - what it does alone
     - share it with
   * - ``core_rst_n``
     - ``core_clk``
     - 40 ns (four ``apb_clk`` cycles)
     - stops grants, clears every flow, flushes the departure and APB FIFOs,
       then runs the init sweep
     - the buffer manager's refill responder
   * - ``port_rst_n{p}``
     - ``port_clk{p}``
     - 10.24 ns (four ``port_clk`` cycles)
     - flushes port p's departure FIFO and sets its credit count to eight
     - the MAC of port p
   * - ``apb_rst_n``
     - ``apb_clk``
     - 40 ns (four ``apb_clk`` cycles)
     - returns every register to its reset value and enables every port,
       keeping weights and traffic
     - the APB master

At power-up, assert every reset together, with every clock running, for at
least 40 ns. Both sides of every two-clock FIFO must be in reset at the same
time once, and later resets of one domain alone are handled inside the
block. No order of release is required. After ``core_rst_n`` is released
the block is ready within 300 core cycles (375 ns), and then ``STATUS[0]``
reads 1. Every APB access before that ends with ``pslverr``. Because a core
reset ends all traffic, the buffer manager must drop its accepted requests and its
response credits with it. After an APB reset alone, software that had
disabled a port must write ``PORT_ENABLE`` again.

In the functional SDC each reset pin is bounded to its synchronizers by two
core cycles for ``core_rst_n`` and one period of its own clock for the
others, and it has no removal check. In scan shift ``test_mode`` bypasses
the synchronizers, so the tester must hold the resets steady while the
chains shift.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - pin
     - use
     - layer
     - where
   * - ``VDD``
     - power
     - M9
     - straps of the M8 and M9 mesh, 1.6 um wide every 12.5 um, with bump
       points at x = 13.264 + 50 i um, y = 25 + 50 j um
   * - ``VSS``
     - ground
     - M9
     - the same mesh, with bump points at x = 10.864 + 50 i um,
       y = 50 + 50 j um

The supply is 0.7 V nominal, and the timing corners run at 0.63 V (SS) and
0.77 V (FF). You connect the chip's supply to the mesh through a bump array
at a 50 um pitch over the whole block. The bump points that sign-off uses
are listed in ``signoff/suwannee_tm.toml``. Inside, each partition takes its
supply on 25 M5 pins per rail.

The requirements allow 3% static drop per rail from the bumps to any cell.
The drops of the two levels add, so the budget is shared as the
specification, section Static IR drop, sets it. Sign-off takes the drop at
the power of the sustained workload at TT, where the shares are 7 mV and
14 mV. The drop in the chip's grid up to the bumps is outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 26 28

   * - level
     - share
     - fed at
     - drop read at
     - latest figure
   * - ``port_sched``
     - 1%
     - its M5 supply pins, held at the supply
     - its own cells and macros
     - 5.72 mV on VDD (0.82%), 6.43 mV on VSS (0.92%), partition run 16
       sign-off (run 14: 2.87 and 2.85 mV)
   * - ``suwannee_tm``
     - 2%
     - the M9 bump points
     - each partition's current node, joined to the middle of each of its
       M5 pins, and the top's own cells and head banks
     - 43.9 mV on VDD (6.27%) and 52.0 mV on VSS (7.43%), both at
       ``u_port1``, top run 11 sign-off

The top's share therefore starts at the bumps and ends at the partitions'
pins, where the partition's share starts. The top's analysis takes each
partition at the power of its own sign-off run (35.67 mW in partition run
13, 35.70 mW in run 14, 36.2 mW in run 16) and each memory at the powers below, which are
estimates. Top run 11's sign-off run read 356.6 mW in its ``power`` group.
The grid has been changed since run 11 (commit ac82f1a). The flow's
estimate of it (``make ir-estimate-suwannee_tm``) reads 6.98 mV on VDD and
6.42 mV on VSS at the partitions, and sign-off has not been run on it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - memory
     - cell
     - power
     - per level
   * - 256x64 descriptor bank
     - ``fakeram_256x64``
     - 1.5 mW
     - 6.0 mW per partition
   * - 256x32 bucket macro
     - ``fakeram7_256x32``
     - 1.0 mW
     - 1.0 mW per partition
   * - 2048x39 head-cell bank
     - ``fakeram7_2048x39``
     - 3.0 mW
     - 24 mW at the top

Hand-off views
--------------

``make handoff-port_sched`` and ``make handoff-suwannee_tm`` (``make
handoff`` for both, ``flow/release.mk``) gather the views of a level under
``build/handoff/<level>`` with a SHA256SUMS file. You need the partition's
views only to read the top's netlist hierarchically.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - view
     - file
     - content
   * - GDS
     - ``final.gds``
     - layout from KLayout, the top with the partition's GDS placed eight
       times. The memories are empty cells, because the kit has no layout
       for them.
   * - LEF
     - ``<level>.lef``
     - abstract with every occupied layer blocked, written once in the SS
       session
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing model, one corner per session, from the routed database and
       its SPEF
   * - netlist
     - ``final.v``
     - Verilog netlist after routing, with scan
   * - SPEF
     - ``final.spef``
     - extracted parasitics, one file for every corner, since the kit has
       one set of extraction rules (sign-off's own SS, TT and FF files are
       the same extraction)
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of each mode, written flat by OpenSTA from the final
       database with the port delays already computed

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 34

   * - corner
     - conditions
     - use it for
     - memory timing
   * - SS
     - 0.63 V, 100 C
     - setup and slew, the corner the block is built for
     - typical model, 10% derate
   * - TT
     - 0.70 V, 25 C
     - power and IR drop on the sustained workload
     - typical model, 10% derate
   * - FF
     - 0.77 V, 0 C
     - hold (sign-off checks hold at all three corners)
     - typical model, 10% derate

Every Liberty view of both levels rests on typical-only SRAM models, so its
memory timings are estimates. The kit has one Liberty file for each macro
that the block uses (``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeram7_2048x39`` under ``$FLOW_HOME/platforms/asap7/lib``), each at
``tt_1.0_25.0`` (0.7 V, 25 C), and one LEF. The flow reads that same file
in the SS, TT and FF sessions. The SDC therefore derates the memories'
cell delays by 10% (0.90 early, 1.10 late), where every other cell and net
takes 5% (0.95 and 1.05). The session that writes each Liberty view reads
the level's SDC with these derates, and the top's views contain the
partition's, which rest on the same models.

The project's SDC scripts (``flow/sdc``) source ``/opt/signoff/sdc.tcl`` of
the sign-off installation for ``at_mean_arrival``, which sets the port
delays from the mean clock arrival. The hand-off's flat files hold the
delays that it computed on the final database, so a chip flow needs
neither that procedure nor ``SIGNOFF_MODE``.
Set ``::clock_tree_built`` to 1 only on a database with a clock tree, and
``SDC_WITHOUT_DRIVERS`` to 1 when you write timing models, as the Suwannee-TM
constraints document explains.

What exists of these views:

* Partition run 16's hand-off set (SIGNOFF PASS), gathered by ``make
  handoff-port_sched`` with the flat constraints of each mode, with its
  SHA-256 sums in ``runs/port_sched-run16-handoff.sha256``. Use this one.
* Partition run 13's hand-off set, gathered by ``make handoff-port_sched``,
  with its SHA-256 sums in ``runs/port_sched-run13-handoff.sha256``.
* Partition run 14's GDS, LEF and three Liberty views, written by ``make
  gds-port_sched abstract-port_sched`` in its own checkout. No hand-off set
  of them is recorded.
* Top run 11's GDS, LEF and three Liberty views, in its build folder, from a
  top that did not sign off. ``make handoff-suwannee_tm`` has not been run,
  so no top hand-off set exists.

Known limits and open items
---------------------------

The table summarises the open items of the project's pending list and of
the README, each with the run that made its figure. The top's figures come from
runs that did not sign off (top run 11, SIGNOFF OPEN, and top run 12, which
stopped after the global-route stage).

.. list-table::
   :header-rows: 1
   :widths: 17 31 17 35

   * - item
     - figure
     - run
     - cause
   * - top insertion delay
     - 908.4 ps against 600 ps; 701.0 ps at the clock-tree stage
     - top runs 11 and 12
     - Run 11's tree starts at the pin and spreads over the die. In run 12
       the latest registers sit behind scattered clock gates, and the
       partition's own tree takes 318.6 ps (partition run 14) against
       200 ps planned.
   * - top ``core_clk`` skew and trunk match
     - 203.7 ps against 100 ps, partition pins 48.3 ps apart against 20 ps;
       147.3 ps and 14.7 ps in run 12
     - top runs 11 and 12
     - Gated registers of refill lane 3 and the head slices stand scattered
       in the channel between the east partition rows.
   * - port clock balance at the top
     - ``port_clk3`` skew 156.6 ps; ``port_clk1`` and ``port_clk3``
       registers 62.4 and 132.2 ps from their mean against 30 ps
     - top run 11 (run 12: 66.7 to 156.1 ps)
     - The odd ports' departure registers stand in a column beside their
       south-row partition, so one leaf spans it.
   * - top setup and hold at sign-off
     - setup -46.6 ps at SS (69 endpoints); hold -64.5 ps at FF (456
       endpoints), -26.0 ps at SS
     - top run 11
     - Setup misses at the refill lanes' response registers behind their
       hold cells, and hold from ``dram_req3_ready``. The route stopped
       early, and the top has no routed hold repair.
   * - top setup with global-route parasitics
     - -884.58 ps, against -90.86 ps on the placement estimate
     - top run 12
     - Not diagnosed. The global-route estimate lacks the trunk's wide
       rule, which is a first suspect.
   * - flat timing across the hierarchy
     - setup -36.5 ps at the top and -2.2 ps inside ``u_port0`` at SS; hold
       -94.7 ps at FF at ``dram_req3_data[2]``
     - top run 11 with partition run 13
     - Partition endpoints were read in the functional mode at SS only,
       because the FF and shift sessions were killed for memory.
   * - routing
     - 2,557 router violations, 30 of 34 routing items fail
     - top run 11
     - The router was stopped after iteration 2 so that the run fits a
       working session (each iteration takes 30 to 75 minutes at 35 to
       41 GB). Most violations lie in the channel between the east
       partition rows.
   * - DRC
     - 8 of 11 deck items fail, 7 to 94 shapes each
     - top run 11
     - The unfinished route, mostly in the same channel.
   * - LVS
     - 132 shorts, VDD to VSS among them
     - top run 11
     - The unfinished route.
   * - top static IR drop
     - 6.27% on VDD and 7.43% on VSS against 2%; 6.98 and 6.42 mV on the
       grid of commit ac82f1a
     - top run 11 sign-off; flow estimate on a fresh pdn stage
     - The current ran along the partitions' 0.12 um M5 supply pins. The
       centre pairs added since have no sign-off run.
   * - signal slew
     - 13 pins over 320 ps at SS (worst 422 ps)
     - top run 11
     - The ECO's slew pass left 13 drivers over the limit.
   * - clock slew and ``core_clk`` port registers
     - clock slew 227.7 ps against 60 ps at 1,506 of 16,766 pins (TT);
       11 DRAM request registers up to 90.5 ps from their mean against
       62.5 ps
     - top run 11
     - Not diagnosed.
   * - hold buffers
     - 9.33% of the cell area (14,565 cells) against 8%
     - top run 11
     - The functional hold repair stopped at -67.0 ps.
   * - head-bank clock offsets
     - ``u_head1`` +5.4 ps and ``u_head4`` +1.4 ps against -40 ps, 25 ps
       allowed; -46.1 to -36.7 ps in run 12
     - top runs 11 and 12
     - Run 11 has the earlier tree. Run 12 is not routed.
   * - offset table check
     - ``make offset-check`` fails, the flat FF columns read "not run"
     - partition run 13 and top run 11
     - The flat FF session was killed for memory twice.
   * - size
     - 65,245 logic cells at the top, against 130,000 allowed; about
       575,000 cells in the whole design against a first estimate of
       190,000
     - top runs 6, 7 and 11
     - State is kept in flops (slot state, pending queues, response
       pools). Run 11's size group failed against the earlier ceiling of
       42,000, and no sign-off run has read the ceiling of 130,000.
   * - partition SRAM clock offset
     - ``u_desc2`` 1.9 ps ahead of the flop mean at SS against 40 ps
       planned (25 ps allowed); every slack positive
     - partition run 16
     - The designed clock tree (commit 2450c80) reaches that bank late.
       The tree must be built and routed again to move it.
   * - partition synthesis count
     - 63,664 logic cells against 62,548 with the same RTL and scripts
     - partition runs 14 and 10
     - Not found. The fixed outlines keep the die from moving.
   * - memory models
     - typical corner only, every memory timing an estimate
     - every run
     - The kit has one typical Liberty file for each memory.
   * - shift-mode clock check
     - 44% of the partition's flops unmeasured; 49,088 ``core_clk`` and 72
       ``apb_clk`` pins without an arrival in the top's flat shift session
     - partition clock check, run not named in the README; top run 11
       flat timing
     - OpenSTA passes no clock through a gate whose test enable is held at
       1. Sign-off times these flops.
   * - mutant survivors
     - caught: top 28 of 30 (survivors 15 and 23), 19 of 20 in control
       logic (95); partition 29 of 30 (9), 18 of 20 in control logic (105
       and 107)
     - top bench at commit 7bfc56f; partition run 14
     - The README gives for each the reason why it cannot change a pin of
       the top under legal stimulus.
   * - fairness check
     - ``+test=order +seed=1 +fair_latency=30`` fails and stays out of the
       runs as a listed miss
     - bench, no run number
     - The bench's model cannot see from the pins when a parked flow
       wakes.
   * - bench length
     - 41 s and 43 s (with ``fastrefill``), over the 40 s at which
       sign-off notes that gate-level and mutant runs slow down
     - sign-off bench runs, not named in the README
     - ``corners`` needs about 33,000 core cycles to keep mutant 16
       caught, and all runs take 167,110 core cycles.
   * - clean-checkout build
     - ``make signoff`` has not run from a clean checkout, and some runs
       ran their later stages by hand or with ``make -o``
     - partition runs 10 and 11, top runs 6 to 9
     - A top route alone outlasts a working session.

What was not run: no top has been routed in detail with the trunk clock
stage, the fixed outline and the grid of commit ac82f1a. Sign-off has not
read that grid's IR drop. The offset table and flat timing have not been
run with partition run 16's views, and no top hand-off set has been built.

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
