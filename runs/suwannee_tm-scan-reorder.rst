Top scan reorder by clock arrival
=================================

The top stitches its 17 scan chains by placement in the global placement
stage (``flow/scan_stitch.tcl``), before any clock tree exists. Each of the
eight ``core_clk`` chains takes every eighth flop of one serpentine over the
whole die, so neighbours on a chain often hang on different leaves, clock
gates and trunk zones. Once the tree is built their clocks spread over 100
to 160 ps, and a scan input whose flop is clocked later than the flop before
it misses hold. On top run 13's global-route database these misses make up
most of the hold violators, and the hold repair of the route stage fills
them with delay cells (run 11: 14,565 hold cells, 9.33% of the cell area
against 8%).

``flow/scan_reorder.tcl`` rewires the chains of a database after the clock
tree in place. It is a prototype and is not called by the flow.

Reorder
-------

The script traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through
any repair buffers, and then orders the chain's own flops again:

* The flops nearest the scan input and scan output ports go first and
  last, so that the ports keep their short links.
* The flops in between run from early to late clock. The next flop is the
  nearest one among those whose late clock arrival lies within 10 ps
  (``scan_step_ps``) of the earliest flop left, and a flop on the same clock
  net comes first, so that the flops of a leaf stay together.
* The partition's chain follows the latest flop. Its scan input holds about
  190 ps after the partition's clock pin at FF, so only the latest top flops
  launch into it in time, and its scan output launches late enough for the
  flop after it.

Each scan input that gets a new predecessor is moved to that flop's QN net.
The new first flop takes the old first flop's net (the port keeps its input
buffer), the port's ``scan_out_buffer_<i>`` takes the new last element, and
repair buffers left without loads are removed. The chain count, ports,
clocks, partition chains and flop sets stay as they were. The procedures
``location``, ``first_stage`` and ``keep_ends_clear`` come from
``flow/scan_procs.tcl``, which the stitch stage sources too. After they
moved there (commit b1a9361) the chain check was run again on the
reordered database, where it passes, and with the fault case, where it
fails 5 items as before.

The ordering key is the late clock arrival over the corners loaded. A first
trial ordered by the midway arrival at SS alone and put the partition chains
last. It took the scan-input misses at SS from 714 to 9 but left 1,035 at
FF, because with SS and FF loaded the FF arrivals of some branches do not
follow the SS ones (a capture clock 694.6 ps late at FF against 586.0 ps at
SS, on ``g_slice[6].u_slice.g_pending[8].word[3]``). Its far ends also
failed the ports' functional-mode budgets (setup -553.4 ps at
``scan_out[7]``, driven by a partition chain, and -452.7 ps at the new first
flop of chain 3, far from ``scan_in[3]``), which is why the ends are now
kept.

Run
---

