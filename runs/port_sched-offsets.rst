Offset table, partition run 10
==============================

Written by ``make offset-table-port_sched`` (``scripts/checks/offset_table.tcl``)
from the routed database of run 10 and its extracted parasitics, SS corner,
functional mode. This excerpt keeps the SRAM rows; the 81 select-loop
registers, which carry no planned offset, are summed up below. Setup and
hold "in" are the worst slacks of paths ending at the element, "out" of
paths starting from it.

Each arrival is the mean of the early and late arrival of the rising clock edge.
Offsets are taken against the mean arrival of the flops of the same clock (``core_clk`` 272.2 ps over 10715 flops).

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
     - 230.1
     - -42.1
     - -40
     - 105.1
     - 115.7
     - -77.2
     - 198.0
   * - ``u_desc0.u_macro/clk``
     - SRAM
     - 213.2
     - -58.9
     - -40
     - -97.8
     - 175.8
     - -26.8
     - 309.6
   * - ``u_desc1.u_macro/clk``
     - SRAM
     - 231.3
     - -40.8
     - -40
     - -65.0
     - 142.7
     - -55.6
     - 341.6
   * - ``u_desc2.u_macro/clk``
     - SRAM
     - 225.0
     - -47.2
     - -40
     - -58.1
     - 166.1
     - -33.1
     - 291.3
   * - ``u_desc3.u_macro/clk``
     - SRAM
     - 223.1
     - -49.1
     - -40
     - -60.9
     - 156.6
     - -8.0
     - 279.6

Select-loop registers: offsets -8.6 to 5.4 ps; worst slack setup in 79.0,
hold in 62.6, setup out 129.0, hold out 59.1 ps.

All five SRAM clock pins lie within 25 ps of the planned -40 ps (run 9 had
two outside). The check still fails at SS on the negative setup slacks:
into the descriptor banks (-58 to -98 ps, the bank address and control
paths) and out of the macros (-8 to -77 ps). At FF every slack in the table
is positive.
