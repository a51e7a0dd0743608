Partition run 12
================

Run 12 repeats run 11's routed ECO on run 11's swapped database
(``eco.odb``, setup -0.31 ps at SS on one endpoint, two pins over the slew
limit), by ``make`` with the clock tree, global route, route, ECO and its
extraction held (``make -o``), since the clock-tree and route scripts had
changed since run 11 in ways that do not touch the partition (the top's
chain and leaf moves, the per-layer routing adjustment, the global-route
stage's setup repair, which the partition does not run). Frozen RTL,
commit 3eb8c54.

First attempt: useful skew and the DRT-1231 retry
-------------------------------------------------

With the scripts of commit 7cd9f5b on 8 threads, useful skew did as in
run 11 (106 data inputs under its 5 ps target, 46 buffers in two rounds,
77 register stages delayed, 42 left for their data inputs' hold), and hold
repair ended at +5.22 ps in both modes. The detailed route of the changed
nets then stopped in its second iteration with ``DRT-1231`` on the scan
enable pin of ``u_descriptor.u_activate_queue.entry[5]``, as in run 11.
The retry destroyed the wires of the five nets on that flop and routed
again; the second attempt stopped the same way on the scan input of
``u_descriptor.g_bank[1].u_queue.row[1]``. The third attempt finished, but
after 64 iterations (51 minutes) it still had 496 violations: 448 metal
spacing, 30 shorts, 12 end-of-line keep-outs, 4 end-of-line spacing and 2
cut shorts, nearly all on gated clock nets (the port FIFO's entry clocks,
the descriptor queues' store clocks), 382 of them against the supply
rails. Two of those clock nets were among the ones the retry had
destroyed. The database was set aside and the final views were not made
from it.

Two changes followed (commit 1c2f48e): the routed ECO runs without useful
skew, and the retry destroys the wires of signal nets only. After the
second attempt below the retry was removed, since it only moved the error
from one flop to the other.

Second attempt: without useful skew
-----------------------------------

On 12 threads the ECO added 9 cells and resized one (slew repair of the
two pins, hold repair to +6.51 ps in both modes), destroyed the wires of
22 nets, and the router came to 282 violations after its first pass and
230 after the first iteration. In the second iteration it stopped again
with ``DRT-1231`` on the scan enable pin of the same flop,
``u_descriptor.u_activate_queue.entry[5]``, so the error does not come
from the useful-skew buffers. The cells around that flop are the same in
``eco.odb`` and in the first attempt's result (the same neighbours and the
same fill cells at the same places), so neither the ECO's placement nor
the new fill moved anything beside it.
The retry destroyed the wires of that flop's four signal nets and routed
again (528 violations after the first pass, 460 after the first
iteration), and the second attempt stopped in its second iteration with
``DRT-1231`` on the scan input of ``u_descriptor.g_bank[1].u_queue.row[1]``,
the other flop of the first attempt. The third attempt was stopped by hand
in track assignment, since it could not have finished in the working
session, and the stage has no result.

.. list-table::
   :header-rows: 1

   * - attempt
     - after the first pass
     - then
   * - useful skew, 1st
     - 752
     - 255 after iteration 1; DRT-1231 (entry[5], scan enable) in iteration 2
   * - useful skew, 2nd
     - 1,045
     - 504 after iteration 1; DRT-1231 (row[1], scan input) in iteration 2
   * - useful skew, 3rd
     - 1,332
     - 752, 736, 500 after iterations 1 to 3; 496 after iteration 64, stage ended
   * - no useful skew, 1st
     - 282
     - 230 after iteration 1; DRT-1231 (entry[5], scan enable) in iteration 2
   * - no useful skew, 2nd
     - 528
     - 460 after iteration 1; DRT-1231 (row[1], scan input) in iteration 2
   * - no useful skew, 3rd
     - stopped by hand
     -

The two flops fail in every run that reroutes nets near them in a second
iteration, while the route stage's full route reached both pins. What the
router lacks there was not found: the error names the pin only, and the
cells and fill around both flops are unchanged.

Final views
-----------

The final stage of the first attempt had already written ``final.odb``,
``final.def``, ``final.v`` and ``final.spef`` from the set-aside database
before it was stopped. They were made again from run 11's swapped
database, as in run 11 (``eco.odb`` copied to ``eco_route.odb``, then
``make`` with the earlier stages held), with the GDS, so that every final
view in the build folder is run 11's; each remade file has the size in
bytes of run 11's (``final.odb`` 149,644,048, ``final.gds`` 115,619,416). The timing views were not rewritten
(run 11's). No sign-off run was made of run 12, and run 11's figures and
pending rows stand.

Slew by threshold-voltage swap
------------------------------

The threshold-voltage ECO now also swaps the driver of each net with a pin
over the slew limit to a faster threshold voltage (R to L, then L to SL),
which keeps the footprint and every wire, and the routed ECO is off for the
partition (``eco_route 0`` in ``flow/port_sched_eco_settings.tcl``). A
trial on run 11's swapped database had shown that one driver,
``_086814_`` (AO21x1), takes both pins of its net under the limit. ``make``
then ran the ECO stage again on run 11's routed database (clock tree,
global route and route held, 8 threads): 321 cells swapped (run 11: 320),
one of them for slew in the first pass, none left over the slew limit in
the second; setup -0.31 ps and hold +0.12 ps at the stage's own report, as
before. ``make`` then made the final views and the GDS from it (the final
stage's report: setup -0.31 ps, hold +0.12 ps at SS); the timing views and
a sign-off run of this database were not made in this session.
