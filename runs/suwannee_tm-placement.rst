Top placement runs
==================

The top ran through synthesis (``port_sched`` as a black box), floorplan,
grid, global placement and detailed placement, with the partition read as
its abstract and its Liberty views written from the placed partition. Those
views carry ideal clocks and placement parasitics, so every top figure here
is an estimate.

Run 1
-----

The die came out at 816.5 x 408.2 um (2:1), with eight partitions of
136.5 x 187.9 um in two rows and a centre column of 205.6 um for the eight
head banks in mirrored pairs. Global placement read WNS -1,910 ps, all of it
on scan-port wires: chains had been cut into consecutive pieces with the
partition chain appended last, so scan_in[2] ran to a flop at the east edge
and scan_out[12..15] came back across the die.

Run 2
-----

Chains now run out and back from their ports, with each partition's chain
inserted where the chain passes the partition's pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - placed WNS / TNS
     - -118.1 ps / -2.34 ns
     - -42.9 ps / -1.43 ns
   * - worst path
     - scan_in[2] to an SI pin at the east edge
     - refill-lane flow lookup to a head slice's forwarded descriptor
   * - hold WNS, not repaired
     - -8.70 ps
     - -8.70 ps
   * - design area, utilization
     - 238,657 um2, 74%
     - 241,387 um2, 75%

Two paths remain for the RTL: ``dram_req{i}_ready`` is used in the cycle it
arrives (one gate level, stated in the interface document), and
``core_rst_n`` runs unregistered from the west edge to all eight partitions
under a two-cycle maximum delay.

Run 3
-----

Run 3 (die 799 x 400 um from the smaller partition abstract) ended at WNS
-94.2 ps, TNS -4.33 ns. Its worst path starts at the ``dram_req0_ready`` pin:
about 400 ps of wire from the east edge to the centre column, then a few
gates into the enable of ``dram_req0_data[1]``. Global placement and repair
took 1,386 s and 1,641 s because the run shared the machine with a CI dry
run. The fix belongs in the RTL: register ``dram_req{i}_ready`` and give the
request register a skid entry, or place the request registers at the east
edge.

The final run at the commit that the README names is recorded in
``runs/index.rst``.
