Timing constraints
==================

Suwannee-TM is timed from one SDC file per level: ``flow/sdc/port_sched.sdc`` for
the partition and ``flow/sdc/suwannee_tm.sdc`` for the top. Each file serves both
modes. The Tcl or environment variable ``SIGNOFF_MODE`` selects ``func`` (the
default) or ``shift``. The sign-off configurations ``signoff/port_sched.toml`` and
``signoff/suwannee_tm.toml`` set it for each mode, and the flow scripts source the
same files without it. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

Clocks
------

Every clock is asynchronous to every other. In shift mode every clock pin runs at
10 ns from the tester.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - func period (ps)
     - shift period (ps)
     - setup / hold uncertainty (ps)
   * - ``core_clk``
     - both
     - 1250
     - 10000
     - 40 / 10
   * - ``port_clk`` (partition), ``port_clk0`` .. ``port_clk7`` (top)
     - both
     - 2560
     - 10000
     - 80 / 10
   * - ``apb_clk``
     - top
     - 10000
     - 10000
     - 300 / 10

On-chip variation is a 5% derate, early and late, on every cell and net. The
memories (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_2048x39``) have a
typical view only, so their cell delays are derated by 10%. The partition's own
timing views, which the top reads, exist at every corner and take the 5% derate.

The constraints leave clocks ideal. After clock tree synthesis you must set
``::clock_tree_built`` to 1 and source the SDC again before timing repair, because
the port delays then count from the mean clock arrival at the registers that face
the ports (``at_mean_arrival``).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - effect
   * - ``func``
     - 0
     - 0
     - reset synchronizers and clock gates work as in the system
   * - ``shift``
     - 1
     - 1
     - reset synchronizers are bypassed, clock gates are open, flops shift

Two switches serve the flow and are never set for sign-off.
``SDC_FREE_SCAN_ENABLE`` = 1 leaves ``scan_en`` free, so that the scan paths are
timed in the functional run and get hold repair. ``SDC_WITHOUT_DRIVERS`` = 1 leaves
out the input driving cells. Set it when you write the partition's timing views,
because ``write_timing_model`` would otherwise add the clock port's driver to every
arc.

Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The
budget is the delay outside the die, counted from the mean clock arrival at the
port registers. In shift mode every port has 40% of its 10 ns clock outside.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input (ps)
     - output (ps)
   * - enqueue lanes
     - ``enq*``
     - ``core_clk``
     - 550
     - 550
   * - refill lanes
     - ``dram*``
     - ``core_clk``
     - 625
     - 500
   * - departures
     - ``dep{p}_*``
     - ``port_clk{p}``
     - 1000
     - 1000
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 5000
     - 5000
   * - core reset, ``scan_en``, ``test_mode``, scan chains 0 to 7
     - 
     - ``core_clk``
     - 625
     - 625
   * - port resets, scan chains 8 to 15
     - 
     - ``port_clk{p}``
     - 1280
     - 1280
   * - APB reset, scan chain 16
     - 
     - ``apb_clk``
     - 5000
     - 5000

Partition ports
---------------

The top registers every partition port in the channel next to the partition. The
path outside the partition is then a flop's clock-to-output delay and a channel
wire of at most a few tens of micrometres. The partition leaves 40% of the period
outside on each side (500 ps of the core clock), which covers that path with room
for the top's hold buffers, and keeps 710 ps inside for the input flop's wire.

The departure port is the exception. The top registers it at the die's north
pins rather than beside the partition, so for a partition in the south row the
wire to that register crosses the whole north row. The partition counts 60% of
the port clock (1536 ps) as outside, which keeps 944 ps inside for the departure
flops and their wire to the pin and leaves the top about 1.5 ns for the route.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func input / output (ps)
     - shift input / output (ps)
   * - ``enq*``, ``grant*``, ``head*``, ``req_accept``, ``rsp*``, ``cfg*``,
       ``sched_enable``, ``stat_clear``, ``init_done``, ``core_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 500 / 500
     - 4000 / 4000
   * - ``dep_valid``, ``dep_data``, ``dep_credit``
     - ``port_clk``
     - 1536 / 1536
     - 4000 / 4000
   * - ``port_rst_n``, ``scan_in[1]``, ``scan_out[1]``
     - ``port_clk``
     - 1024 / 1024
     - 4000 / 4000

The same budgets stand as ``[[timing.port]]`` entries in
``signoff/port_sched.toml``, so that sign-off holds the SDC to them.

Exceptions
----------

