Testbench runs during integration
=================================

The top-level bench was written from the interface document and the
specification, and ran against each RTL drop. Reports of RTL faults led to
these changes.

.. list-table::
   :header-rows: 1

   * - fault seen at the pins
     - cause
     - change
   * - every port departed 174 M cells/s
     - four response credits against a ten-cycle credit loop
     - 16 response credits per DRAM lane
   * - outputs one edge late after core reset
     - synchronized reset reaches output flops on the second edge
     - interface states the second edge
   * - byte addresses inside a register failed
     - paddr[1:0] decoded
     - paddr[1:0] ignored
   * - request-queue overflow assertion with dram_req_ready low
     - no cap on refill grants awaiting acceptance
     - at most 8 per port, request queue of 16 per lane
   * - a flow with twice the weight got an equal share
     - V passed an in-flight flow's tag and the flow restarted at V
     - lag window; the lagging flow keeps its tag and goes to the head of V's bucket
   * - enqueue lanes refused 8 to 25% of words under the sustained workload
     - an old tail read from the bucket macro blocked enqueue reads on all four banks
     - block only its own bank
   * - 1,400 core cycles/s in simulation
     - one clock gate per queue entry
     - one clock gate per queue structure

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passing
     - sustained workload, lowest port
   * - first drop
     - 2 of 10
     - 174 M cells/s
   * - top with 16 credits
     - 6 of 10
     - 390.6 M cells/s, backlog falling
   * - commit 73b735c
     - 9 of 10
     - 390.625 M cells/s, backlog held

The run still failing at 73b735c is test=order: the fairness bound is
exceeded by about 5% between flows of random cell lengths. A flow cannot be
granted again until it is reinserted, 10 to 12 cycles after its grant, so a
flow with short cells falls behind its tag; the bound in the specification
has no term for this. It is listed in ``signoff/pending``.
