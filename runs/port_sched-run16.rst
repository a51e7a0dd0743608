Partition run 16
================

Run 16 is partition run 15 with the routed ECO done again: it takes run 15's
threshold-voltage ECO database and its extraction (``eco.odb``,
``eco.spef``, kept by ``make -o``) through the routed ECO with the slew
split of commit c58dd0f, then the final views, GDS and timing views. It ran
by ``make`` in run 15's checkout under ``/var/cache/suwannee`` on 8 threads
at commit 18aad77, with the top's route stage beside it.

Run 15's sign-off read 43 pins over the 320 ps slew limit at SS, all loads
of net13215, a BUFx24 driving 104 AND3 gates over 14 by 27 um. The routed
ECO's repair_design saw the net on the extracted wires but rebuffers a net
by a Steiner estimate of its placement, which gave 138 ps at the loads
against 362 ps extracted, so it left the net as it was. The routed ECO now
reads the load slews that the extracted parasitics give and splits every
net of 16 loads or more over 288 ps (the limit less the stage's 10% slew
margin) into groups of about 24 loads by place, each driven by a BUFx6f at
its group's centre (``flow/slew_split.tcl``).

.. code-block:: text

   flow: slew split of net13234, 18 loads up to 297.6 ps, into 2 groups
   flow: slew split of net13554, 19 loads up to 293.2 ps, into 2 groups
   flow: slew split of net13215, 104 loads up to 409.8 ps, into 5 groups
   flow: slew split inserted 9 buffers on 3 nets over 288.0 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

The routed ECO, with the SS and FF corners loaded, reads 409.8 ps at the
worst load, where a session with SS alone read 362.4 ps on the same SPEF,
as sign-off did (362.2 ps). The cause of the difference was not traced;
both are over the limit, so the same nets are split.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - routed ECO
     - 3,084 s
     - 9 split buffers, 1 slew buffer, 120 hold buffers; hold -12.58 to
       +5.06 ps in both modes; 254 changed nets and 295 nets over their own
       pins across a gcell line rerouted; router violations 2,462, 544,
       378, 2, 0; peak 30.6 GB on 8 threads
   * - final views
     - 195 s
     - setup +5.23 ps, hold +4.49 ps
   * - GDS, timing views
     - about 120 s; 78, 68 and 66 s for the views
     - ``final.gds``, ``port_sched.lef``, SS, FF and TT Liberty

The project's checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - run 15
     - run 16
   * - core_clk insertion, skew
     - 306.6 ps, 40.2 ps
     - 306.6 ps, 40.2 ps
   * - hold buffers
     - 2.79% of the cell area
     - 2.79% (4,098 cells, 298.7 um2 of 10,724.0 um2)
   * - SLVT share, utilization
     - 12.2%, 55.7%
     - 12.2% (9,103 of 74,576 cells), 55.7%

``make offset-table-port_sched`` (final SPEF) fails at SS on one SRAM
clock: ``u_desc2.u_macro/clk`` comes 1.9 ps ahead of the flop mean,
against the planned 40 ps with 25 ps allowed, where the other four come
46.3 to 63.9 ps ahead (run 14 had ``u_desc2`` at 26.6 ps ahead). Every
setup and hold slack at the 5 SRAM clocks and 81 select loop registers is
positive at SS and FF. The cause is in the designed clock tree of run 15,
which this run keeps. ``make scan-flush-port_sched NETLIST=build/port_sched/final.v``
passes: chains of 10,794 and 86 flops, 0 mismatches.

Sign-off
--------

A first sign-off run at commit 18aad77 (4 jobs) passed every group that it
finished, electrical included, whose 13 items all passed: the fourteenth
failed only because ``signoff/pending`` still held run 15's row for the
net, which sign-off asks to remove when nothing fails under it. The row
was removed (commit 0e2a827) and that run stopped, and sign-off ran again
from the start at 0e2a827 on 6 jobs.

The second run took 3,274 s and ends **SIGNOFF PASS**, 29 groups passing
and 5 not applicable (``runs/port_sched-run16-signoff.txt``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 838 s
   PASS  slack        45 of 45 items passed, 843 s
   PASS  routing      6 of 6 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 2852 s
   PASS  mutants      2 of 2 items passed, 3255 s
   SIGNOFF PASS port_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - setup, SS
     - +5.112 ps
     - +5.226 ps
   * - hold
     - +1.498 ps
     - +4.485 ps
   * - power, sustained workload
     - 35.70 mW
     - 36.2 mW
   * - static IR drop, VDD and VSS
     - 2.87 mV, 2.85 mV
     - 5.72 mV (0.82%), 6.43 mV (0.92%), against 7 mV
   * - wire length
     - not recorded here
     - 467,710 um
   * - cells after synthesis, die
     - 71,754, 25,816 um2
     - 71,754, 25,816 um2

The static drop doubled against run 14 and now leaves 0.6 mV of the
partition's 1% share. Run 15's sign-off, with the same tree, read the same
figures, so the rise came with the designed tree; the cause (the designed tree's strong buffers at the pin, or
the power of 36.2 mW against 35.70 mW) was not traced.

The mutant survivors are those of the earlier draws (9, 105 and 107),
each argued in the README. Run 16 replaces run 14 as the signed-off
partition. The top's runs 14 and 15 were built with run 15's views; run 16's
LEF is byte for byte the same, and its SS and FF timing views differ from
run 15's by at most 0.038 ps in any table value.
