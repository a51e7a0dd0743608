Offset table, partition run 9
=============================

Written by ``make offset-table-port_sched`` (``scripts/checks/offset_table.tcl``)
from the routed database of run 9 and its extracted parasitics, SS corner,
functional mode. This excerpt keeps the SRAM rows; the 81 select-loop
registers, which carry no planned offset, are summed up below. Setup and
hold "in" are the worst slacks of paths ending at the element, "out" of
paths starting from it.

Each arrival is the mean of the early and late arrival of the rising clock edge.
Offsets are taken against the mean arrival of the flops of the same clock (``core_clk`` 266.9 ps over 10487 flops).

.. list-table::
   :header-rows: 1

   * - clock pin
     - kind
     - arrival (ps)
     - offset (ps)
     - plan (ps)
     - setup in (ps)
     - hold in (ps)
     - setup out (ps)
     - hold out (ps)
   * - ``u_bucket.u_macro/clk``
     - SRAM
     - 233.4
     - -33.5
     - -40
     - 177.3
     - 147.6
     - -47.3
     - 137.6
   * - ``u_desc0.u_macro/clk``
     - SRAM
     - 258.2
     - -8.7
     - -40
     - -70.4
     - 122.5
     - 54.8
     - 347.1
   * - ``u_desc1.u_macro/clk``
     - SRAM
     - 207.8
     - -59.1
     - -40
     - -104.3
     - 163.3
     - 131.5
     - 286.3
   * - ``u_desc2.u_macro/clk``
     - SRAM
     - 220.2
     - -46.6
     - -40
     - -66.5
     - 165.7
     - 10.9
     - 305.0
   * - ``u_desc3.u_macro/clk``
     - SRAM
     - 212.5
     - -54.4
     - -40
     - -46.7
     - 165.3
     - 92.1
     - 271.4

Select-loop registers: offsets -9.4 to 4.0 ps; worst slack setup in 74.5,
hold in 59.4, setup out 183.5, hold out 59.4 ps.

The negative setup slacks into the descriptor banks and out of the bucket
macro lie on the bucket macro's tail read into a bank's address (fixed path
2 of the specification). After routing, bank 0's clock had drifted to -8.7
ps and bank 1's to -59.1 ps against the plan of about -40 ps; the check
allows 25 ps either side, so the offset-table check fails on both and on
the negative slacks.
