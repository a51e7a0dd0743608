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
at a 50 um pitch over the whole block. Each bump must have a pad of at least
12 um, joined by vias to the M9 strap of its rail along 12 um of the strap,
since sign-off feeds each rail there (``signoff/suwannee_tm.toml``, written
by ``scripts/bump_sources.py``). Inside, each partition takes its supply on
25 M5 pins per rail.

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
     - 4.97 mV on VDD (0.71%), 5.63 mV on VSS (0.80%), partition run 20
       sign-off
   * - ``suwannee_tm``
     - 2%
     - the M9 bump pads
     - each partition's current node, joined to the middle of each of its
       M5 pins, and the top's own cells and head banks
     - 17.0 mV on VDD (2.43%) at ``u_port0`` and 12.2 mV on VSS (1.74%),
       sign-off's ``ir`` group on top run 19's final database

The top's share therefore starts at the bumps and ends at the partitions'
pins, where the partition's share starts. The top's analysis takes each
partition at the power of its own sign-off run (38.07 mW in partition run
20) and each memory at the powers below, which are estimates. Top run 19's
sign-off read 376.0 mW in its ``power`` group. The VDD drop is over the top's
share at the partitions' current nodes, so it is listed as open in
``signoff/pending``.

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

The table comes from partition run 20 and top run 19 (``final.odb``,
``final.spef`` and ``final.v`` of both levels) with the scripts of commit
a458468, made by ``make offset-table`` (both levels' own runs and the flat
run, each at SS and FF, 2,507 s on 2 threads). ``make offset-check``
regenerates it from the same databases and compares.

These databases give the following results:

* The partition's SRAM offsets lie between -50.4 and -37.9 ps in its own
  run and between -50.5 and -37.9 ps in the flat run, within the 25 ps
  allowed around the plan.
* Seven head banks lie between -59.0 and -25.4 ps, but ``u_head4`` (-9.1
  ps) misses the plan by more than 25 ps. Its slacks stay positive, at
  18.9 ps or more.
* No slack in the table is below zero. The smallest is 1.8 ps, at a head
  bank (``u_head5``). The flat run's own checks find hold misses at FF
  outside the table, on core_clk (-13.6 ps at a scan input of
  ``g_refill[0]``) and apb_clk (-1.9 ps), listed with the top's open items.
* The select-loop registers lie between 10.1 and 15.0 ps after the mean flop
  arrival, with setup at least 5.9 ps and hold at least 65.3 ps at SS, and
  hold at least 20.4 ps at FF in both runs.

.. offset-table begin

Generated by ``make offset-table`` (``scripts/checks/offset_table.tcl``,
``scripts/checks/flat_timing.tcl`` and ``scripts/offset_excerpt.py``) in the
functional mode. ``make offset-check`` compares it with a fresh run.

.. csv-table:: Mean flop arrival at SS, the reference of the offsets
   :header: "run", "flops in", "clock", "mean arrival (ps)", "flops"

   "own", "partition", "core_clk", 269.9, 11465
   "own", "top", "core_clk", 581.6, 16147
   "flat", "top", "core_clk", 581.6, 16147
   "flat", "u_port0", "core_clk", 609.2, 11465
   "flat", "u_port1", "core_clk", 573.0, 11465
   "flat", "u_port2", "core_clk", 589.8, 11465
   "flat", "u_port3", "core_clk", 563.0, 11465
   "flat", "u_port4", "core_clk", 566.2, 11465
   "flat", "u_port5", "core_clk", 550.3, 11465
   "flat", "u_port6", "core_clk", 575.1, 11465
   "flat", "u_port7", "core_clk", 557.5, 11465

