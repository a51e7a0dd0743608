Partition run 13
================

Run 13 finishes partition run 11's routed database (frozen RTL, commit
3eb8c54) again, by ``make`` on 12 threads, with the threshold-voltage ECO
of commit 3341090, which repeats the setup repair in rounds while slack is
negative and rising. The clock tree, global route and route were held
(``make -o build/port_sched/clock_tree.odb -o build/port_sched/groute.odb
-o build/port_sched/route.odb``), since their scripts changed after run 11
only in code that the partition does not run (the top's chain and leaf
moves and setup repair, the per-layer routing adjustment). The routed ECO
is off for the partition (``flow/port_sched_eco_settings.tcl``, after runs
11 and 12 stopped in the router with DRT-1231), so ``eco_route.odb`` is a
copy of the ECO's database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - threshold-voltage ECO
     - 898 s
     - round 1: 320 swaps, setup -78.56 -> -0.31 ps (1,400 passes spent on
       one data input, ``u_descriptor.g_bank[0].u_queue.data[52]``); round
       2: one swap, +0.02 ps; slew pass: one driver (AO21x1) to LVT, then no
       pin over the limit; 322 cells swapped in all, SLVT 11.6%; hold +0.12
       ps in both modes before and after
   * - extraction, routed ECO (copy)
     - 122 s, 21 s
     -
   * - final views
     - 253 s
     - setup +0.02 ps, hold +0.12 ps (the stage's own report, SS and FF)
   * - timing views, one corner a session
     - 94, 87 and 100 s
     - ``port_sched.lef``, ``port_sched_SS.lib``, ``_FF.lib``, ``_TT.lib``
   * - GDS
     - about 4 minutes
     - ``final.gds``

Round 1 gave the same 320 swaps and -0.31 ps as the ECO made at the end of
the previous working session on 4 threads, so the thread count did not
change the repair.

Sign-off
--------

``signoff run signoff/port_sched.toml --record -j 12`` at commit 3341090,
with the partition's pending rows for slack and electrical removed.

The run ended **SIGNOFF PASS**: 27 groups passed and seven were not
applicable (frozen, antenna, rebuilt, levels, goals, faults, record), in
2,674 s. Setup slack +0.025 ps at SS (``setup_slack_ns`` 2.5e-05 in
``runs/signoff.csv``), hold +0.124 ps, power 35.67 mW on the sustained
workload. The run's output is in ``runs/port_sched-run13-signoff.txt``.

What the run says it did not judge, from its notes: the DRC deck ran on 54
of the die's 266 windows, and 19,100 markers in 12 rules that stock blocks
break too were not judged; LVS traced the GDS's metal and vias to the
cells' pins and extracted no device (the kit has no LVS deck); one of
33,103 equivalence compare points (``u_descriptor.finish_low[11]``) rests on
20,000 random cycles, not a proof; IR drop is static with the supplies on
the partition's 25 M5 pin shapes each; the two SRAM models are typical
only, so paths through them are estimates; four mutants survive (9, 104,
105, 107; see the README).

An earlier attempt on the final views of the one-round ECO (setup -0.31
ps), started at commit 4c84fbc on 4 threads beside the top's detailed
route, was killed for memory: first a tile of the routing group (OpenROAD
exited with signal 9), then the sign-off process itself after 1,552 s.
Its groups that finished had all passed but two: slack, open on its
pending row (-0.31 ps), and electrical, which failed only because its
pending row had nothing left to judge (no pin over the slew limit). The
routing group then ran alone (``--only routing -j 1``, 2,077 s) and passed.
That attempt is no sign-off run and its figures were not recorded.

Project checks
--------------

On run 13's final database and SPEF, by ``make`` (1 thread each):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock-port_sched``
     - PASS: core_clk insertion 328.8 ps, skew 53.7 ps (275.1 to 328.8
       ps); port_clk 66.0 ps, skew 2.6 ps
   * - ``check-hold-buffers-port_sched``
     - PASS: 5,060 buffers, 368.9 um2, 3.43% of 10,761.4 um2
   * - ``check-cells-port_sched``
     - PASS: SLVT 8,710 of 75,369 cells (11.6%); utilization 55.7% of the
       24,984.3 um2 core
   * - ``offset-table-port_sched``
     - PASS at SS and FF: five SRAM clock pins within 25 ps of -40 ps, no
       slack below zero (``runs/port_sched-offsets.rst``)
   * - ``scan-flush-port_sched``
     - PASS: chains of 10,794 (core_clk) and 86 (port_clk) flops flush
       with no mismatch

Margins
-------

Setup passes by 0.02 ps and hold by 0.12 ps at the flow's own reports,
which have matched sign-off's to the hundredth of a picosecond in runs 11
and 13. Flat timing across the hierarchy reads hold inside a partition a
few picoseconds worse than the partition alone (``signoff help closing``
gives 4 to 6 ps on this kit), so the top's flat run may show hold misses
inside the partitions that this run does not; no flat run has used run
13's views yet.

Hand-off
--------

``make handoff-port_sched`` gathered the GDS, abstract LEF, the three
Liberty views, routed netlist, SPEF and SDC of this run under
``build/handoff/port_sched``; their SHA-256 sums are in
``runs/port_sched-run13-handoff.sha256``. The layout is run 11's with 322
cells swapped to another threshold voltage, so ``runs/port_sched_route.png``
(run 11) shows it.
