Top run 17
==========

Run 17 takes the top of the current RTL to the route stage's fill, to
see where the top stands before its own layout work. It ran by ``make`` at
commit c882659 in a separate checkout, on 4 threads, beside partition
runs 19 and 20. The partition views came from partition run 19's
clock-tree stage (``make abstract-port_sched ABSTRACT_SOURCE=clock_tree``),
so the partitions' clock latency is the early estimate. The top's RTL is
the same as at commit 2cf3fdd, since the later changes are inside the
partition.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 57 s, 8 s, 221 s
     - 65,291 logic cells, 16,767 flops, 37,475 um2 with macros and blocks
   * - global placement, placement
     - 1,279 s, 1,737 s
     - setup -30.35 ps after repair (placement estimate); 247,341 um2
       design area at 75% as the placer reports it
   * - clock build, clock tree
     - 96 s, 857 s
     - core_clk flops from 250.1 ps (partition pins) to 617.5 ps, mean
       528.5 ps; setup -126.10 ps before repair, -53.64 ps after
   * - global route stage
     - 133 s
     - setup -4.04 ps after repair (placement estimate)
   * - route stage to fill (``ROUTE_STOP_AT_FILL=1``)
     - 528 s
     - hold -297.29 ps before repair; functional hold repair 4,972
       buffers, stopped at -94.94 ps (RSZ-0064); shift mode 227 buffers;
       global route 0 tracks of overflow; setup -97.20 ps (TNS -3.38 ns)
       and hold -51.63 ps on the global-route parasitics

Of the 93 failing setup endpoints on the global-route parasitics
(OpenSTA on ``fill.odb``, run by hand), 44 are the DRAM request outputs of
lane 0 (``dram_req0_data``), 32 the refill lanes' response, decision and
report registers, and 13 the head slices' forwarded descriptors. The worst
path runs from a ``dram_req0_data`` register in
the center column's south zone to its port, through weak buffers that each
drive 20 to 25 fF of wire:

.. code-block:: text

   747.7  dram_req0_data[18]$_DFFE_PP_/CLK
   921.1  .../QN (SDFHx1_ASAP7_75t_R)          13.3 fF, slew 210 ps
  1116.9  place20566/Y (BUFx3_ASAP7_75t_L)
  1542.0  output23741/Y (BUFx4_ASAP7_75t_R)
  1543.0  dram_req0_data[18] (out)            arrival
  1446.3                                      required (500 ps output budget)
   -96.7  slack

The functional hold repair stops at the refill lanes' response registers,
which sit on late branches of the tree (up to 617 ps against the mean of
528 ps), so a response input with its 0 ps minimum delay reaches them
almost 300 ps early. Neither finding was worked on in this run. The
detailed route was not started.

.. image:: suwannee_tm_run17_place.png

The placed top (``place.png`` of the placement stage).