.. csv-table:: Scheduled clock offsets and slack at each scheduled element
   :header: "clock pin", "kind", "plan (ps)", "offset, own run (ps)", "offset, flat (ps)", "own SS setup in", "own SS setup out", "own SS hold in", "own SS hold out", "own FF setup in", "own FF setup out", "own FF hold in", "own FF hold out", "flat SS setup in", "flat SS setup out", "flat SS hold in", "flat SS hold out", "flat FF setup in", "flat FF setup out", "flat FF hold in", "flat FF hold out"

   "``u_port0/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.7", "190.1", "616.0", "420.7", "18.0", "178.7"
   "``u_port0/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.5", "630.5", "37.9", "45.8"
   "``u_port0/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.2", "91.4", "95.8", "597.4", "981.2", "32.4", "37.6"
   "``u_port0/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.1", "73.0", "101.0", "597.9", "979.4", "25.8", "41.8"
   "``u_port0/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.7", "72.2", "80.8", "615.0", "970.4", "25.2", "28.8"
   "``u_port0/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.1", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.5", "68.2", "99.3", "687.0", "973.3", "23.5", "40.7"
   "``u_port0/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.7", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.4", "87.3", "97.7", "702.4", "953.8", "32.6", "39.1"
   "``u_port0/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "720.9", "84.8", "95.9", "694.2", "956.8", "30.6", "38.4"
   "``u_port0/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.5", "71.4", "101.0", "701.4", "938.7", "24.3", "42.4"
   "``u_port0/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.2", "83.1", "105.3", "635.2", "931.6", "30.5", "43.5"
   "``u_port0/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.0", "67.8", "79.5", "620.1", "977.5", "22.8", "28.7"
   "``u_port0/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "807.9", "99.3", "71.4", "686.5", "997.9", "40.7", "24.3"
   "``u_port0/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.6", "67.6", "66.7", "683.1", "994.8", "21.3", "21.8"
   "``u_port0/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.2", "72.3", "76.2", "658.5", "995.4", "24.9", "27.7"
   "``u_port0/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.2", "94.7", "72.3", "678.4", "993.3", "36.8", "24.9"
   "``u_port0/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "796.8", "88.9", "75.3", "697.5", "995.6", "35.9", "27.6"
   "``u_port0/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.2", "91.8", "79.1", "686.2", "991.6", "37.3", "29.8"
   "``u_port0/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.8", "89.7", "71.5", "663.8", "1012.7", "33.8", "24.9"
   "``u_port0/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.4", "71.8", "75.5", "697.2", "1001.5", "25.4", "24.9"
   "``u_port0/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.5", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.2", "65.8", "71.8", "686.0", "1014.6", "20.4", "25.4"
   "``u_port0/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "822.8", "69.3", "67.4", "697.5", "1008.7", "23.0", "21.4"
   "``u_port0/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.5", "68.5", "75.8", "617.3", "973.2", "22.9", "26.5"
   "``u_port0/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "829.9", "74.7", "72.2", "617.7", "1014.3", "26.9", "25.2"
   "``u_port0/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.2", "66.5", "73.0", "602.1", "1011.9", "21.4", "25.8"
   "``u_port0/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "825.8", "87.5", "73.7", "624.7", "1012.2", "36.3", "26.0"
   "``u_port0/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.1", "69.8", "67.4", "612.6", "1013.2", "23.2", "22.0"
   "``u_port0/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.2", "71.4", "65.3", "604.3", "1028.5", "25.3", "20.8"
   "``u_port0/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.7", "73.7", "71.4", "589.6", "1026.5", "26.0", "25.3"
   "``u_port0/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.5", "87.6", "74.7", "591.2", "1026.3", "36.2", "26.9"
   "``u_port0/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.4", "80.8", "69.8", "595.1", "1025.7", "28.8", "23.2"
   "``u_port0/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.4", "91.0", "91.0", "589.6", "1043.7", "37.7", "32.4"
   "``u_port0/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.6", "71.7", "82.4", "614.8", "1032.7", "25.3", "29.2"
   "``u_port0/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.1", "81.6", "82.1", "649.4", "969.5", "28.2", "29.8"
   "``u_port0/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.5", "65.3", "85.9", "597.6", "1041.9", "20.8", "27.8"
   "``u_port0/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.5", "85.9", "71.7", "615.3", "1042.3", "27.8", "25.3"
   "``u_port0/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.7", "82.6", "79.6", "625.5", "971.8", "30.2", "29.5"
   "``u_port0/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.1", "74.0", "67.3", "620.8", "983.2", "26.5", "21.8"
   "``u_port0/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.6", "68.5", "68.2", "664.0", "983.6", "22.0", "23.5"
   "``u_port0/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.6", "71.5", "90.1", "683.4", "985.4", "24.9", "31.7"
   "``u_port0/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.0", "84.9", "84.9", "685.6", "980.9", "34.8", "33.8"
   "``u_port0/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.1", "70.8", "69.3", "653.9", "993.0", "24.3", "23.0"
   "``u_port0/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.5", "68.1", "70.8", "680.5", "994.6", "21.2", "24.3"
   "``u_port0/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "14.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.3", "67.9", "94.3", "621.4", "925.5", "22.8", "37.9"
   "``u_port0/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.2", "72.7", "96.1", "614.6", "929.4", "25.9", "39.4"
   "``u_port0/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.4", "82.1", "96.2", "622.6", "904.5", "30.6", "38.5"
   "``u_port0/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.1", "69.5", "99.9", "708.2", "909.3", "23.9", "41.3"
   "``u_port0/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.5", "68.8", "84.8", "694.9", "895.2", "22.1", "30.6"
   "``u_port0/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.5", "70.8", "97.9", "704.1", "897.1", "24.5", "39.9"
   "``u_port0/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.7", "70.9", "98.6", "673.0", "876.7", "24.7", "40.5"
   "``u_port0/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.5", "82.1", "82.6", "622.1", "883.7", "29.8", "30.2"
   "``u_port0/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "660.9", "75.2", "83.1", "616.2", "918.6", "26.4", "30.5"
   "``u_port0/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.7", "66.7", "76.5", "708.1", "932.7", "21.8", "27.7"
   "``u_port0/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.8", "76.5", "70.8", "713.5", "935.1", "27.7", "24.5"
   "``u_port0/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.6", "67.3", "68.8", "665.5", "931.5", "21.8", "22.1"
   "``u_port0/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.3", "98.3", "74.5", "678.4", "930.9", "39.4", "26.1"
   "``u_port0/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.7", "92.3", "81.7", "710.0", "927.0", "35.1", "31.1"
   "``u_port0/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.7", "87.1", "70.5", "697.8", "935.1", "32.2", "24.2"
   "``u_port0/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "721.8", "71.3", "71.9", "652.8", "948.4", "24.7", "25.0"
   "``u_port0/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.3", "89.7", "68.5", "690.9", "942.8", "31.7", "22.0"
   "``u_port0/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.2", "70.3", "69.5", "696.8", "949.2", "23.8", "23.9"
   "``u_port0/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.8", "97.9", "71.3", "713.3", "948.4", "39.9", "24.7"
   "``u_port0/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.3", "79.5", "77.0", "639.3", "919.8", "28.7", "28.1"
   "``u_port0/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.0", "72.3", "72.7", "595.0", "949.0", "25.7", "25.9"
   "``u_port0/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.0", "79.6", "68.5", "604.4", "949.5", "29.5", "22.9"
   "``u_port0/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.2", "77.0", "75.2", "623.9", "947.7", "28.1", "26.4"
   "``u_port0/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.0", "96.2", "67.8", "619.1", "951.4", "38.5", "22.8"
   "``u_port0/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.1", "86.2", "72.3", "584.6", "963.2", "35.6", "25.7"
   "``u_port0/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.6", "98.6", "68.3", "595.2", "961.7", "40.5", "22.9"
   "``u_port0/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.3", "70.6", "71.2", "624.0", "962.3", "23.6", "24.6"
   "``u_port0/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.7", "71.2", "73.2", "608.8", "962.3", "24.6", "25.6"
   "``u_port0/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.0", "73.2", "70.9", "604.7", "963.4", "25.6", "24.7"
   "``u_port0/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.1", "67.4", "70.6", "608.5", "963.4", "22.0", "23.6"
   "``u_port0/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.1", "105.3", "77.7", "649.0", "911.1", "43.5", "25.2"
   "``u_port0/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.4", "85.7", "66.5", "628.7", "962.0", "35.3", "21.4"
   "``u_port0/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.1", "68.3", "70.3", "605.5", "959.2", "22.9", "23.8"
   "``u_port0/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.5", "75.8", "82.1", "615.4", "919.2", "26.5", "30.6"
   "``u_port0/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.4", "71.9", "84.1", "622.0", "919.2", "25.0", "30.9"
   "``u_port0/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.4", "94.3", "68.1", "657.0", "915.0", "33.8", "21.2"
   "``u_port0/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.7", "67.4", "65.8", "689.0", "918.6", "21.4", "20.4"
   "``u_port0/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.0", "90.1", "67.9", "673.6", "918.9", "30.9", "22.8"
   "``u_port0/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.1", "88.4", "74.0", "666.4", "933.6", "36.9", "26.5"
   "``u_port0/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.5", "101.0", "67.6", "706.7", "931.7", "42.4", "21.3"
   "``u_port0/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.0", "141.7", "343.5", "421.2", "449.7", "55.5", "245.5"
   "``u_port0/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.2", "47.9", "128.6", "330.0", "444.1", "451.1", "34.1", "249.1"
   "``u_port0/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.8", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.3", "33.5", "140.0", "318.2", "420.7", "451.5", "48.3", "228.4"
   "``u_port0/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.2", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.0", "45.9", "132.5", "323.4", "446.4", "446.9", "35.3", "242.3"
   "``u_port1/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.8", "190.2", "616.0", "420.7", "18.0", "178.8"
   "``u_port1/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.5", "630.5", "37.9", "45.8"
   "``u_port1/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.2", "91.4", "95.8", "597.4", "981.2", "32.4", "37.6"
   "``u_port1/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.1", "73.0", "101.0", "597.9", "979.4", "25.8", "41.8"
   "``u_port1/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.8", "72.2", "80.8", "615.0", "970.4", "25.2", "28.8"
   "``u_port1/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.5", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7"
   "``u_port1/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.5", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1"
   "``u_port1/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "720.9", "84.8", "95.9", "694.2", "956.8", "30.6", "38.4"
   "``u_port1/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.5", "71.4", "101.0", "701.4", "938.8", "24.3", "42.4"
   "``u_port1/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.3", "83.1", "105.3", "635.2", "931.7", "30.5", "43.5"
   "``u_port1/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.0", "67.8", "79.5", "620.1", "977.6", "22.8", "28.7"
   "``u_port1/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "807.9", "99.3", "71.4", "686.5", "998.0", "40.7", "24.3"
   "``u_port1/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.6", "67.6", "66.7", "683.1", "994.8", "21.3", "21.8"
   "``u_port1/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.2", "72.3", "76.2", "658.5", "995.5", "24.9", "27.7"
   "``u_port1/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.3", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9"
   "``u_port1/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "796.8", "88.9", "75.3", "697.5", "995.7", "35.9", "27.6"
   "``u_port1/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.2", "91.8", "79.1", "686.2", "991.7", "37.3", "29.8"
   "``u_port1/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.8", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9"
   "``u_port1/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.4", "71.8", "75.5", "697.2", "1001.5", "25.4", "24.9"
   "``u_port1/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.3", "65.8", "71.8", "686.0", "1014.7", "20.4", "25.4"
   "``u_port1/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "822.9", "69.3", "67.4", "697.5", "1008.7", "23.0", "21.4"
   "``u_port1/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.5", "68.5", "75.8", "617.3", "973.3", "22.9", "26.5"
   "``u_port1/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "830.0", "74.7", "72.2", "617.7", "1014.3", "26.9", "25.2"
   "``u_port1/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.3", "66.5", "73.0", "602.1", "1011.9", "21.4", "25.8"
   "``u_port1/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "825.8", "87.5", "73.7", "624.7", "1012.3", "36.3", "26.0"
   "``u_port1/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.1", "69.8", "67.4", "612.6", "1013.2", "23.2", "22.0"
   "``u_port1/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.2", "71.4", "65.3", "604.3", "1028.5", "25.3", "20.8"
   "``u_port1/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.8", "73.7", "71.4", "589.6", "1026.5", "26.0", "25.3"
   "``u_port1/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.6", "87.6", "74.7", "591.2", "1026.3", "36.2", "26.9"
   "``u_port1/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.4", "80.8", "69.8", "595.1", "1025.8", "28.8", "23.2"
   "``u_port1/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.4", "91.0", "91.0", "589.6", "1043.8", "37.7", "32.4"
   "``u_port1/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.6", "71.7", "82.4", "614.8", "1032.8", "25.3", "29.2"
   "``u_port1/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.1", "81.6", "82.1", "649.4", "969.5", "28.2", "29.8"
   "``u_port1/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.5", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8"
   "``u_port1/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.5", "85.9", "71.7", "615.3", "1042.3", "27.8", "25.3"
   "``u_port1/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.7", "82.6", "79.6", "625.5", "971.8", "30.2", "29.5"
   "``u_port1/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.1", "74.0", "67.3", "620.8", "983.2", "26.5", "21.8"
   "``u_port1/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.6", "68.5", "68.2", "664.0", "983.6", "22.0", "23.5"
   "``u_port1/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.7", "71.5", "90.1", "683.4", "985.5", "24.9", "31.7"
   "``u_port1/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.1", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8"
   "``u_port1/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.1", "70.8", "69.3", "653.9", "993.0", "24.3", "23.0"
   "``u_port1/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.6", "68.1", "70.8", "680.5", "994.7", "21.2", "24.3"
   "``u_port1/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.3", "67.9", "94.3", "621.4", "925.5", "22.8", "37.9"
   "``u_port1/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.3", "72.7", "96.1", "614.6", "929.4", "25.9", "39.4"
   "``u_port1/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.5", "82.1", "96.2", "622.6", "904.5", "30.6", "38.5"
   "``u_port1/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.1", "69.5", "99.9", "708.2", "909.3", "23.9", "41.3"
   "``u_port1/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.5", "68.8", "84.8", "694.9", "895.3", "22.1", "30.6"
   "``u_port1/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.5", "70.8", "97.9", "704.1", "897.1", "24.5", "39.9"
   "``u_port1/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.8", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5"
   "``u_port1/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.5", "82.1", "82.6", "622.1", "883.7", "29.8", "30.2"
   "``u_port1/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "660.9", "75.2", "83.1", "616.2", "918.6", "26.4", "30.5"
   "``u_port1/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.7", "66.7", "76.5", "708.1", "932.8", "21.8", "27.7"
   "``u_port1/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.8", "76.5", "70.8", "713.5", "935.1", "27.7", "24.5"
   "``u_port1/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.6", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1"
   "``u_port1/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.4", "98.3", "74.5", "678.4", "930.9", "39.4", "26.1"
   "``u_port1/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.7", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1"
   "``u_port1/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.7", "87.1", "70.5", "697.8", "935.1", "32.2", "24.2"
   "``u_port1/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "721.9", "71.3", "71.9", "652.8", "948.5", "24.7", "25.0"
   "``u_port1/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.3", "89.7", "68.5", "690.9", "942.8", "31.7", "22.0"
   "``u_port1/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.3", "70.3", "69.5", "696.8", "949.2", "23.8", "23.9"
   "``u_port1/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.8", "97.9", "71.3", "713.3", "948.4", "39.9", "24.7"
   "``u_port1/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.4", "79.5", "77.0", "639.3", "919.9", "28.7", "28.1"
   "``u_port1/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.0", "72.3", "72.7", "595.0", "949.1", "25.7", "25.9"
   "``u_port1/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.1", "79.6", "68.5", "604.4", "949.5", "29.5", "22.9"
   "``u_port1/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.3", "77.0", "75.2", "623.9", "947.7", "28.1", "26.4"
   "``u_port1/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.0", "96.2", "67.8", "619.1", "951.4", "38.5", "22.8"
   "``u_port1/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.1", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7"
   "``u_port1/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.8", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.7", "98.6", "68.3", "595.2", "961.7", "40.5", "22.9"
   "``u_port1/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.4", "70.6", "71.2", "624.0", "962.3", "23.6", "24.6"
   "``u_port1/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.7", "71.2", "73.2", "608.8", "962.4", "24.6", "25.6"
   "``u_port1/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.0", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7"
   "``u_port1/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.2", "67.4", "70.6", "608.5", "963.4", "22.0", "23.6"
   "``u_port1/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.2", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2"
   "``u_port1/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.5", "85.7", "66.5", "628.7", "962.1", "35.3", "21.4"
   "``u_port1/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.2", "68.3", "70.3", "605.5", "959.3", "22.9", "23.8"
   "``u_port1/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.5", "75.8", "82.1", "615.4", "919.3", "26.5", "30.6"
   "``u_port1/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.4", "71.9", "84.1", "622.0", "919.3", "25.0", "30.9"
   "``u_port1/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.5", "94.3", "68.1", "657.0", "915.0", "33.8", "21.2"
   "``u_port1/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.7", "67.4", "65.8", "689.0", "918.6", "21.4", "20.4"
   "``u_port1/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.1", "90.1", "67.9", "673.6", "918.9", "30.9", "22.8"
   "``u_port1/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.1", "88.4", "74.0", "666.4", "933.6", "36.9", "26.5"
   "``u_port1/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.5", "101.0", "67.6", "706.7", "931.7", "42.4", "21.3"
   "``u_port1/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.1", "141.8", "343.6", "421.2", "449.7", "55.5", "245.6"
   "``u_port1/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.2", "47.9", "128.6", "330.1", "444.1", "451.1", "34.1", "249.2"
   "``u_port1/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.8", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.3", "33.5", "140.0", "318.2", "420.7", "451.5", "48.3", "228.4"
   "``u_port1/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.2", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.1", "45.9", "132.6", "323.5", "446.4", "446.9", "35.3", "242.3"
   "``u_port2/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.9", "190.3", "616.0", "420.8", "18.1", "178.8"
   "``u_port2/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8"
   "``u_port2/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6"
   "``u_port2/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8"
   "``u_port2/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8"
   "``u_port2/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7"
   "``u_port2/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1"
   "``u_port2/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4"
   "``u_port2/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4"
   "``u_port2/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5"
   "``u_port2/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7"
   "``u_port2/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3"
   "``u_port2/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8"
   "``u_port2/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7"
   "``u_port2/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9"
   "``u_port2/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6"
   "``u_port2/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8"
   "``u_port2/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9"
   "``u_port2/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9"
   "``u_port2/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.7", "20.4", "25.4"
   "``u_port2/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4"
   "``u_port2/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.3", "22.9", "26.5"
   "``u_port2/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2"
   "``u_port2/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8"
   "``u_port2/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "826.0", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0"
   "``u_port2/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0"
   "``u_port2/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8"
   "``u_port2/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3"
   "``u_port2/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9"
   "``u_port2/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2"
   "``u_port2/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4"
   "``u_port2/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.8", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2"
   "``u_port2/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.3", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8"
   "``u_port2/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8"
   "``u_port2/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3"
   "``u_port2/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5"
   "``u_port2/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8"
   "``u_port2/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5"
   "``u_port2/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7"
   "``u_port2/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8"
   "``u_port2/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.3", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0"
   "``u_port2/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3"
   "``u_port2/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9"
   "``u_port2/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4"
   "``u_port2/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5"
   "``u_port2/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.3", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3"
   "``u_port2/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.6", "68.8", "84.8", "694.9", "895.3", "22.1", "30.6"
   "``u_port2/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9"
   "``u_port2/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5"
   "``u_port2/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2"
   "``u_port2/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5"
   "``u_port2/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.8", "66.7", "76.5", "708.1", "932.8", "21.8", "27.7"
   "``u_port2/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5"
   "``u_port2/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1"
   "``u_port2/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1"
   "``u_port2/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1"
   "``u_port2/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2"
   "``u_port2/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0"
   "``u_port2/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0"
   "``u_port2/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9"
   "``u_port2/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7"
   "``u_port2/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.5", "79.5", "77.0", "639.3", "919.9", "28.7", "28.1"
   "``u_port2/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9"
   "``u_port2/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9"
   "``u_port2/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4"
   "``u_port2/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8"
   "``u_port2/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7"
   "``u_port2/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.8", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9"
   "``u_port2/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6"
   "``u_port2/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.8", "71.2", "73.2", "608.8", "962.4", "24.6", "25.6"
   "``u_port2/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7"
   "``u_port2/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6"
   "``u_port2/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2"
   "``u_port2/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4"
   "``u_port2/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.3", "22.9", "23.8"
   "``u_port2/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6"
   "``u_port2/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9"
   "``u_port2/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2"
   "``u_port2/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4"
   "``u_port2/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8"
   "``u_port2/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5"
   "``u_port2/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3"
   "``u_port2/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.2", "141.9", "343.6", "421.3", "449.7", "55.6", "245.6"
   "``u_port2/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.4", "48.0", "128.7", "330.1", "444.2", "451.1", "34.2", "249.2"
   "``u_port2/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.9", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.4", "33.7", "140.0", "318.2", "420.8", "451.5", "48.3", "228.4"
   "``u_port2/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.3", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.2", "46.1", "132.7", "323.5", "446.4", "447.0", "35.4", "242.4"
   "``u_port3/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.4", "91.9", "190.3", "616.0", "420.8", "18.1", "178.8"
   "``u_port3/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8"
   "``u_port3/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6"
   "``u_port3/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.3", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8"
   "``u_port3/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8"
   "``u_port3/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7"
   "``u_port3/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1"
   "``u_port3/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4"
   "``u_port3/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.7", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4"
   "``u_port3/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5"
   "``u_port3/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.2", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7"
   "``u_port3/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3"
   "``u_port3/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8"
   "``u_port3/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.4", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7"
   "``u_port3/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9"
   "``u_port3/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6"
   "``u_port3/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.4", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8"
   "``u_port3/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "834.0", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9"
   "``u_port3/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.6", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9"
   "``u_port3/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.5", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4"
   "``u_port3/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4"
   "``u_port3/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5"
   "``u_port3/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2"
   "``u_port3/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8"
   "``u_port3/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "826.0", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0"
   "``u_port3/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.3", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0"
   "``u_port3/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.4", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8"
   "``u_port3/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3"
   "``u_port3/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9"
   "``u_port3/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.6", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2"
   "``u_port3/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.6", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4"
   "``u_port3/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.8", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2"
   "``u_port3/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.3", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8"
   "``u_port3/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8"
   "``u_port3/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3"
   "``u_port3/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5"
   "``u_port3/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8"
   "``u_port3/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.8", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5"
   "``u_port3/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7"
   "``u_port3/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8"
   "``u_port3/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.3", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0"
   "``u_port3/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3"
   "``u_port3/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "14.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9"
   "``u_port3/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4"
   "``u_port3/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5"
   "``u_port3/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.3", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3"
   "``u_port3/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.7", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6"
   "``u_port3/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.7", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9"
   "``u_port3/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5"
   "``u_port3/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.7", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2"
   "``u_port3/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "661.1", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5"
   "``u_port3/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.9", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7"
   "``u_port3/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "697.0", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5"
   "``u_port3/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1"
   "``u_port3/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1"
   "``u_port3/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.9", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1"
   "``u_port3/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.9", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2"
   "``u_port3/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0"
   "``u_port3/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.5", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0"
   "``u_port3/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9"
   "``u_port3/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7"
   "``u_port3/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1"
   "``u_port3/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9"
   "``u_port3/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9"
   "``u_port3/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4"
   "``u_port3/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.2", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8"
   "``u_port3/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.3", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7"
   "``u_port3/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9"
   "``u_port3/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6"
   "``u_port3/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.9", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6"
   "``u_port3/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.2", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7"
   "``u_port3/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6"
   "``u_port3/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2"
   "``u_port3/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4"
   "``u_port3/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8"
   "``u_port3/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.7", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6"
   "``u_port3/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9"
   "``u_port3/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2"
   "``u_port3/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.9", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4"
   "``u_port3/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8"
   "``u_port3/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5"
   "``u_port3/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.7", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3"
   "``u_port3/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.5", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.3", "141.9", "343.9", "421.3", "449.7", "55.6", "248.0"
   "``u_port3/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "249.2"
   "``u_port3/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.9", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.4", "33.7", "140.0", "318.2", "420.8", "451.5", "48.3", "228.4"
   "``u_port3/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.3", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.2", "46.1", "132.7", "330.5", "446.4", "447.0", "35.5", "242.4"
   "``u_port4/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.9", "190.3", "616.0", "420.8", "18.1", "178.8"
   "``u_port4/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8"
   "``u_port4/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6"
   "``u_port4/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8"
   "``u_port4/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8"
   "``u_port4/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7"
   "``u_port4/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1"
   "``u_port4/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4"
   "``u_port4/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.7", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4"
   "``u_port4/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5"
   "``u_port4/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.2", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7"
   "``u_port4/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3"
   "``u_port4/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8"
   "``u_port4/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7"
   "``u_port4/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9"
   "``u_port4/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6"
   "``u_port4/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8"
   "``u_port4/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9"
   "``u_port4/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9"
   "``u_port4/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4"
   "``u_port4/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4"
   "``u_port4/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.3", "22.9", "26.5"
   "``u_port4/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2"
   "``u_port4/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8"
   "``u_port4/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "826.0", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0"
   "``u_port4/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.3", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0"
   "``u_port4/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8"
   "``u_port4/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3"
   "``u_port4/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9"
   "``u_port4/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.6", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2"
   "``u_port4/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4"
   "``u_port4/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.8", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2"
   "``u_port4/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.3", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8"
   "``u_port4/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8"
   "``u_port4/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3"
   "``u_port4/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5"
   "``u_port4/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8"
   "``u_port4/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.8", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5"
   "``u_port4/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7"
   "``u_port4/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8"
   "``u_port4/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.3", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0"
   "``u_port4/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3"
   "``u_port4/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9"
   "``u_port4/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4"
   "``u_port4/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5"
   "``u_port4/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.3", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3"
   "``u_port4/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6"
   "``u_port4/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.7", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9"
   "``u_port4/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5"
   "``u_port4/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.7", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2"
   "``u_port4/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5"
   "``u_port4/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.9", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7"
   "``u_port4/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5"
   "``u_port4/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1"
   "``u_port4/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1"
   "``u_port4/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1"
   "``u_port4/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2"
   "``u_port4/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0"
   "``u_port4/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0"
   "``u_port4/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9"
   "``u_port4/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7"
   "``u_port4/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1"
   "``u_port4/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9"
   "``u_port4/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9"
   "``u_port4/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4"
   "``u_port4/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8"
   "``u_port4/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7"
   "``u_port4/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9"
   "``u_port4/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6"
   "``u_port4/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.8", "71.2", "73.2", "608.8", "962.4", "24.6", "25.6"
   "``u_port4/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7"
   "``u_port4/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6"
   "``u_port4/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2"
   "``u_port4/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4"
   "``u_port4/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.3", "22.9", "23.8"
   "``u_port4/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6"
   "``u_port4/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9"
   "``u_port4/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2"
   "``u_port4/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4"
   "``u_port4/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8"
   "``u_port4/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5"
   "``u_port4/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3"
   "``u_port4/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0"
   "``u_port4/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "249.2"
   "``u_port4/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.9", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.4", "33.7", "140.0", "318.2", "420.8", "451.5", "48.3", "228.4"
   "``u_port4/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.3", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.2", "46.1", "132.7", "330.5", "446.4", "447.0", "35.4", "242.4"
   "``u_port5/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.4", "91.9", "190.3", "616.1", "420.8", "18.1", "178.8"
   "``u_port5/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8"
   "``u_port5/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6"
   "``u_port5/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.3", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8"
   "``u_port5/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8"
   "``u_port5/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7"
   "``u_port5/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1"
   "``u_port5/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4"
   "``u_port5/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.7", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4"
   "``u_port5/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5"
   "``u_port5/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.2", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7"
   "``u_port5/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3"
   "``u_port5/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8"
   "``u_port5/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.4", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7"
   "``u_port5/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9"
   "``u_port5/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6"
   "``u_port5/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.4", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8"
   "``u_port5/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "834.0", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9"
   "``u_port5/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.6", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9"
   "``u_port5/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.5", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4"
   "``u_port5/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4"
   "``u_port5/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5"
   "``u_port5/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2"
   "``u_port5/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8"
   "``u_port5/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "826.0", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0"
   "``u_port5/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.3", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0"
   "``u_port5/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.4", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8"
   "``u_port5/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3"
   "``u_port5/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9"
   "``u_port5/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.6", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2"
   "``u_port5/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.6", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4"
   "``u_port5/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.8", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2"
   "``u_port5/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.3", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8"
   "``u_port5/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8"
   "``u_port5/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3"
   "``u_port5/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.9", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5"
   "``u_port5/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.3", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8"
   "``u_port5/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.8", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5"
   "``u_port5/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7"
   "``u_port5/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8"
   "``u_port5/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.3", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0"
   "``u_port5/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3"
   "``u_port5/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "14.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9"
   "``u_port5/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4"
   "``u_port5/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5"
   "``u_port5/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.3", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3"
   "``u_port5/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.7", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6"
   "``u_port5/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.7", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9"
   "``u_port5/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5"
   "``u_port5/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.7", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2"
   "``u_port5/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "661.1", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5"
   "``u_port5/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.9", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7"
   "``u_port5/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "697.0", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5"
   "``u_port5/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1"
   "``u_port5/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1"
   "``u_port5/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.9", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1"
   "``u_port5/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.9", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2"
   "``u_port5/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0"
   "``u_port5/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.5", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0"
   "``u_port5/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9"
   "``u_port5/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7"
   "``u_port5/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1"
   "``u_port5/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9"
   "``u_port5/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9"
   "``u_port5/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4"
   "``u_port5/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.2", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8"
   "``u_port5/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.3", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7"
   "``u_port5/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9"
   "``u_port5/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6"
   "``u_port5/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.9", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6"
   "``u_port5/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.2", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7"
   "``u_port5/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6"
   "``u_port5/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2"
   "``u_port5/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4"
   "``u_port5/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8"
   "``u_port5/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.7", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6"
   "``u_port5/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9"
   "``u_port5/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2"
   "``u_port5/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.9", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4"
   "``u_port5/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8"
   "``u_port5/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5"
   "``u_port5/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.7", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3"
   "``u_port5/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.5", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.3", "141.9", "343.9", "421.3", "449.7", "55.6", "248.0"
   "``u_port5/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "249.3"
   "``u_port5/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.9", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.4", "33.7", "140.0", "318.2", "420.8", "451.5", "48.3", "228.4"
   "``u_port5/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.3", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "242.4"
   "``u_port6/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.7", "190.1", "616.0", "420.7", "18.0", "178.7"
   "``u_port6/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.5", "630.5", "37.9", "45.8"
   "``u_port6/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.2", "91.4", "95.8", "597.4", "981.2", "32.4", "37.6"
   "``u_port6/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.1", "73.0", "101.0", "597.9", "979.4", "25.8", "41.8"
   "``u_port6/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.7", "72.2", "80.8", "615.0", "970.4", "25.2", "28.8"
   "``u_port6/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.1", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.5", "68.2", "99.3", "687.0", "973.3", "23.5", "40.7"
   "``u_port6/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.7", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.4", "87.3", "97.7", "702.4", "953.8", "32.6", "39.1"
   "``u_port6/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "720.9", "84.8", "95.9", "694.2", "956.8", "30.6", "38.4"
   "``u_port6/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.5", "71.4", "101.0", "701.4", "938.7", "24.3", "42.4"
   "``u_port6/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.2", "83.1", "105.3", "635.2", "931.6", "30.5", "43.5"
   "``u_port6/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.0", "67.8", "79.5", "620.1", "977.5", "22.8", "28.7"
   "``u_port6/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "807.9", "99.3", "71.4", "686.5", "997.9", "40.7", "24.3"
   "``u_port6/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.6", "67.6", "66.7", "683.1", "994.8", "21.3", "21.8"
   "``u_port6/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.2", "72.3", "76.2", "658.5", "995.4", "24.9", "27.7"
   "``u_port6/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.2", "94.7", "72.3", "678.4", "993.3", "36.8", "24.9"
   "``u_port6/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "796.8", "88.9", "75.3", "697.5", "995.6", "35.9", "27.6"
   "``u_port6/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.2", "91.8", "79.1", "686.2", "991.6", "37.3", "29.8"
   "``u_port6/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.8", "89.7", "71.5", "663.8", "1012.7", "33.8", "24.9"
   "``u_port6/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.4", "71.8", "75.5", "697.2", "1001.5", "25.4", "24.9"
   "``u_port6/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.5", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.2", "65.8", "71.8", "686.0", "1014.6", "20.4", "25.4"
   "``u_port6/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.4", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "822.8", "69.3", "67.4", "697.5", "1008.7", "23.0", "21.4"
   "``u_port6/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.5", "68.5", "75.8", "617.3", "973.2", "22.9", "26.5"
   "``u_port6/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "829.9", "74.7", "72.2", "617.7", "1014.3", "26.9", "25.2"
   "``u_port6/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.2", "66.5", "73.0", "602.1", "1011.9", "21.4", "25.8"
   "``u_port6/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "825.8", "87.5", "73.7", "624.7", "1012.2", "36.3", "26.0"
   "``u_port6/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.1", "69.8", "67.4", "612.6", "1013.2", "23.2", "22.0"
   "``u_port6/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.2", "71.4", "65.3", "604.3", "1028.5", "25.3", "20.8"
   "``u_port6/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.7", "73.7", "71.4", "589.6", "1026.5", "26.0", "25.3"
   "``u_port6/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.5", "87.6", "74.7", "591.2", "1026.3", "36.2", "26.9"
   "``u_port6/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.4", "80.8", "69.8", "595.1", "1025.7", "28.8", "23.2"
   "``u_port6/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.4", "91.0", "91.0", "589.6", "1043.7", "37.7", "32.4"
   "``u_port6/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.6", "71.7", "82.4", "614.8", "1032.7", "25.3", "29.2"
   "``u_port6/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.1", "81.6", "82.1", "649.4", "969.5", "28.2", "29.8"
   "``u_port6/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.5", "65.3", "85.9", "597.6", "1041.9", "20.8", "27.8"
   "``u_port6/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.5", "85.9", "71.7", "615.3", "1042.3", "27.8", "25.3"
   "``u_port6/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.7", "82.6", "79.6", "625.5", "971.8", "30.2", "29.5"
   "``u_port6/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.1", "74.0", "67.3", "620.8", "983.2", "26.5", "21.8"
   "``u_port6/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.6", "68.5", "68.2", "664.0", "983.6", "22.0", "23.5"
   "``u_port6/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.6", "71.5", "90.1", "683.4", "985.4", "24.9", "31.7"
   "``u_port6/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.0", "84.9", "84.9", "685.6", "980.9", "34.8", "33.8"
   "``u_port6/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.1", "70.8", "69.3", "653.9", "993.0", "24.3", "23.0"
   "``u_port6/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.5", "68.1", "70.8", "680.5", "994.6", "21.2", "24.3"
   "``u_port6/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "14.9", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.3", "67.9", "94.3", "621.4", "925.5", "22.8", "37.9"
   "``u_port6/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.2", "72.7", "96.1", "614.6", "929.4", "25.9", "39.4"
   "``u_port6/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.4", "82.1", "96.2", "622.6", "904.5", "30.6", "38.5"
   "``u_port6/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.1", "69.5", "99.9", "708.2", "909.3", "23.9", "41.3"
   "``u_port6/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.5", "68.8", "84.8", "694.9", "895.2", "22.1", "30.6"
   "``u_port6/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.5", "70.8", "97.9", "704.1", "897.1", "24.5", "39.9"
   "``u_port6/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.7", "70.9", "98.6", "673.0", "876.7", "24.7", "40.5"
   "``u_port6/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.5", "82.1", "82.6", "622.1", "883.7", "29.8", "30.2"
   "``u_port6/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "660.9", "75.2", "83.1", "616.2", "918.6", "26.4", "30.5"
   "``u_port6/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.7", "66.7", "76.5", "708.1", "932.7", "21.8", "27.7"
   "``u_port6/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.8", "76.5", "70.8", "713.5", "935.1", "27.7", "24.5"
   "``u_port6/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.6", "67.3", "68.8", "665.5", "931.5", "21.8", "22.1"
   "``u_port6/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.3", "98.3", "74.5", "678.4", "930.9", "39.4", "26.1"
   "``u_port6/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.7", "92.3", "81.7", "710.0", "927.0", "35.1", "31.1"
   "``u_port6/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.7", "87.1", "70.5", "697.8", "935.1", "32.2", "24.2"
   "``u_port6/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "721.8", "71.3", "71.9", "652.8", "948.4", "24.7", "25.0"
   "``u_port6/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.3", "89.7", "68.5", "690.9", "942.8", "31.7", "22.0"
   "``u_port6/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.2", "70.3", "69.5", "696.8", "949.2", "23.8", "23.9"
   "``u_port6/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.8", "97.9", "71.3", "713.3", "948.4", "39.9", "24.7"
   "``u_port6/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.3", "79.5", "77.0", "639.3", "919.8", "28.7", "28.1"
   "``u_port6/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.0", "72.3", "72.7", "595.0", "949.0", "25.7", "25.9"
   "``u_port6/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.0", "79.6", "68.5", "604.4", "949.5", "29.5", "22.9"
   "``u_port6/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.2", "77.0", "75.2", "623.9", "947.7", "28.1", "26.4"
   "``u_port6/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.0", "96.2", "67.8", "619.1", "951.4", "38.5", "22.8"
   "``u_port6/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.6", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.1", "86.2", "72.3", "584.6", "963.2", "35.6", "25.7"
   "``u_port6/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.6", "98.6", "68.3", "595.2", "961.7", "40.5", "22.9"
   "``u_port6/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.1", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.3", "70.6", "71.2", "624.0", "962.3", "23.6", "24.6"
   "``u_port6/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.7", "71.2", "73.2", "608.8", "962.3", "24.6", "25.6"
   "``u_port6/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.0", "73.2", "70.9", "604.7", "963.4", "25.6", "24.7"
   "``u_port6/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.1", "67.4", "70.6", "608.5", "963.4", "22.0", "23.6"
   "``u_port6/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.1", "105.3", "77.7", "649.0", "911.1", "43.5", "25.2"
   "``u_port6/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.4", "85.7", "66.5", "628.7", "962.0", "35.3", "21.4"
   "``u_port6/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.8", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.1", "68.3", "70.3", "605.5", "959.2", "22.9", "23.8"
   "``u_port6/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.5", "75.8", "82.1", "615.4", "919.2", "26.5", "30.6"
   "``u_port6/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.4", "71.9", "84.1", "622.0", "919.2", "25.0", "30.9"
   "``u_port6/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.4", "94.3", "68.1", "657.0", "915.0", "33.8", "21.2"
   "``u_port6/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.7", "67.4", "65.8", "689.0", "918.6", "21.4", "20.4"
   "``u_port6/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.0", "90.1", "67.9", "673.6", "918.9", "30.9", "22.8"
   "``u_port6/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.1", "88.4", "74.0", "666.4", "933.6", "36.9", "26.5"
   "``u_port6/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.5", "101.0", "67.6", "706.7", "931.7", "42.4", "21.3"
   "``u_port6/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.0", "141.7", "344.0", "421.2", "449.7", "55.5", "248.0"
   "``u_port6/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.2", "47.9", "128.6", "350.8", "444.1", "451.1", "34.1", "249.1"
   "``u_port6/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.8", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.3", "33.5", "140.0", "318.2", "420.7", "451.5", "48.3", "228.3"
   "``u_port6/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.2", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.0", "45.9", "132.5", "330.5", "446.4", "446.9", "35.3", "242.3"
   "``u_port7/u_bucket.u_macro/clk``", "SRAM", "-40", "-37.9", "-37.9", "164.0", "44.3", "91.9", "210.9", "616.0", "420.8", "18.1", "179.4", "164.0", "44.3", "91.8", "190.2", "616.0", "420.7", "18.0", "178.8"
   "``u_port7/u_calendar.found_valid$_SDFFE_PN0P_/CLK``", "select loop", "as needed", "10.1", "10.1", "321.2", "96.4", "94.5", "110.3", "730.6", "630.5", "37.9", "45.8", "321.2", "96.4", "94.5", "110.3", "730.5", "630.5", "37.9", "45.8"
   "``u_port7/u_calendar.seg_high_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "83.8", "743.4", "91.4", "95.8", "597.4", "981.3", "32.4", "37.6", "83.8", "743.2", "91.4", "95.8", "597.4", "981.2", "32.4", "37.6"
   "``u_port7/u_calendar.seg_high_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "50.0", "741.2", "73.0", "101.0", "597.9", "979.5", "25.8", "41.8", "50.0", "741.1", "73.0", "101.0", "597.9", "979.4", "25.8", "41.8"
   "``u_port7/u_calendar.seg_high_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.9", "13.9", "75.0", "740.9", "72.2", "80.8", "615.0", "970.5", "25.2", "28.8", "75.0", "740.8", "72.2", "80.8", "615.0", "970.4", "25.2", "28.8"
   "``u_port7/u_calendar.seg_high_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "172.6", "738.6", "68.2", "99.3", "687.0", "973.4", "23.5", "40.7", "172.6", "738.5", "68.2", "99.3", "687.0", "973.3", "23.5", "40.7"
   "``u_port7/u_calendar.seg_high_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.7", "712.6", "87.3", "97.7", "702.4", "953.9", "32.6", "39.1", "170.7", "712.5", "87.3", "97.7", "702.4", "953.8", "32.6", "39.1"
   "``u_port7/u_calendar.seg_high_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.0", "14.0", "140.6", "721.1", "84.8", "95.9", "694.2", "956.9", "30.6", "38.4", "140.6", "720.9", "84.8", "95.9", "694.2", "956.8", "30.6", "38.4"
   "``u_port7/u_calendar.seg_high_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "179.5", "683.6", "71.4", "101.0", "701.4", "938.9", "24.3", "42.4", "179.5", "683.5", "71.4", "101.0", "701.4", "938.8", "24.3", "42.4"
   "``u_port7/u_calendar.seg_high_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.8", "14.8", "116.7", "679.4", "83.1", "105.3", "635.2", "931.8", "30.5", "43.5", "116.7", "679.2", "83.1", "105.3", "635.2", "931.7", "30.5", "43.5"
   "``u_port7/u_calendar.seg_high_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "43.9", "772.1", "67.8", "79.5", "620.1", "977.7", "22.8", "28.7", "43.9", "772.0", "67.8", "79.5", "620.1", "977.6", "22.8", "28.7"
   "``u_port7/u_calendar.seg_high_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.0", "13.0", "118.5", "808.0", "99.3", "71.4", "686.5", "998.1", "40.7", "24.3", "118.5", "807.9", "99.3", "71.4", "686.5", "998.0", "40.7", "24.3"
   "``u_port7/u_calendar.seg_high_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "139.4", "799.7", "67.6", "66.7", "683.1", "994.9", "21.3", "21.8", "139.4", "799.6", "67.6", "66.7", "683.1", "994.8", "21.3", "21.8"
   "``u_port7/u_calendar.seg_high_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "66.2", "795.3", "72.3", "76.2", "658.5", "995.6", "24.9", "27.7", "66.2", "795.2", "72.3", "76.2", "658.5", "995.5", "24.9", "27.7"
   "``u_port7/u_calendar.seg_high_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "106.1", "791.4", "94.7", "72.3", "678.4", "993.4", "36.8", "24.9", "106.1", "791.2", "94.7", "72.3", "678.4", "993.3", "36.8", "24.9"
   "``u_port7/u_calendar.seg_high_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "164.9", "797.0", "88.9", "75.3", "697.5", "995.8", "35.9", "27.6", "164.9", "796.8", "88.9", "75.3", "697.5", "995.7", "35.9", "27.6"
   "``u_port7/u_calendar.seg_high_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "135.6", "785.3", "91.8", "79.1", "686.2", "991.8", "37.3", "29.8", "135.6", "785.2", "91.8", "79.1", "686.2", "991.7", "37.3", "29.8"
   "``u_port7/u_calendar.seg_high_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "92.2", "833.9", "89.7", "71.5", "663.8", "1012.8", "33.8", "24.9", "92.2", "833.8", "89.7", "71.5", "663.8", "1012.7", "33.8", "24.9"
   "``u_port7/u_calendar.seg_high_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "162.0", "807.5", "71.8", "75.5", "697.2", "1001.6", "25.4", "24.9", "162.0", "807.4", "71.8", "75.5", "697.2", "1001.5", "25.4", "24.9"
   "``u_port7/u_calendar.seg_high_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "148.3", "838.4", "65.8", "71.8", "686.0", "1014.8", "20.4", "25.4", "148.3", "838.3", "65.8", "71.8", "686.0", "1014.7", "20.4", "25.4"
   "``u_port7/u_calendar.seg_high_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "175.0", "823.0", "69.3", "67.4", "697.5", "1008.8", "23.0", "21.4", "175.0", "822.8", "69.3", "67.4", "697.5", "1008.7", "23.0", "21.4"
   "``u_port7/u_calendar.seg_high_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "45.1", "763.6", "68.5", "75.8", "617.3", "973.4", "22.9", "26.5", "45.1", "763.5", "68.5", "75.8", "617.3", "973.3", "22.9", "26.5"
   "``u_port7/u_calendar.seg_high_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "54.9", "830.1", "74.7", "72.2", "617.7", "1014.4", "26.9", "25.2", "54.9", "829.9", "74.7", "72.2", "617.7", "1014.3", "26.9", "25.2"
   "``u_port7/u_calendar.seg_high_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "22.2", "825.4", "66.5", "73.0", "602.1", "1012.0", "21.4", "25.8", "22.2", "825.3", "66.5", "73.0", "602.1", "1011.9", "21.4", "25.8"
   "``u_port7/u_calendar.seg_high_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "111.2", "825.9", "87.5", "73.7", "624.7", "1012.4", "36.3", "26.0", "111.2", "825.8", "87.5", "73.7", "624.7", "1012.3", "36.3", "26.0"
   "``u_port7/u_calendar.seg_high_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.5", "13.5", "73.9", "826.2", "69.8", "67.4", "612.6", "1013.3", "23.2", "22.0", "73.9", "826.1", "69.8", "67.4", "612.6", "1013.2", "23.2", "22.0"
   "``u_port7/u_calendar.seg_high_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "9.3", "862.3", "71.4", "65.3", "604.3", "1028.6", "25.3", "20.8", "9.3", "862.2", "71.4", "65.3", "604.3", "1028.5", "25.3", "20.8"
   "``u_port7/u_calendar.seg_high_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "14.7", "858.9", "73.7", "71.4", "589.6", "1026.6", "26.0", "25.3", "14.7", "858.7", "73.7", "71.4", "589.6", "1026.5", "26.0", "25.3"
   "``u_port7/u_calendar.seg_high_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "19.6", "857.7", "87.6", "74.7", "591.2", "1026.4", "36.2", "26.9", "19.6", "857.6", "87.6", "74.7", "591.2", "1026.3", "36.2", "26.9"
   "``u_port7/u_calendar.seg_high_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "45.5", "854.5", "80.8", "69.8", "595.1", "1025.9", "28.8", "23.2", "45.5", "854.4", "80.8", "69.8", "595.1", "1025.8", "28.8", "23.2"
   "``u_port7/u_calendar.seg_high_first[28]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.7", "14.7", "56.5", "880.5", "91.0", "91.0", "589.6", "1043.9", "37.7", "32.4", "56.5", "880.4", "91.0", "91.0", "589.6", "1043.8", "37.7", "32.4"
   "``u_port7/u_calendar.seg_high_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "104.4", "855.7", "71.7", "82.4", "614.8", "1032.9", "25.3", "29.2", "104.4", "855.6", "71.7", "82.4", "614.8", "1032.8", "25.3", "29.2"
   "``u_port7/u_calendar.seg_high_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "134.1", "757.2", "81.6", "82.1", "649.4", "969.6", "28.2", "29.8", "134.1", "757.1", "81.6", "82.1", "649.4", "969.5", "28.2", "29.8"
   "``u_port7/u_calendar.seg_high_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "50.4", "874.7", "65.3", "85.9", "597.6", "1042.0", "20.8", "27.8", "50.4", "874.5", "65.3", "85.9", "597.6", "1041.9", "20.8", "27.8"
   "``u_port7/u_calendar.seg_high_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "91.4", "874.7", "85.9", "71.7", "615.3", "1042.4", "27.8", "25.3", "91.4", "874.5", "85.9", "71.7", "615.3", "1042.3", "27.8", "25.3"
   "``u_port7/u_calendar.seg_high_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "83.5", "759.8", "82.6", "79.6", "625.5", "971.9", "30.2", "29.5", "83.5", "759.7", "82.6", "79.6", "625.5", "971.8", "30.2", "29.5"
   "``u_port7/u_calendar.seg_high_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "25.6", "768.2", "74.0", "67.3", "620.8", "983.3", "26.5", "21.8", "25.6", "768.1", "74.0", "67.3", "620.8", "983.2", "26.5", "21.8"
   "``u_port7/u_calendar.seg_high_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "116.1", "770.7", "68.5", "68.2", "664.0", "983.7", "22.0", "23.5", "116.1", "770.6", "68.5", "68.2", "664.0", "983.6", "22.0", "23.5"
   "``u_port7/u_calendar.seg_high_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "142.1", "773.8", "71.5", "90.1", "683.4", "985.6", "24.9", "31.7", "142.1", "773.7", "71.5", "90.1", "683.4", "985.5", "24.9", "31.7"
   "``u_port7/u_calendar.seg_high_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "145.0", "763.2", "84.9", "84.9", "685.6", "981.0", "34.8", "33.8", "145.0", "763.0", "84.9", "84.9", "685.6", "980.9", "34.8", "33.8"
   "``u_port7/u_calendar.seg_high_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "58.3", "799.2", "70.8", "69.3", "653.9", "993.1", "24.3", "23.0", "58.3", "799.1", "70.8", "69.3", "653.9", "993.0", "24.3", "23.0"
   "``u_port7/u_calendar.seg_high_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "126.2", "802.7", "68.1", "70.8", "680.5", "994.8", "21.2", "24.3", "126.2", "802.5", "68.1", "70.8", "680.5", "994.7", "21.2", "24.3"
   "``u_port7/u_calendar.seg_low_any[0]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "97.9", "663.5", "67.9", "94.3", "621.4", "925.6", "22.8", "37.9", "97.9", "663.3", "67.9", "94.3", "621.4", "925.5", "22.8", "37.9"
   "``u_port7/u_calendar.seg_low_any[1]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.3", "14.3", "95.5", "675.4", "72.7", "96.1", "614.6", "929.5", "25.9", "39.4", "95.5", "675.3", "72.7", "96.1", "614.6", "929.4", "25.9", "39.4"
   "``u_port7/u_calendar.seg_low_any[2]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.1", "14.1", "88.0", "622.6", "82.1", "96.2", "622.6", "904.6", "30.6", "38.5", "88.0", "622.4", "82.1", "96.2", "622.6", "904.5", "30.6", "38.5"
   "``u_port7/u_calendar.seg_low_any[3]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.6", "13.6", "199.2", "638.2", "69.5", "99.9", "708.2", "909.4", "23.9", "41.3", "199.2", "638.1", "69.5", "99.9", "708.2", "909.3", "23.9", "41.3"
   "``u_port7/u_calendar.seg_low_any[4]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.8", "13.8", "151.0", "607.6", "68.8", "84.8", "694.9", "895.4", "22.1", "30.6", "151.0", "607.5", "68.8", "84.8", "694.9", "895.3", "22.1", "30.6"
   "``u_port7/u_calendar.seg_low_any[5]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "13.2", "13.2", "167.5", "616.6", "70.8", "97.9", "704.1", "897.2", "24.5", "39.9", "167.5", "616.5", "70.8", "97.9", "704.1", "897.1", "24.5", "39.9"
   "``u_port7/u_calendar.seg_low_any[6]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "15.0", "15.0", "145.1", "581.9", "70.9", "98.6", "673.0", "876.8", "24.7", "40.5", "145.1", "581.8", "70.9", "98.6", "673.0", "876.7", "24.7", "40.5"
   "``u_port7/u_calendar.seg_low_any[7]$_SDFFCE_PP1N_/CLK``", "select loop", "as needed", "14.9", "14.9", "79.7", "588.6", "82.1", "82.6", "622.1", "883.8", "29.8", "30.2", "79.7", "588.5", "82.1", "82.6", "622.1", "883.7", "29.8", "30.2"
   "``u_port7/u_calendar.seg_low_first[0]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "58.9", "661.0", "75.2", "83.1", "616.2", "918.7", "26.4", "30.5", "58.9", "660.9", "75.2", "83.1", "616.2", "918.6", "26.4", "30.5"
   "``u_port7/u_calendar.seg_low_first[10]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.6", "12.6", "195.2", "693.8", "66.7", "76.5", "708.1", "932.9", "21.8", "27.7", "195.2", "693.7", "66.7", "76.5", "708.1", "932.8", "21.8", "27.7"
   "``u_port7/u_calendar.seg_low_first[11]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "186.8", "696.9", "76.5", "70.8", "713.5", "935.2", "27.7", "24.5", "186.8", "696.8", "76.5", "70.8", "713.5", "935.1", "27.7", "24.5"
   "``u_port7/u_calendar.seg_low_first[12]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "72.9", "674.7", "67.3", "68.8", "665.5", "931.6", "21.8", "22.1", "72.9", "674.6", "67.3", "68.8", "665.5", "931.5", "21.8", "22.1"
   "``u_port7/u_calendar.seg_low_first[13]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "111.3", "674.5", "98.3", "74.5", "678.4", "931.0", "39.4", "26.1", "111.3", "674.3", "98.3", "74.5", "678.4", "930.9", "39.4", "26.1"
   "``u_port7/u_calendar.seg_low_first[14]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.8", "13.8", "170.4", "667.8", "92.3", "81.7", "710.0", "927.1", "35.1", "31.1", "170.4", "667.7", "92.3", "81.7", "710.0", "927.0", "35.1", "31.1"
   "``u_port7/u_calendar.seg_low_first[15]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.4", "12.4", "151.3", "680.8", "87.1", "70.5", "697.8", "935.2", "32.2", "24.2", "151.3", "680.7", "87.1", "70.5", "697.8", "935.1", "32.2", "24.2"
   "``u_port7/u_calendar.seg_low_first[16]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "57.5", "722.0", "71.3", "71.9", "652.8", "948.6", "24.7", "25.0", "57.5", "721.8", "71.3", "71.9", "652.8", "948.5", "24.7", "25.0"
   "``u_port7/u_calendar.seg_low_first[17]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "124.1", "710.4", "89.7", "68.5", "690.9", "942.9", "31.7", "22.0", "124.1", "710.3", "89.7", "68.5", "690.9", "942.8", "31.7", "22.0"
   "``u_port7/u_calendar.seg_low_first[18]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.6", "13.6", "173.2", "724.4", "70.3", "69.5", "696.8", "949.3", "23.8", "23.9", "173.2", "724.3", "70.3", "69.5", "696.8", "949.2", "23.8", "23.9"
   "``u_port7/u_calendar.seg_low_first[19]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.4", "13.4", "216.0", "719.9", "97.9", "71.3", "713.3", "948.5", "39.9", "24.7", "216.0", "719.8", "97.9", "71.3", "713.3", "948.4", "39.9", "24.7"
   "``u_port7/u_calendar.seg_low_first[1]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "97.5", "664.5", "79.5", "77.0", "639.3", "920.0", "28.7", "28.1", "97.5", "664.4", "79.5", "77.0", "639.3", "919.9", "28.7", "28.1"
   "``u_port7/u_calendar.seg_low_first[20]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.5", "14.5", "21.3", "710.2", "72.3", "72.7", "595.0", "949.2", "25.7", "25.9", "21.3", "710.0", "72.3", "72.7", "595.0", "949.1", "25.7", "25.9"
   "``u_port7/u_calendar.seg_low_first[21]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.9", "13.9", "93.1", "711.2", "79.6", "68.5", "604.4", "949.6", "29.5", "22.9", "93.1", "711.1", "79.6", "68.5", "604.4", "949.5", "29.5", "22.9"
   "``u_port7/u_calendar.seg_low_first[22]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "78.3", "707.4", "77.0", "75.2", "623.9", "947.8", "28.1", "26.4", "78.3", "707.2", "77.0", "75.2", "623.9", "947.7", "28.1", "26.4"
   "``u_port7/u_calendar.seg_low_first[23]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "77.4", "713.1", "96.2", "67.8", "619.1", "951.5", "38.5", "22.8", "77.4", "713.0", "96.2", "67.8", "619.1", "951.4", "38.5", "22.8"
   "``u_port7/u_calendar.seg_low_first[24]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "5.9", "750.2", "86.2", "72.3", "584.6", "963.3", "35.6", "25.7", "5.9", "750.1", "86.2", "72.3", "584.6", "963.2", "35.6", "25.7"
   "``u_port7/u_calendar.seg_low_first[25]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "65.3", "746.8", "98.6", "68.3", "595.2", "961.8", "40.5", "22.9", "65.3", "746.6", "98.6", "68.3", "595.2", "961.7", "40.5", "22.9"
   "``u_port7/u_calendar.seg_low_first[26]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.2", "14.2", "96.5", "747.5", "70.6", "71.2", "624.0", "962.4", "23.6", "24.6", "96.5", "747.3", "70.6", "71.2", "624.0", "962.3", "23.6", "24.6"
   "``u_port7/u_calendar.seg_low_first[27]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.4", "14.4", "65.3", "745.8", "71.2", "73.2", "608.8", "962.5", "24.6", "25.6", "65.3", "745.7", "71.2", "73.2", "608.8", "962.3", "24.6", "25.6"
   "``u_port7/u_calendar.seg_low_first[28]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "61.1", "738.1", "73.2", "70.9", "604.7", "963.5", "25.6", "24.7", "61.1", "738.0", "73.2", "70.9", "604.7", "963.4", "25.6", "24.7"
   "``u_port7/u_calendar.seg_low_first[29]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.3", "13.3", "53.9", "731.3", "67.4", "70.6", "608.5", "963.5", "22.0", "23.6", "53.9", "731.2", "67.4", "70.6", "608.5", "963.4", "22.0", "23.6"
   "``u_port7/u_calendar.seg_low_first[2]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "120.8", "647.3", "105.3", "77.7", "649.0", "911.2", "43.5", "25.2", "120.8", "647.2", "105.3", "77.7", "649.0", "911.1", "43.5", "25.2"
   "``u_port7/u_calendar.seg_low_first[30]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.0", "14.0", "114.9", "734.6", "85.7", "66.5", "628.7", "962.2", "35.3", "21.4", "114.9", "734.5", "85.7", "66.5", "628.7", "962.1", "35.3", "21.4"
   "``u_port7/u_calendar.seg_low_first[31]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.9", "14.9", "63.6", "728.3", "68.3", "70.3", "605.5", "959.4", "22.9", "23.8", "63.6", "728.1", "68.3", "70.3", "605.5", "959.3", "22.9", "23.8"
   "``u_port7/u_calendar.seg_low_first[3]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "14.7", "14.7", "48.1", "661.6", "75.8", "82.1", "615.4", "919.4", "26.5", "30.6", "48.1", "661.5", "75.8", "82.1", "615.4", "919.3", "26.5", "30.6"
   "``u_port7/u_calendar.seg_low_first[4]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "55.8", "653.6", "71.9", "84.1", "622.0", "919.4", "25.0", "30.9", "55.8", "653.4", "71.9", "84.1", "622.0", "919.3", "25.0", "30.9"
   "``u_port7/u_calendar.seg_low_first[5]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "106.6", "642.6", "94.3", "68.1", "657.0", "915.1", "33.8", "21.2", "106.6", "642.5", "94.3", "68.1", "657.0", "915.0", "33.8", "21.2"
   "``u_port7/u_calendar.seg_low_first[6]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.7", "13.7", "170.8", "649.8", "67.4", "65.8", "689.0", "918.7", "21.4", "20.4", "170.8", "649.7", "67.4", "65.8", "689.0", "918.6", "21.4", "20.4"
   "``u_port7/u_calendar.seg_low_first[7]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "15.0", "15.0", "158.2", "651.2", "90.1", "67.9", "673.6", "919.0", "30.9", "22.8", "158.2", "651.1", "90.1", "67.9", "673.6", "918.9", "30.9", "22.8"
   "``u_port7/u_calendar.seg_low_first[8]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "13.2", "13.2", "88.7", "696.2", "88.4", "74.0", "666.4", "933.7", "36.9", "26.5", "88.7", "696.1", "88.4", "74.0", "666.4", "933.6", "36.9", "26.5"
   "``u_port7/u_calendar.seg_low_first[9]$_SDFFCE_PP0N_/CLK``", "select loop", "as needed", "12.9", "12.9", "160.0", "691.6", "101.0", "67.6", "706.7", "931.8", "42.4", "21.3", "160.0", "691.5", "101.0", "67.6", "706.7", "931.7", "42.4", "21.3"
   "``u_port7/u_desc0.u_macro/clk``", "SRAM", "-40", "-50.4", "-50.4", "44.1", "43.2", "141.9", "344.0", "421.3", "449.7", "55.6", "248.0", "44.1", "43.1", "141.7", "344.0", "421.2", "449.7", "55.5", "248.0"
   "``u_port7/u_desc1.u_macro/clk``", "SRAM", "-40", "-41.7", "-41.7", "53.4", "48.0", "128.7", "350.8", "444.2", "451.1", "34.2", "257.4", "53.2", "47.9", "128.6", "350.8", "444.1", "451.1", "34.1", "249.2"
   "``u_port7/u_desc2.u_macro/clk``", "SRAM", "-40", "-44.9", "-44.8", "56.4", "33.7", "140.0", "326.2", "420.8", "451.5", "48.3", "228.4", "56.3", "33.5", "140.0", "318.2", "420.7", "451.5", "48.3", "228.4"
   "``u_port7/u_desc3.u_macro/clk``", "SRAM", "-40", "-40.3", "-40.2", "59.2", "46.1", "132.7", "330.5", "446.5", "447.0", "35.5", "256.3", "59.1", "45.9", "132.6", "330.5", "446.4", "446.9", "35.3", "242.3"
   "``u_head0.u_macro/clk``", "SRAM", "-40", "-32.2", "-32.2", "98.0", "482.4", "119.3", "139.4", "576.6", "708.0", "4.3", "139.3", "98.0", "482.4", "119.3", "139.4", "576.6", "708.0", "4.3", "139.3"
   "``u_head1.u_macro/clk``", "SRAM", "-40", "-31.7", "-31.7", "174.2", "458.7", "131.4", "155.4", "612.8", "677.2", "5.2", "195.8", "174.2", "458.7", "131.4", "155.4", "612.8", "677.2", "5.2", "195.8"
   "``u_head2.u_macro/clk``", "SRAM", "-40", "-34.0", "-34.0", "23.7", "421.9", "115.4", "133.5", "529.8", "684.1", "22.3", "120.6", "23.7", "421.9", "115.4", "133.5", "529.8", "684.1", "22.3", "120.6"
   "``u_head3.u_macro/clk``", "SRAM", "-40", "-34.4", "-34.4", "76.9", "417.8", "124.6", "170.0", "537.6", "665.1", "6.7", "217.9", "76.9", "417.8", "124.6", "170.0", "537.6", "665.1", "6.7", "217.9"
   "``u_head4.u_macro/clk``", "SRAM", "-40", "-9.1", "-9.1", "170.3", "396.0", "104.8", "137.1", "604.7", "636.0", "18.9", "152.9", "170.3", "396.0", "104.8", "137.1", "604.7", "636.0", "18.9", "152.9"
   "``u_head5.u_macro/clk``", "SRAM", "-40", "-25.4", "-25.4", "1.8", "520.6", "162.7", "106.2", "438.1", "752.0", "31.3", "163.2", "1.8", "520.6", "162.7", "106.2", "438.1", "752.0", "31.3", "163.2"
   "``u_head6.u_macro/clk``", "SRAM", "-40", "-59.0", "-59.0", "53.9", "492.0", "146.0", "165.0", "545.4", "731.8", "36.5", "155.8", "53.9", "492.0", "146.0", "165.0", "545.4", "731.8", "36.5", "155.8"
   "``u_head7.u_macro/clk``", "SRAM", "-40", "-27.1", "-27.1", "13.5", "378.2", "113.2", "167.1", "462.7", "658.6", "4.3", "145.5", "13.5", "378.2", "113.2", "167.1", "462.7", "658.6", "4.3", "145.5"

.. offset-table end
