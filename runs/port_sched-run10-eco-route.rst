Partition run 10, routed ECO
============================

The routed ECO stage (``flow/eco_route.tcl``, ``make eco-route-port_sched``)
runs after the threshold-voltage swaps on partition run 10. It reads the
swapped database with parasitics extracted in a session of their own
(``flow/extract.tcl``), repairs slew and hold with new and resized cells,
legalises only those cells, destroys the wires of every net whose pins
changed or moved, and routes those nets globally and in detail while every
other wire stays. The trials ran on 6 threads from the swapped database of
run 10's ECO (``eco.odb``, sign-off: setup -55.0 ps over 81 endpoints,
removal -16.1 ps, 14 slew pins).

Removal in shift mode
---------------------

Hold repair in shift mode never saw the port reset synchronizer's removal
check. A flow session reads the functional mode first and shift mode after
it, and ``read_sdc`` adds to the constraints already read, so the
functional mode's ``set_false_path -hold -from [get_ports port_rst_n]``
stayed in force in shift mode. In a session that read both modes in turn,
``report_checks -to u_port_reset.sync$_DFF_PN0_/RESETN`` found no path; read
alone, shift mode gave the -16.1 ps that sign-off reports. The flow now
drops every exception that starts at an input or a clock before it reads
the next mode (commit 5dcbdce), after which the same session reports
-16.09 ps and repair fixes it with four delay cells. The top's removal miss
(run 6, -34 ps at the port reset synchronizers) has the same cause.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - repair's own reading
     - after routing (final stage, SS)
   * - 1: setup repair with every move, changed nets without parasitics
       (EST-0027, wire load of zero)
     - setup +0.5 ps; 74 cells resized, 5 cloned, 24 pin swaps
     - -62.4 ps; one clone's stage took 110 ps once routed
   * - 2: as 1, changed nets estimated from their placement
       (``est::set_parasitics_src placement`` after ``read_spef``), 10 ps
       setup margin
     - setup +10.2 ps; 8 buffers, 51 resized, 1 clone
     - -58.8 ps, about 200 endpoints (the bank lookup registers)
   * - 3: no setup repair; slew and hold only
     - 2 slew buffers, 1 resize, 12 hold and removal buffers (hold +5.2 ps
       in both modes); 32 nets rerouted
     - -54.8 ps over the same endpoints as before the stage; 387 router
       violations after the first pass, none after the fourth iteration;
       stage 2,546 s

In trial 2 the worst path is run 10's own: a 115 ps stage from
``place12750`` to ``place12747`` on a routed wire that the repair, once it
had resized the load, timed from placement. Estimating changed nets from
placement against a SPEF for the rest misled the repair by 60 to 70 ps in
both trials, so setup repair in this stage is off (``eco_route_setup_repair
0``) and setup stays with the threshold-voltage swaps. A trial with
``estimate_parasitics -placement`` ahead of ``read_spef`` stopped at once
with ``EST-0104 inconsistent parasitics state``.

The detailed route of changed nets alone works: 32 to 234 nets rerouted
clean in 35 to 50 minutes on 6 threads (387 to 1,821 violations after the
first pass, none after at most six iterations), at 28 GB. Each iteration takes about ten
minutes however few nets changed.

Sign-off
--------

Trial 3 is the stage as committed (commit ec58397; its two later commits
change comments and a log count). Final views, GDS and abstracts were made
by ``make`` with the earlier stages held (``-o``), and ``signoff run
signoff/port_sched.toml --record -j 8`` ran in a worktree at commit
bf86dea, so its bench includes the new mutant cases.

.. list-table::
   :header-rows: 1

   * - item
     - after the swaps (run 10 ECO)
     - after the routed ECO
   * - setup, SS
     - -55.0 ps, 81 endpoints
     - -54.8 ps, 87 endpoints
   * - removal, shift mode, FF
     - -16.1 ps at the port reset synchronizer
     - met (hold +5.0 ps)
   * - slew, SS
     - 14 pins over 320 ps (341 ps)
     - met
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - hold buffers, SLVT, utilization
     - 3.22%, 14.0%, 55.6%
     - 3.22%, 14.0%, 55.7%
   * - offset table, SS
     - -53.6 ps at u_bucket
     - -53.1 ps at u_bucket
   * - verdict
     - SIGNOFF OPEN, 24 groups passing
     - SIGNOFF FAIL, 24 groups passing: electrical passed, and its pending
       row (14 slew pins) had to go; slack open (setup only)

Layout picture of the routed partition after both ECOs (``flow/picture.py``
on final.def): ``runs/port_sched_route.png``, which replaces run 10's.

With the electrical row removed from ``signoff/pending``, the only miss is
setup at SS, which stands open with its figure. The sign-off run was not
repeated after the row was removed.
