Model runs
==========

``make model`` ran at commit a0fb706 and passed in 55 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - head-cell cache protocol (Murphi)
     - one port, two flows, one response credit, flow 0 up to four cells, flow 1 up to two
     - 139,712
     - 10 s
     - no error; two refills outstanding, a parked flow, a response after the second departure and out-of-order responses all reached
   * - grant-to-reinsertion pipeline (Murphi)
     - three flows in one bank, one bucket, up to three enqueues and one weight write
     - 169,350
     - 20 s
     - no error; every coverage point hit
   * - slot-level performance model
     - one partition, two seeds
     - n/a
     - 19 s
     - sustained workload 390.6 M cells/s, one flow per bucket 390.6, one bank with enqueues 268

Cut-downs: a 3+3-cell cache model passed in 13 minutes and a 4+4-cell one did
not finish in 15, so the committed model keeps flow 1 at two cells. The
pipeline model leaves out tags, V, prefetch and the bucket macro.

Each model was seen to fail on a planted fault in a scratch copy: releasing
a departure before its refill request is accepted ("refill request names a
freed or reused cell"), unparking a flow on the wrong slot, ignoring credits,
dropping the in-flight enqueue merge, dropping the weight merge, dropping
write-queue forwarding, dropping the successor register, and a head latency
of seven cycles (reinsertion past 12 cycles).

The performance model first failed at 145.5 M cells/s with four response
credits per lane, because the credit loop is about ten core cycles. The
credit count became 16. The model did not show the enqueue-read starvation
that the bench found later (see bench-integration.rst), because it lets an
enqueue read use any free bank cycle; the RTL had blocked enqueue reads on
every bank while an old tail came from the bucket macro.
