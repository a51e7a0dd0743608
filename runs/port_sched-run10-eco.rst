Partition run 10 with the setup ECO
===================================

Partition run 10 missed setup at SS by 164 ps over 2,210 endpoints after
extraction, and the flow repaired setup only before routing. The ECO stage
(``flow/eco.tcl``, commit 3fe638b) repairs setup on the routed database by
threshold-voltage swaps alone. A swap keeps every pin shape, so the wires of
run 10 stay as they are. The stage ran on run 10's ``route.odb`` on 6
threads in 828 s, then the final views (103 s), the GDS and the three
timing views, each by ``make`` with the committed scripts and ``-o`` on the
earlier stages.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 10 with the ECO
   * - setup WNS, TNS at SS (sign-off)
     - -164.0 ps, -88.4 ns
     - -55.0 ps, -2.58 ns
   * - endpoints missing setup
     - 2,210 of 22,128
     - 81 of 22,128
   * - hold at FF, functional mode
     - +2.1 ps
     - +2.1 ps
   * - removal in shift mode (port_rst_n)
     - -16.1 ps
     - -16.1 ps
   * - cells changed
     -
     - 919 logic cells and 1,030 fill cells swapped, none added
   * - SLVT share
     - 12.8%
     - 14.0%
   * - power, sustained workload
     - 35.65 mW
     - 35.68 mW

The DEF's NETS and SPECIALNETS sections are unchanged byte for byte, and
the abstract LEF is identical to run 10's, so the top needs no new
placement of the partition. The Liberty views moved by a few ps on some
arcs.

Three things decided the stage's shape. Extraction into a session with both
corners loaded timed the slow corner without wire loads (+133 ps where
OpenSTA with the SPEF reads -164 ps), so the stage writes the SPEF and reads
it back once per corner; ``final.tcl`` had the same fault in its timing
report and now does the same. Extraction also rewrites the session's wires
without the router's patches, and ending an incremental global route left
2,264 nets without wires, so the swaps are applied to a fresh copy of
``route.odb`` and that copy is written. A first attempt with sizing as well
reached -71.7 ps before routing, but its detailed route of 776 touched nets
routed every net again (1.79 million violations at 70% of the first pass,
32 GB) and was stopped.

The worst path left (-55 ps, ``u_descriptor.u_parked_queue.read_ptr`` to the
bank 0 queue's lookup data) is SLVT already. It has a 130 ps wire stage and
47 ps of clock skew, so closing it needs buffering or sizing with a working
reroute, or useful skew.

Sign-off
--------

``signoff run signoff/port_sched.toml -j 4 --record`` on these views ended
SIGNOFF OPEN with 24 groups passing (among them routing, DRC, LVS, IR,
equiv, rtl, gatesim, clocks, coverage and mutants) and two open: slack
(setup -55.0 ps at SS over 81 endpoints; removal -16.1 ps in shift mode at
the port reset synchronizer, as in run 10) and electrical (the same 14 pins
over 320 ps, worst 341 ps). DRC ran on 54 of the die's 266 windows, as the
command chooses. The run took 62 minutes and recorded setup slack and power
in ``runs/signoff.csv``.

These views replaced run 10's in the top's run 7 before its ECO, final and
sign-off stages.
