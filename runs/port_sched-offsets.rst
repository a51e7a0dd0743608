Offset table, partition run 13
==============================

Made by ``scripts/offset_excerpt.py`` from the table that ``make offset-table-port_sched`` (``scripts/checks/offset_table.tcl``) writes. Run 13's routed database and its extracted parasitics, SS corner, functional mode.
This excerpt keeps the SRAM rows and sums up the others. Setup and hold
"in" are the worst slacks of paths ending at the element, "out" of paths
starting from it.

Each arrival is the mean of the early and late arrival of the rising clock edge.
Offsets are taken against the mean arrival of the flops of the same clock (``core_clk`` 272.4 ps over 10715 flops).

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
     - 229.8
     - -42.6
     - -40
     - 24.5
     - 137.7
     - 0.0
     - 180.2
   * - ``u_desc0.u_macro/clk``
     - SRAM
     - 219.5
     - -52.9
     - -40
     - 18.5
     - 127.1
     - 3.9
     - 327.6
   * - ``u_desc1.u_macro/clk``
     - SRAM
     - 230.9
     - -41.5
     - -40
     - 31.5
     - 102.3
     - 2.7
     - 324.6
   * - ``u_desc2.u_macro/clk``
     - SRAM
     - 235.1
     - -37.3
     - -40
     - 0.8
     - 146.0
     - 13.8
     - 300.4
   * - ``u_desc3.u_macro/clk``
     - SRAM
     - 216.8
     - -55.6
     - -40
     - 3.1
     - 154.5
     - 16.7
     - 271.0

select loop rows (81): offsets -5.5 to 4.4 ps; worst slack setup in 32.8, hold in 65.2, setup out 192.7, hold out 65.2 ps.

Slacks below zero in the table: 0.

The same script on the FF table of the same run: select loop rows (81),
offsets -1.4 to 7.7 ps, worst slack setup in 620.5, hold in 16.8, setup out
698.1, hold out 16.8 ps; no slack below zero.
