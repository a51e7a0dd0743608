Partition routed ECO, DRT-1231
==============================

The routed ECO stage (``flow/eco_route.tcl``) was run by hand on partition
run 13's swapped database (``build/port_sched/eco.odb`` and ``eco.spef``,
copied to a scratch folder) with the scripts of commit b869514 and
``eco_route`` set to 1 in a scratch copy of the settings, on 4 threads. The
ECO itself ran as in run 12. The detailed route did not reach the
iteration where runs 11 and 12 stopped: the kernel ended it for memory at
10% of the first pass (21 GB, with other jobs on the machine). DRT-1231
was therefore not seen again in this work, and the cause below comes from
the databases of runs 11 and 13 and the pins that runs 11 and 12 named,
not from a new stop.

Cause
-----

Both pins that the router named are pins of ``SDFHx1_ASAP7_75t_R`` flops
whose shapes include an M2 strip. The route stage reached each of them by an
M2 wire that runs along the strip from its end to the first access point,
and in both cases a gcell line crosses the strip between its end and that
access point. The router cuts its workers on gcell lines. The worker on the
far side of the line holds the cut end of the wire, which touches the pin,
so it takes the pin as a terminal of the net, but none of the pin's access
points lies inside that worker, and the router stops with ``DRT-1231``.
The lines are at gcell 128 and gcell 86 (570 nm gcells), both 2 modulo 7,
which fits workers of 7 gcells shifted by 5 gcells in the router's
iteration 2, where every stop of runs 11 and 12 happened.

.. list-table::
   :header-rows: 1

   * - pin
     - M2 pin shape (x, um)
     - route-stage wire on that strip
     - access point reached
     - gcell line
   * - ``u_descriptor.u_activate_queue.entry[5]/SE``
     - 72.949 to 73.967 (y 91.215)
     - 72.873 (via to M3) to 72.960, then 72.960 to 72.981
     - 72.981, the first of the pin's M2 access points (every 0.036 to
       73.953)
     - x = 72.960
   * - ``u_descriptor.g_bank[1].u_queue.row[1]/SI``
     - 48.905 to 49.028 (y 56.277)
     - 49.149 (via to M3) to 49.020, then 49.020 to 49.005
     - 49.005, the last of the pin's M2 access points
     - x = 49.020

This reading of the message rests on the geometry above and on the pins
that the stops named. The router's source is not on the machine and was not
read, and no run in this work stopped on these pins.

The router opens a worker only where it has nets to route or violations
to repair (the route stage's last two passes, at 18 and 0 violations, took
112 s and 36 s), so such a wire stops it only when the worker on its far
side is opened in an iteration cut on that line. The row[1] worker (x
49.020 to 53.010, y 53.010 to 57.000) holds two of the hold buffers that
the ECO adds (``hold22006`` and ``hold22008`` in this run) and parts of
other nets that it changes. What opened the entry[5] worker in every
attempt was not found; the router's own check (``drt::check_drc``) finds
no violation in it on the swapped database. Useful skew does not take
part, since the geometry is the route stage's and is the same in run 11's
and run 13's swapped databases. The retry of run 12, which destroyed the
wires of entry[5]'s nets, removed that one crossing and left the row[1]
one.

Such crossings are not rare. A scan of run 13's swapped database finds
320 of them on 293 nets: 147 on scan enable pins, 154 on scan inputs and
19 on data inputs, all on the M2 strips of ``SDFHx1_ASAP7_75t_R`` flops.
Run 11's gives the same 293 nets. The two pins above are among them, with
39 more on lines of the same iteration; one of those
(``u_descriptor.u_slot_state.pending[300]/SE``, line x = 72.960) has the
geometry of entry[5] exactly.

Fix
---

The stage now finds every net whose wire runs over one of its own pin
shapes above M1 across a gcell line, shapes widened by half the layer's
minimum width, and destroys the wires of those nets with the others it
destroys, before global routing ends. The router then draws them within
its own workers, as it draws the nets that the ECO changed. After the
detailed route the stage prints how many such nets the router has left,
which a later routed ECO of the same database would have to redraw.

The scan was run on its own on both swapped databases: it names
``net16521`` (entry[5]'s scan enable) and ``_000316_`` (row[1]'s scan
input) on each, takes 22 to 34 s, and finds no net once the wires it named
are destroyed. It was not run inside the stage.

What ran
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - stage, committed scripts, ``eco_route`` 1 (scratch copy)
     - before: setup worst slack +0.02 ps at SS, hold +0.12 ps in both modes;
       slew repair with its 10% margin found 2 slew and 1 capacitance
       violations and added one buffer; hold repair added 8 buffers, hold
       +6.51 ps in both modes, setup unchanged; 9 cells added, wires of 18
       nets destroyed; pin access 18 min; stopped by the kernel (out of
       memory) at 10% of the first pass
   * - one router step at the iteration-2 offset
       (``detailed_route -single_step_dr``, ``drt::step_dr``) with a
       destroyed net in each of the two workers
     - the router aborted on an assertion in
       ``FlexDR::initDR_mergeBoundaryPin``, so a first step at that offset
       could not be used
   * - ``detailed_route -droute_end_iter 0`` with one net destroyed in the
       worker left of line x = 67.830, where the scan enables of
       ``u_departure.u_port_fifo.entry[6]`` and ``entry[332]`` cross it
     - stopped by the kernel (out of memory, 11 GB) at 10% of the pass;
       not decided
   * - ``drt::check_drc`` in a 12 um box around row[1]
     - 6 violations (corner spacing on M3, end-of-line on M4), the same on
       ``route.odb``, ``eco.odb`` and the ECO's database before routing,
       where the route stage's router ended at 0; none around entry[5]

Setup, hold and slew after the routed ECO were not measured, since no run
finished its detailed route. The figures above are the stage's own reports
before routing, against extracted parasitics for the old nets and
placement estimates for the new ones.

Open
----

- The stage with the fix has not been run through its detailed route. It
  now routes about 300 more nets than before (mostly scan enables), and
  the data inputs among them may move setup, which has 0.025 ps to spare at
  sign-off. ``eco_route`` stays 0 for the partition until such a run routes
  clean.
- The router may leave new crossings of its own. They stop it only where a
  worker across one is opened later in the same route.
- The violations that ``drt::check_drc`` reads on the route stage's own
  database, where the route stage counted none, were not explained; such
  violations open workers in every iteration of a routed ECO.
- A detailed route of the whole partition needs more than 21 GB on 4
  threads, and ``drt::check_drc`` over the whole die about 34 GB; with
  other jobs on the machine each was ended for memory.
