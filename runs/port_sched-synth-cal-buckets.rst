Partition synthesis and the calendar size
=========================================

The first synthesis of ``port_sched`` ran with ``CAL_BUCKETS`` = 256 on the
RTL as it first compiled, with the kit's five-round ABC delay script.

.. list-table::
   :header-rows: 1

   * - figure
     - kit ABC script, 256 buckets
     - own one-round script, 256 buckets
   * - cells
     - 85,481
     - 68,131
   * - logic cells without buffers and ties
     - 76,457
     - 59,830
   * - flops
     - 10,717
     - 10,747
   * - SLVT
     - 23.8%
     - 19.2%
   * - synthesis time
     - 1,008 s (917 s in ABC)
     - 127 s

The kit's script took 15 minutes in ABC, too long for CI, so the flow uses
its own one-round delay script (``flow/abc_speed.script``), which gave fewer
cells at about the same estimated delay.

The count is about three times the planned 22,000 cells. By unit, the flops
are the per-flow slot state (4,096: a pending bit per slot, a parked flag and
the parked slot for each of 1,024 flows), the four descriptor-bank write
queues (2,408), the departure FIFO (832) and the release queue (792); the
calendar bitmap is 256. The slot state and its read and write ports, and the
forwarding write queues, make most of the gap. The calendar accounts for
about 10,000 generic cells at 256 buckets, so ``CAL_BUCKETS`` = 128 is the
setting that comes nearest the plan, and it is the default from commit
73b735c on. The measured rates are the same at 128 and 256 buckets (unit
bench: one flow per bucket 1.000 of slots, sustained workload 0.986 to 0.993).

No logic was added or removed to move the count. The sign-off size check
allows 1.5 times the locked 44,000 cells, that is 66,000 logic cells; the
partition at 128 buckets with one clock gate per queue structure synthesizes
to 63,873 logic cells (``build/port_sched/synth_counts.txt``), within it.

The top synthesized to 43,236 logic cells (13,463 flops, mostly the pending
queues and response pools of the eight head slices and four refill lanes),
over the 42,000 that 1.5 times its locked 28,000 cells allows. This miss is
listed in ``signoff/pending``.