Every figure below was made on a copy of top run 13's global-route database
(``groute.odb``, the route stage's input) in a scratch folder, with the
partition views of top run 13's build folder, from ``/work/main`` with the
Makefile's ``flow_env`` settings, ``NUM_THREADS=3`` and ``CORNERS="SS FF"``.
The reorder ran in the session that measured the result, followed by
``repair_design -slew_margin 30 -cap_margin 20`` and ``detailed_placement``
as in the global-route stage, because the new links are not buffered. The
session scripts were scratch files and are not committed. The reorder took
59 s, moved 16,066 scan inputs and removed 1,280 repair buffers. The links
whose late clock rises by more than 10 ps fell from 2,824 to 153. The repair
then found 873 slew violations and inserted 1,351 buffers in 655 nets.

Hold is measured against the placement estimate with propagated clocks, in
each mode as ``flow/route.tcl`` sets it (in shift mode ``test_mode`` is
lifted from case analysis). Violators are endpoints with hold slack under
zero in ``report_checks -path_delay min -corner <corner>``. The scan links
are the Manhattan lengths from each output pin to the next scan input, port
links included, as ``tests/scan/chain_check.tcl`` sums them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - before
     - after
     - change
   * - hold violators, functional mode, SS (scan inputs)
     - 1,170 (714)
     - 499 (45)
     - -57% (-94%)
   * - hold violators, functional mode, FF (scan inputs)
     - 4,381 (3,154)
     - 2,135 (829)
     - -51% (-74%)
   * - worst hold, functional mode, SS and FF
     - -164.1 ps, -300.2 ps
     - -166.1 ps, -297.8 ps
     - not from scan inputs
   * - hold TNS, functional mode, SS and FF
     - -41,982 ps, -209,384 ps
     - -29,381 ps, -93,745 ps
     - -30%, -55%
   * - worst scan-input hold, SS and FF
     - -91.0 ps, -241.5 ps
     - -25.8 ps, -90.0 ps
     -
   * - scan-input hold TNS, SS and FF
     - -12,970 ps, -139,103 ps
     - -411 ps, -18,045 ps
     - -97%, -87%
   * - hold violators, shift mode, SS and FF (scan inputs)
     - 1,162 (714), 4,381 (3,154)
     - 490 (45), 2,135 (829)
     - -58%, -51%
   * - worst hold, shift mode, SS and FF
     - -148.3 ps, -294.5 ps
     - -143.3 ps, -292.0 ps
     -
   * - hold TNS, shift mode, SS and FF
     - -34,652 ps, -206,228 ps
     - -22,038 ps, -90,578 ps
     - -36%, -56%
   * - hold violators over both corners, functional and shift mode
     - 4,607 and 4,123
     - 2,179 and 1,881
     - -53%, -54%
   * - worst setup, functional mode, SS and FF
     - -99.45 ps
     - -87.12 ps
     -
   * - scan links, all 17 chains
     - 300,413 um
     - 304,631 um
     - +1.4%

The worst hold endpoints before and after are input-port and reset paths
(for example ``dram_rsp1_data[53]`` into ``g_refill[1].u_lane.rsp_data[53]``
at -291.8 ps), which the reorder does not touch. Of the 829 scan inputs left
under zero at FF, half are within 9.7 ps of zero and a tenth below -57.2 ps,
mostly in the head slices (688) and refill lanes (121).

With SS and FF loaded, ``clock_trunk_buffer_30/Y`` reads an early arrival of
271.6 ps and a late one of 491.8 ps, and a capture clock at FF passes the
stage from ``clock_trunk_buffer_29`` in 233.7 ps. The early and late figures
of a trunk net seem to come from different estimates at FF. This was not
followed up. If so, it also inflates FF hold figures above, those that the
route stage's hold repair works on, and the ordering key.

Chain check
-----------

``tests/scan/chain_check.tcl`` traces every chain from its scan input port
to its scan output port through any buffers. It fails a chain that forks, is
cut, loops or ends at another port, a flop on another clock, a partition
chain other than those in ``scan_chains``, a synchronizer first stage at an
end, and a scan flop on no chain or on two. Given a reference list of the
chains' flops it fails every chain whose flops differ. You write the list
from the database before the reorder and compare the database after it:

.. code-block:: sh

   SCAN_REFERENCE=chains.txt SCAN_REFERENCE_WRITE=1 DB=groute.odb \
     openroad -no_init -exit tests/scan/chain_check.tcl
   SCAN_REFERENCE=chains.txt DB=reordered.odb \
     openroad -no_init -exit tests/scan/chain_check.tcl

with the ``flow_env`` settings. Before the reorder it passes its 69 items
and writes the list of 16,746 flops. After it, all 86 items pass, the 17
comparisons with the list included. ``tests/cases/scan_reorder_fault.tcl``,
given as ``CHECK_FAULT``, moves one flop from chain 2 into chain 3, where
both chains still run from port to port on ``core_clk``, and cuts chain 16.
The check then fails five items (exit 1)::

   check: FAIL scan chain 2 flops match the reference (2017 flops, 2018 in the reference, 1 missing, 0 added, ...)
   check: FAIL scan chain 3 flops match the reference (2019 flops, 2018 in the reference, 0 missing, 1 added, ...)
   check: FAIL scan chain 16 runs from scan_in to scan_out (5 flops, 0 block chains, links 291 um, 0 scan inputs after ...)
   check: FAIL scan chain 16 flops match the reference (5 flops, 201 in the reference, 196 missing, 0 added, ...)
   check: FAIL every scan flop on exactly one chain (16746 scan flops, 196 on no chain, 0 on two)

The project's scan flush (``tests/scan/run.sh``, ``make
scan-flush-suwannee_tm``) traces the chains of a netlist and shifts a single
one through each in Verilator. It shows that each chain is a working shift
register from port to port with the expected length, but not that a chain
keeps the same flops, so it does not replace the check above. It ran on the
reordered netlist (``write_verilog`` of a trial run whose reorder printed
the same lines and whose figures are the same as those above) with partition
run 14's ``final.v``, from a copy of the repository in a scratch folder with
3 threads: 17 chains traced with no problem, the bench built in 605 s and
ran in 11 s, and every chain flushed with 0 mismatches (``17 passed, 0
failed``, FLUSH PASS). Chains 0 and 16, with an odd number of flops, come
out inverted through the QN outputs, which the bench takes from the trace.

Open
----

* The script is not called by the flow. It needs the late arrivals of both
  corners, so it belongs in the route stage, the first stage that loads SS
  and FF: in ``flow/route.tcl``, after the first ``estimate_placement`` and
  before the functional-mode ``repair_timing -hold``, followed by
  ``estimate_placement`` and ``repair_design -slew_margin 30 -cap_margin
  20``, as it was run here.
* Hold repair, routing and the hold-cell area after the reorder were not
  run, so the delay cells that it saves are not known.
* The step of 10 ps and the choice of the late arrival as key were tried
  once each. A key from each corner's own arrivals was not tried, since
  ``get_property`` reads the worst over the corners loaded.
* The partition chain's place after the latest flop rests on the partition
  views of top run 13. A partition with a different scan-input hold would
  need another place.
