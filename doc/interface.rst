Suwannee-TM interface
=====================

``suwannee_tm`` is the fair-queuing scheduler and head-cell cache of one
traffic-manager slice. It takes cell descriptors for 8,192 flows on four
enqueue lanes, keeps the two oldest descriptors of every flow on chip, asks
the buffer manager for the next ones over four refill lanes, and sends each
port's departures to its MAC on eight credited departure ports. Weights,
enables and error counters are reached over APB.

This document gives everything that can be seen at the top's ports, so that
you can verify the block from its pins. The algorithm, the clocks, the
resets and the sizes that follow from them are in the Suwannee-TM
specification. Bits are numbered from 0, the least significant bit. Every
top output is driven by a flop. Every top input is registered before it is
used, except ``dram_req{i}_ready``. In the cycle it arrives, it loads the
request output register and its one-entry skid register, so that a taken
request is never offered twice. Every other use of it is registered first.

Flows and cells
---------------

A flow is named by a 13-bit number. Its upper three bits are the port
(0 to 7) and its lower ten bits are the local flow within that port. Every
port has its own 1,024 flows, and the departure port only carries the local
flow.

A cell is described by a 38-bit descriptor. The block copies every field
unchanged from the enqueue word (or from the refill response) to the
departure word, including the flags, which it does not interpret.

.. list-table:: Cell descriptor (38 bits)
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - content
   * - [27:0]
     - address
     - DRAM cell address
   * - [34:28]
     - length
     - cell length in bytes minus one (a value of 0 to 127 means 1 to 128 bytes)
   * - [35]
     - sop
     - start of packet
   * - [36]
     - eop
     - end of packet
   * - [37]
     - mark
     - congestion mark

The cells of one flow leave in the order they were enqueued, each exactly
once, unless a reset removes them (see `Ports during reset`_). The block
schedules by the length field, so L in the specification's formulas is
length plus one.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``port_clk0`` .. ``port_clk7``
     - in
     - departure port clocks, 2.56 ns each, asynchronous to each other and to every other clock
   * - ``port_rst_n0`` .. ``port_rst_n7``
     - in
     - port resets, active low, one per port clock
   * - ``apb_clk``
     - in
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - APB reset, active low
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan mode, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - scan chain inputs
   * - ``scan_out[16:0]``
     - out
     - scan chain outputs

Every reset is asynchronous at its pin and released inside the block through
its own two-flop synchronizer. The minimum length of each reset, what each
one does alone and the init time are given in the specification, section
Resets. The scan chains are listed in the specification, section Scan. In
functional mode you must hold ``scan_en`` and ``test_mode`` at 0.

Enqueue lanes
-------------

There are four enqueue lanes, i = 0 to 3, on ``core_clk``. Lane i carries
the flows of ports 2i and 2i+1 and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``enq{i}_valid``
     - in
     - a word is offered
   * - ``enq{i}_data[63:0]``
     - in
     - enqueue word
   * - ``enq{i}_ready``
     - out
     - the lane takes a word in this cycle if one is offered