No path inside one clock has an exception. The select loop is pipelined and
needs no multicycle path. Every exception below lies between clocks or starts at an
asynchronous reset pin. Each keeps a bound (``set_max_delay
-ignore_clock_latency``) and drops only the hold check, because clock groups and
full false paths would leave such a path untimed.

Asynchronous resets
~~~~~~~~~~~~~~~~~~~

``core_rst_n``, ``port_rst_n`` (``port_rst_n0`` .. ``port_rst_n7`` at the top) and
``apb_rst_n`` assert asynchronously. In ``func`` each pin reaches only the
asynchronous clear of a ``reset_sync`` instance, whose two flops release it on the
second edge of their own clock. The path from the pin is bounded by one period of
that clock, so the release reaches every synchronizer of a domain in the same or
the next cycle. The top's ``core_rst_n`` runs across the whole die to nine
synchronizers and is bounded by two core cycles (2500 ps). A two-flop release
already varies by one cycle, and the top returns the first refill credits only
after all eight partitions report ``init_done``, so the wider bound changes
nothing on release. On assertion it can delay the held-off pins by one cycle.
Removal has no meaning for such a pin and is not checked. In
``shift`` the synchronizers are bypassed and the tester drives the resets as
ordinary inputs, so no exception applies there.

Clock crossings
~~~~~~~~~~~~~~~

Every path between two clocks goes through a ``cdc_fifo`` or a ``sync_bit``. In a
``cdc_fifo`` the Gray-coded pointers and the four-phase reset handshake each cross
in a two-flop ``sync_bit``, and a FIFO word is read only after its write pointer has
passed the synchronizer. Paths between the two clocks are bounded by the shorter
period of the pair (1250 ps in ``func``, 10000 ps in ``shift``). This keeps the bits
of one Gray pointer within one cycle of each other at the reader, so that at most
one bit is in flight, and keeps the word's path shorter than the pointer's two
synchronizer cycles.

.. list-table::
   :header-rows: 1

   * - level
     - clocks
     - bound (ps)
     - what crosses
   * - partition
     - ``core_clk`` and ``port_clk``, both ways
     - 1250
     - departure FIFO (words, pointers, reset handshake)
   * - top
     - ``core_clk`` and ``apb_clk``, both ways
     - 1250
     - APB command and read-data FIFOs, synchronized APB reset, core readiness

Crossing list
~~~~~~~~~~~~~

Sign-off checks the structure of every crossing against the ``[[crossing]]``
entries in the configurations. Register names are those of the synthesized
netlist, in which a ``cdc_fifo`` pointer or flag register may take the name of
the synchronizer input it drives (``g_wr_gray_sync[*].u_sync.d``). If synthesis
names them differently, the entries must follow.

.. list-table::
   :header-rows: 1

   * - level
     - scheme
     - registers or pins
     - reason
   * - both
     - synchroniser
     - Gray pointers and the ``*_clear_want``, ``*_clear_req`` and
       ``*_clear_ack`` flags of every ``cdc_fifo``
     - each bit crosses in a two-flop ``sync_bit``
   * - both
     - qualified
     - FIFO words (``entry``)
     - read only after the write pointer has passed the synchronizer, and held
       until popped. Each FIFO side's reset changes only at an edge of its own
       clock (unless it asserts within one cycle of the previous release), so
       a reset stops the write pointer and the entry's clock gate at the same
       edge
   * - both
     - reset (``func``)
     - ``core_rst_n``, ``port_rst_n``, ``apb_rst_n``
     - each reaches only a ``reset_sync`` pair
   * - top
     - synchroniser
     - ``core_ready``, ``u_apb_reset.sync``
     - levels taken into the other clock by ``u_apb.u_core_ready_sync`` and
       ``u_apb.u_apb_reset_sync``
   * - top
     - other (``func``)
     - reset pins into ``u_port*.core_rst_n`` and ``u_port*.port_rst_n``
     - each partition synchronizes its own resets, and its own run checks them
   * - top
     - other (``shift``)
     - ``apb_rst_n``
     - ``test_mode`` bypasses the APB reset synchronizer, so the pin reaches the
       core-side ``sync_bit``, and the tester holds it steady while shifting

Running the constraints on an unbuilt tree
------------------------------------------

Source the SDC with ``::clock_tree_built`` set to 1 only on a database that has a
clock tree. On a synthesized or placed netlist the clock port's driving cell then
loads every register directly, and ``at_mean_arrival`` did not finish within
15 minutes on the partition. Before the tree is built, leave the variable unset, so
that the port delays count from the ideal clock.