.. list-table:: Enqueue word (64 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [12:0]
     - flow: port in [12:10], local flow in [9:0]
   * - [50:13]
     - cell descriptor (address in [40:13], length in [47:41], sop [48], eop [49], mark [50])
   * - [63:51]
     - reserved, must be zero

A word is taken in every cycle in which ``enq{i}_valid`` and
``enq{i}_ready`` are both 1. ``enq{i}_ready`` may fall in any cycle (a
pending queue is full, or the partition is busy) and it does not depend on
``enq{i}_valid`` in the same cycle. A lane takes at most one word per cycle.
You may change or withdraw an offered word in any cycle in which it is not
taken.

An enqueue tells the block that the cell is already stored and linked at the
tail of its flow's list in the buffer manager. If the flow then holds one or
two cells, the descriptor is cached in the head-cell bank. If it holds more,
the descriptor is discarded and the cell is brought in later by a refill
request.

Two faults in an enqueue word are counted:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - fault
     - counter
     - what happens to the word
   * - a reserved bit is 1
     - ``ENQ_RSVD_ERR``
     - processed normally
   * - port [12:10] is neither 2i nor 2i+1 on lane i
     - ``ENQ_PORT_ERR``
     - dropped

Both checks are made on every word that is taken, so a word with both faults
increments both counters and is dropped.

Refill lanes
------------

There are four refill lanes, i = 0 to 3, on ``core_clk``. Lane i serves the
same two ports as enqueue lane i. Each lane has a request channel with a
valid and ready handshake and a response channel with credits.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``dram_req{i}_valid``
     - out
     - a refill request is offered
   * - ``dram_req{i}_data[39:0]``
     - out
     - refill request word
   * - ``dram_req{i}_ready``
     - in
     - the buffer manager takes the request in this cycle
   * - ``dram_rsp{i}_valid``
     - in
     - a refill response is present in this cycle
   * - ``dram_rsp{i}_data[55:0]``
     - in
     - refill response word
   * - ``dram_rsp{i}_credit``
     - out
     - one response credit is returned in each cycle in which this is 1

Refill requests
~~~~~~~~~~~~~~~

A departure whose flow still holds at least two more cells (the flow held
three or more cells at grant) frees a head-cell slot and asks for the next
uncached cell. The request names the departing cell, and the buffer manager
returns the cell two links after it in the flow's list.

.. list-table:: Refill request word (40 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [0]
     - port of the pair: 0 for port 2i, 1 for port 2i+1
   * - [10:1]
     - local flow
   * - [11]
     - head-cell slot freed by the departure
   * - [39:12]
     - DRAM address of the departing cell

A request is taken in a cycle in which ``dram_req{i}_valid`` and
``dram_req{i}_ready`` are both 1. Once ``dram_req{i}_valid`` is 1, it stays 1
and the word stays unchanged until the request is taken. The requests of one
port leave in grant order. The two ports of a lane share the channel in
turn, so the order between them is free. A port never has more than eight
requests that were granted and not yet taken, so the block grants no
departure that would ask for a ninth. Requests are never dropped, however
long ``dram_req{i}_ready`` stays 0.

The buffer manager's side of a request has three rules, and the block is
correct only if it keeps them:

* The buffer manager resolves the two-link walk when it takes the request. A
  later change to the links of the named cell or the cell after it does not
  change the answer.
* It frees no cell that an accepted request still needs until that request
  is answered.
* It answers every accepted request exactly once.

The block only asks when the flow holds the cell two links after the named
one, so the walk always ends on a cell of the same flow. A departure that
asked for a refill does not leave its departure port before its request has
been taken (see `Refill request and departure release`_), so the named cell
cannot have been sent and freed while the request waits.

Refill responses and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Refill response word (56 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [0]
     - port of the pair, echoed from the request
   * - [10:1]
     - local flow, echoed
   * - [11]
     - slot, echoed
   * - [49:12]
     - cell descriptor (address in [39:12], length in [46:40], sop [47], eop [48], mark [49])
   * - [55:50]
     - check field

Check bit j (response bit 50+j, j = 0 to 5) is the XOR of every bit k of
[49:0] for which k mod 6 equals j. For example, a response whose bits [49:0]
are all zero except bit 7 has check field 000010 (bit 51 set).

Each lane has sixteen response credits (RSP_CREDITS). Each cycle with
``dram_rsp{i}_valid`` = 1 delivers one response and uses one credit. The
buffer manager may send a response in any cycle in which it holds a credit,
and it may answer accepted requests in any order. ``dram_rsp{i}_credit`` = 1
for one cycle returns one credit, and it may stay 1 for several cycles in a
row to return several. The block returns one credit for every response it
has finished with, whatever the outcome of that response.

A response taken on ``dram_rsp{i}`` is reported to its partition on
``rsp_*`` 2 core cycles later and decided 2 cycles after that.

After a core reset the buffer manager holds no credits. When every partition
has finished its init sweep, the block pulses ``dram_rsp{i}_credit`` for
sixteen cycles on every lane, which hands over all the credits. The buffer
manager shares ``core_rst_n``, so a core reset clears its credits and its
accepted requests together with the block's state.

Two faults in a response are counted:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - fault
     - counter
     - what happens to the response
   * - the check field does not match
     - ``RSP_CHECK_ERR``
     - processed normally
   * - the named slot of the flow is not waiting for a refill
     - ``RSP_UNEXP_ERR``
     - dropped, head-cell bank not written, credit returned

A response with both faults increments both counters and is dropped.

Departure ports
---------------

There are eight departure ports, p = 0 to 7. Port p is clocked by
``port_clk{p}`` and carries the departures of port p in the order in which
they were granted.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``dep{p}_valid``
     - out
     - one departure word in this cycle
   * - ``dep{p}_data[47:0]``
     - out
     - departure word, meaningful only while ``dep{p}_valid`` is 1
   * - ``dep{p}_credit``
     - in
     - one credit is returned in each cycle in which this is 1

.. list-table:: Departure word (48 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [9:0]
     - local flow
   * - [47:10]
     - cell descriptor (address in [37:10], length in [44:38], sop [45], eop [46], mark [47])

Each cycle with ``dep{p}_valid`` = 1 sends one word, and there is no ready.
The port holds eight credits (DEP_CREDITS) after a port reset, spends one per
word and sends only while it holds one. The MAC must have an eight-entry
buffer, share ``port_rst_n{p}`` and return one credit for every word it has
drained from that buffer. It must never return more credits than it has
received words since its last reset. At one credit returned per
``port_clk{p}`` cycle the port sends one word per cycle, 390.625 M cells/s.

Descriptors reach the port exactly as they were enqueued or returned by the
refill, flags included. A cell read from a head-cell bank with a parity
error still leaves and is counted in ``PARITY_ERR``.

APB
---

The APB slave is on ``apb_clk``. It follows the AMBA APB protocol with
``pready`` and ``pslverr``, a 12-bit byte address and 32-bit data.
Registers are decoded by word address, and ``apb_paddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``apb_psel``
     - in
     - select
   * - ``apb_penable``
     - in
     - access phase
   * - ``apb_pwrite``
     - in
     - 1 for a write
   * - ``apb_paddr[11:0]``
     - in
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid in the cycle ``apb_pready`` is 1
   * - ``apb_pready``
     - out
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - the access failed, valid in the cycle ``apb_pready`` is 1

The block registers the APB inputs, so every access has wait states and
you must wait for ``apb_pready``. An access refused when it starts ends in
the third cycle of its access phase. An access already waiting when a core
reset asserts ends with ``apb_pslverr`` = 1 once the APB side has learnt of
the reset, unless its answer has already crossed. Every register except
``FIFO_DROP`` is held on the core side. A write is passed to the core through
a command FIFO and completes as soon as it is queued, so it is posted. A read
is passed the same way and completes when its data has crossed back, and a
read of ``FLOW_WINV`` or ``PORT_STAT`` also waits for the partition's answer. Commands are carried out in the order in
which they were issued, so a read that follows a write returns the written
value, and a read of a counter that follows a clear returns the count since
the clear.

An access to an unmapped address completes with ``apb_pslverr`` = 1 and, for
a read, ``apb_prdata`` = 0. While the core is in reset or in its init sweep,
every access, whatever its address, completes with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0, and a write has no effect.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5354_4D01
     - block identifier
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0x0000_00FF
     - [7:0] port p grants departures while bit p is 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] the core is out of reset and its init sweep is done
   * - 0x00C
     - ``FLOW_SEL``
     - RW
     - 0
     - [12:0] flow reached through ``FLOW_WINV``, and through ``PORT_STAT`` (port [12:10], statistic [1:0])
   * - 0x010
     - ``FLOW_WINV``
     - RW
     - see text
     - [11:0] inverse weight of flow ``FLOW_SEL``
   * - 0x014
     - ``PORT_STAT``
     - RO
     - 0
     - statistic ``FLOW_SEL[1:0]`` of port ``FLOW_SEL[12:10]``
   * - 0x020
     - ``ENQ_RSVD_ERR``
     - RO, write clears
     - 0
     - [15:0] enqueue words with a reserved bit set
   * - 0x024
     - ``ENQ_PORT_ERR``
     - RO, write clears
     - 0
     - [15:0] enqueue words for a port not on their lane
   * - 0x028
     - ``RSP_CHECK_ERR``
     - RO, write clears
     - 0
     - [15:0] refill responses with a bad check field
   * - 0x02C
     - ``RSP_UNEXP_ERR``
     - RO, write clears
     - 0
     - [15:0] refill responses for a slot not waiting for a refill
   * - 0x030
     - ``PARITY_ERR``
     - RO, write clears
     - 0
     - [15:0] head-cell bank reads with a parity error
   * - 0x034
     - ``FIFO_DROP``
     - RO, write clears
     - 0
     - [15:0] commands, writes and reads, that a core reset flushed from the APB command FIFO

Bits that the table does not name read 0, and writing them has no effect.
Every other address in 0x000 to 0xFFF is unmapped. A write to ``ID``,
``STATUS`` or ``PORT_STAT`` is ignored and completes without error.

``PORT_ENABLE``
   A port whose bit is 0 grants nothing, and its enqueues are still taken.
   Departures granted before the write still leave. The bit takes effect a
   few core cycles after the write completes.

``FLOW_WINV``
   Per-flow inverse weights are flow state, not registers. A write sends the
   value to flow ``FLOW_SEL`` of its port, and a read returns the flow's
   current value. The init sweep after a core reset sets every flow to 0x100,
   and nothing else resets them. The value scales the flow's tag increment
   (see the specification, section Fair queuing). An inverse weight of 0
   gives the flow a zero increment, so it is served whenever its bucket is
   and stands outside the fairness bound. Backlogged flows of inverse weight
   0 can take every grant of their port.

``PORT_STAT``
   Statistic 0 is the number of grants of the port since the last clear.
   It is 32 bits wide and wraps, and so is statistic 1. Statistic 1 counts
   the words that a port reset removed from the departure FIFO and from the
   partition's output register. The word in the top's output register, if
   valid, is lost uncounted. Statistics 2 and 3 read 0. The statistics are
   cleared by a core reset and by an APB reset. A grant in the cycle in which
   a clear takes effect may be counted before or after it.

Error counters
   Each counter is 16 bits wide and saturates at 0xFFFF. Any write to a
   counter clears it, whatever the data. An event that occurs while the
   clear is on its way to the core may be counted before or after the clear,
   and a clear wins over an event counted in the same cycle. An event is
   counted in time for every read that starts 8 ``apb_clk`` cycles or more
   after the transfer that caused it.

Ports during reset
------------------

While any logic behind a port is in reset, that port accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - interface
     - held off by
     - pins while held off
   * - enqueue lane i
     - core reset, init sweep
     - ``enq{i}_ready`` = 0
   * - refill requests i
     - core reset
     - ``dram_req{i}_valid`` = 0
   * - refill responses i
     - core reset
     - no credit returned, and the buffer manager holds none
   * - departure port p
     - core reset, reset of port p
     - ``dep{p}_valid`` = 0
   * - APB
     - APB reset
     - ``apb_pready`` = 0
   * - APB
     - core reset, init sweep
     - every access ends with ``apb_pslverr`` = 1

A pin on ``core_clk`` reaches its held value by the fourth ``core_clk`` edge
after ``core_rst_n`` is asserted, because the pin can reach its synchronizers
up to two core cycles late and the synchronized core reset passes one more
register in front of each unit of the top. A pin on a port clock or
on ``apb_clk`` reaches its held value by the second edge of that clock after
its reset pin is asserted. A pin on the far side of a
two-clock FIFO learns of the reset through a synchronizer. After a core
reset is asserted, a departure port can still send words that were granted
before it for up to 2 ``core_clk`` cycles and 5 ``port_clk{p}`` cycles, and
these are ordinary departures. The APB side learns of a core reset within
4 ``apb_clk`` cycles.

Every held-off pin stays at its value until the reset has been released
through the synchronizers of every domain involved and each two-clock FIFO
on the port's path has finished its reset handshake. That takes about 9
cycles of the reset's own clock and 8 of the far side's clock (estimate). A
transfer offered in the first cycle after a reset ends is therefore held
off, and goes through once the port is ready again.

For a departure port the hold-off is exact. As the MAC samples it,
``dep{p}_valid`` is 0 at the first nine rising edges of ``port_clk{p}`` after
``port_rst_n{p}`` rises, and the first word can be sampled at the tenth. The
count holds at the rated clock periods.

A core reset ends all traffic. Every flow is empty afterwards, and every
cell that was enqueued before it, cached or in the buffer manager, and every
departure still inside the block is gone. Words in a MAC's buffer are not
affected by a core reset, and their credits still return.

A reset of port p alone clears the port's credit count to eight and flushes
its departure FIFO. The words lost are the departures of port p that had
entered the FIFO and not yet left the block, a run of consecutive departures
in the port's grant order, and the MAC loses the words in its own buffer.
Statistic 1 of the port's ``PORT_STAT`` counts the words that a port reset
removed from the departure FIFO and from the partition's output register.
The word in the top's output register, if valid, is lost uncounted. Every
other cell of the port leaves as usual, in order. Departures granted during
the reset wait in front of the FIFO, and the port stops granting while that
queue is full. The block does not report which cells a port reset removed,
so the buffer manager must recover their buffers by its own means.

An APB reset alone returns every register to its reset value, the core-side
ones included, and clears both ports' statistics. Flow weights, flow state
and traffic are not affected. An access that was in progress is abandoned,
and a posted write that had not yet reached the core may be lost.

A core reset flushes the APB crossing FIFOs. ``FIFO_DROP`` counts the
commands, writes and reads, that a core reset flushes from the APB command
FIFO.

Requests that meet
------------------

The following cases are the places where two requests reach one flow, one
head-cell slot or one resource. For each, this section gives the outcome, or
states that the order is free and which outcomes you must accept.

Enqueue and departure of one flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enqueue can reach a flow at any point between its grant and its
reinsertion. The partition applies the two in one order, and the enqueue is
never lost. The outcome is one of these:

* The flow held one cell (cached). In either order the new cell is cached
  in the slot that the departing cell does not use. If the departure is
  applied first, the flow goes idle and the enqueue activates it again.
* The flow held two cells (both cached). If the enqueue is applied first,
  the flow holds three cells at grant, the new cell is not cached and the
  departure sends a refill request for it. If the departure is applied
  first, the new cell is cached straight into the freed slot and no refill
  request is sent. Both are correct, and your buffer manager model must
  accept either.
* The flow held three or more cells. The new cell is never cached, and the
  refill decision does not depend on the order.

The departure's tag and the cell order are the same in every case.

Fill and departure of one head-cell slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is filled by an enqueue or by a refill response and emptied by a
departure. A slot is never filled while it holds a cell that has not been
read for its departure, and it is never granted before its fill has been
decided. The head-cell bank handles the read of a departure and a later
fill of the same slot in the order of the partition's decisions, and a read
that follows a queued fill gets the filled value. The departure therefore
always carries the cell that its grant named, and no fill is lost.

Refill response and enqueue of one flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response and an enqueue of one flow never target the same slot. The cell
that a refill brings in is already counted in the flow, and an enqueue
caches its cell only into a slot that no counted cell holds or waits for.
Their order is free. If the
flow was parked waiting for the response, an enqueue does not insert it
again, and the response does.

Two responses of one flow
~~~~~~~~~~~~~~~~~~~~~~~~~

A flow can have two refills outstanding, one per slot. They can be answered
in either order. Cells still leave in flow order, because the order of the
slots is kept in the flow state and not in the order of arrival.

Refill request and departure release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A departure that asked for a refill is not pushed into its port's departure
FIFO before its refill request has been taken on the refill lane. The
departures of a port pass this point in grant order, so a request held by
``dram_req{i}_ready`` = 0 also holds back every later departure of that
port. You can check the rule at the pins: when a word leaves on
``dep{p}_data``, every refill request that named its cell address has been
taken. The same rule keeps the buffer manager from freeing the named cell
before it resolves the walk.

Weight write while the flow is in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight write is carried out by the partition like an enqueue. If the flow
is between grant and reinsertion, the new value is merged into the in-flight
state and is not overwritten by the reinsertion. A departure granted before
the write reaches the partition may use either value. Every departure
granted after a read of ``FLOW_WINV`` has returned the new value uses it.

APB access during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

During an APB reset ``apb_pready`` stays 0, and an access started then waits
until the APB side is out of reset. During a core reset or the init sweep
every access ends with ``apb_pslverr`` = 1. The APB side learns of a core
reset and of the end of the init sweep through synchronizers. An access
that starts within four ``apb_clk`` cycles of either event may see either
outcome.

Enqueues and responses of different flows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests for different flows do not interact except through shared queues,
which delay them and do not change their outcome. The order in which the
two ports of a lane are served is free.

Partition interface
-------------------

Each port is scheduled by its own partition, ``port_sched``, placed as
``u_port0`` to ``u_port7``. The partition keeps the flow state and the
calendar, and the top keeps the descriptors. The top sees the partition
through the ports below. Every partition output is a flop and every input is
registered inside the partition. The top also puts a boundary register on
both directions in the channel beside the partition, so a signal takes two
cycles from a flop on one side to a flop on the other.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 
     - core clock and reset, synchronized inside the partition
   * - ``port_clk``, ``port_rst_n``
     - in
     - 
     - port clock and reset, synchronized inside the partition
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 
     - chain 0 on ``core_clk``, chain 1 on ``port_clk``
   * - ``enq_valid``, ``enq_flow[9:0]``
     - in
     - core
     - one enqueue of a local flow
   * - ``enq_ready``
     - out
     - core
     - the partition takes enqueues
   * - ``enq_dec_valid``, ``enq_dec_cache``, ``enq_dec_slot``
     - out
     - core
     - decision for one enqueue: cache the pending descriptor in ``enq_dec_slot``, or drop it
   * - ``grant_valid``, ``grant_flow[9:0]``, ``grant_slot``
     - out
     - core
     - a departure of the cell in head-cell slot {flow, slot}
   * - ``grant_refill``
     - out
     - core
     - the departure asks for a refill into the freed slot
   * - ``head_valid``, ``head_desc[37:0]``
     - in
     - core
     - the descriptor read for a grant
   * - ``req_accept``
     - in
     - core
     - one refill request of this port has been taken
   * - ``rsp_valid``, ``rsp_flow[9:0]``, ``rsp_slot``
     - in
     - core
     - one refill response of this port
   * - ``rsp_dec_valid``, ``rsp_dec_accept``
     - out
     - core
     - decision for one response: write it (accept = 1) or drop it
   * - ``cfg_valid``, ``cfg_op[1:0]``, ``cfg_flow[9:0]``, ``cfg_wdata[11:0]``
     - in
     - core
     - one configuration command
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - core
     - completion of a command, with read data
   * - ``sched_enable``
     - in
     - core
     - level, grants are allowed while 1
   * - ``stat_clear``
     - in
     - core
     - pulse, clears the statistics
   * - ``init_done``
     - out
     - core
     - the init sweep has finished
   * - ``dep_valid``, ``dep_data[47:0]``
     - out
     - port
     - departure word, as at the top's departure port
   * - ``dep_credit``
     - in
     - port
     - one credit returned

The partition has one parameter, ``CAL_BUCKETS``, the number of calendar
buckets (128, 192 or 256). The top instantiates it with the default value.

Enqueue
   The partition must take every enqueue that the top sends up to three
   cycles after it lowers ``enq_ready``, because the boundary registers
   delay the signal in both directions. It answers each enqueue with one
   decision, in enqueue order. The top holds each descriptor in a per-port
   pending queue until its decision, then writes it into the head-cell bank
   at {flow, slot} or drops it.

Grant
   The partition grants at most one departure per slot (two core cycles).
   The top reads {flow, slot} from the head-cell bank and returns the
   descriptor on ``head_desc`` in grant order. When ``grant_refill`` is 1,
   the top also builds a refill request from the read cell's address and the
   freed slot. While eight of its refill grants have not been answered by
   ``req_accept``, the partition grants no departure that would ask for a
   refill, so the top's request queue (eight per port) never overflows.
   The partition holds each departure in a release queue, in grant order,
   and pushes it into the departure FIFO once it has its
   descriptor and, if it asked for a refill, once ``req_accept`` has
   reported the request taken. The top pulses ``req_accept`` once for every
   request of the port taken on the refill lane.

Response
   The top reports each response of the port on ``rsp_*``, at most one per
   cycle. The partition answers each one, in order, with accept = 1 if the
   slot was waiting for a refill. It then marks the slot arrived and, if the
   flow was parked on that slot, inserts the flow. The top writes accepted
   responses into the head-cell bank, counts rejected ones in
   ``RSP_UNEXP_ERR``, and returns the credit in both cases.

Configuration
   One command is outstanding at a time, and each ends with one
   ``cfg_rvalid`` pulse. Weight writes pass the descriptor arbiter like
   enqueues and merge into an in-flight entry of the same flow.

   .. list-table::
      :header-rows: 1
      :widths: 10 30 60

      * - op
        - command
        - ``cfg_rdata``
      * - 0
        - write inverse weight ``cfg_wdata[11:0]`` of ``cfg_flow``
        - 0
      * - 1
        - read inverse weight of ``cfg_flow``
        - [11:0] inverse weight
      * - 2
        - read statistic ``cfg_flow[1:0]``
        - 0: grant count, 1: words removed by port resets from the departure FIFO and the output register, 2 and 3: 0
      * - 3
        - no operation
        - 0

   A statistics read in the cycle of ``stat_clear`` may return the count
   before the clear.

Departure
   ``dep_valid``, ``dep_data`` and ``dep_credit`` behave as the top's
   departure port, one ``port_clk`` register earlier in each direction, so
   that the first word after ``port_rst_n`` rises can be sampled at the ninth
   edge. The credit counter and the read side of the departure FIFO are on
   ``port_clk``.

The latencies below are counted in ``core_clk`` cycles at the partition's
ports. The head latency k is a requirement on the top, because the 12-cycle
reinsertion bound holds only for k of 6 or less.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - from
     - to
     - cycles
   * - ``enq_valid``
     - ``enq_dec_valid``
     - 4 at least, more when the descriptor banks are busy
   * - ``grant_valid``
     - ``head_valid`` (k, the top's head latency)
     - 6 at most, 3 in the top as built
   * - ``rsp_valid``
     - ``rsp_dec_valid``
     - exactly 2
   * - ``cfg_valid``, op 0 or 1
     - ``cfg_rvalid``
     - 4 at least
   * - ``cfg_valid``, op 2 or 3
     - ``cfg_rvalid``
     - exactly 2
   * - release of ``core_rst_n`` at the pin
     - ``init_done``
     - 260 (synchronizer 2, sweep 256, 2 more)

The decision for an enqueue always comes out before any grant that reads
the enqueued cell, so the top has written the cell, or holds it in its
write queue, when the grant arrives. ``stat_clear`` or a core reset clears
both statistics.
