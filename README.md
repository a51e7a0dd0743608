# Suwannee-TM

Suwannee-TM is the per-flow fair-queuing scheduler and head-cell cache of one
traffic-manager slice: eight 400GbE egress ports and 8,192 flows whose cells
wait in DRAM behind a neighbouring buffer manager. It is built in ASAP7 for
800 MHz at the SS corner (0.63 V, 100 C) in two levels. `port_sched`, the
hardened partition, schedules the 1,024 flows of one port by start-time fair
queuing on a calendar and is placed eight times (`u_port0` to `u_port7`).
`suwannee_tm`, the top, takes enqueues, keeps the two oldest cell descriptors
of every flow in eight 2048x39 head-cell banks, refills them from DRAM and
holds the APB registers.

![Placed top level, run 3](runs/suwannee_tm_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the constraints in `doc/constraints.rst`, the integration
notes in `doc/integration.rst` and the design review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

This is the trial netlist: both levels are synthesized at full size and placed
at the real clocks. Nothing is routed yet, and neither level is signed off.
The bench, model and partition figures below come from commit 73b735c (RTL)
with the flow of commit d7c2d06 (records in `runs/index.rst`). The top's
placement figures come from its run 3, on the top RTL of commit 8fb58f2 with
views of an uncommitted partition working copy of 19:37; the top's rerun at
73b735c (run 4) reached global placement at -2,427 ps before repair and was
stopped during detailed placement. Commit f162779 then replaced the top's own
copy of the single-clock FIFO by the partition's (now rtl/common/sync_fifo.sv);
the ten bench runs give the same figures on it, and neither level was placed
again after it.

| target | required | measured | run |
|---|---|---|---|
| departure rate, sustained workload, lowest port | 390.6 M cells/s | 390.625 M cells/s | bench test=workload |
| bench runs | all pass | 9 of 10 (test=order exceeds the fairness bound, worst spread 131.4% of it) | tb/run.sh |
| partition setup WNS after placement, SS, core_clk | no worse than -0.06 ns | -0.0016 ns (TNS -0.0055 ns) | port_sched placement |
| top setup WNS after placement, SS, core_clk | no worse than -0.06 ns | -0.094 ns (TNS -4.33 ns), missed | suwannee_tm placement run 3 |
| partition cells | about 22,000 planned | 64,736 after placement (60,793 logic cells after synthesis) | port_sched synthesis |
| top cells | about 14,000 planned, 42,000 logic cells allowed by sign-off | 60,178 logic cells after synthesis | suwannee_tm synthesis |
| partition utilization at floorplan | 53% | 52.6% (core 133.92 x 181.44 um) | port_sched floorplan |
| SLVT share | under 25% | 19.7% partition, 17.8% top (after synthesis) | synthesis |
| setup and hold in both modes, SS and FF | met | not run (no clock tree or routing yet) | |
| insertion delay, skew, hold-buffer area, offset table | as specified | not run on a routed database; the checks are in `scripts/checks` | |
| static IR drop | 1% partition, 2% top | not run | |

What is closed: the specification, interface, integration and review
documents; the Murphi cache and pipeline models and the slot-level
performance model (`make model` passes); full-size RTL of both levels; the
self-checking testbench with eleven runs; constraints of both levels in both
modes, passing `signoff run --early`; the flow through detailed placement of
both levels with scan flops swapped and chains stitched by placement; the
floorplan and scan check, seen to fail on its fault case.

What is open, each also in `signoff/pending` where sign-off judges it:
- test=order exceeds the fairness bound (first error 105.4%, worst 131.4%).
  Each pair over it spans a time in which one flow held no cell in the
  partition: the bench counts a cell until it leaves the MAC, the partition
  only until its grant, and an idle flow restarts at V by the Activation
  rule. With a feed of 10 cells no flow goes idle, yet the run still reaches
  103.0% because a flow of short cells falls behind V while it is out of the
  calendar. The specification does not yet state the per-cell condition or
  the lag term that this needs (`runs/bench-integration.rst`).
- Mutants are not in CI, because the bench does not pass every run.
- Both levels are about three times their planned cell counts. The partition
  is within the sign-off size bar; the top is over it. The causes are the
  per-flow slot state and the forwarding write queues in the partition, and
  the pending queues and response pools in the top.
- The top misses its placed setup target (-0.094 ns against -0.06 ns). Its
  worst path starts at `dram_req0_ready`, which the top uses in the cycle it
  arrives, 400 um from the pin; `core_rst_n` also crosses the die
  unregistered. The fix is in the RTL (a registered ready with a skid entry).
- Scan stitching leaves the last stitched chain's output on the net that the
  RTL's constant had, which is named after `scan_out[0]`, so the written
  netlist of the placed partition reads `assign scan_out[1] = scan_out[0]`
  (seen in `build/port_sched/place.v`; signoff's crossing check failed on it).
  Every scan output must get a net of its own in `flow/scan_stitch.tcl`.
- No clock tree, hold repair, routing, GDS or full `signoff run` yet; the top's
  timing rests on views of the placed partition, so its figures are estimates.
  The fakeram macros have abstract models only, so every memory timing is an
  estimate too.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, KLayout, ImageMagick
and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur and gcc (Debian
package rumur). Only SIGNOFF PASS is signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the CI sequence: signoff lock, design and bench checks, partition flow through global placement, floorplan and scan check, early constraint checks of both levels |
| `make bench` | builds the bench once and runs its eleven runs on the RTL |
| `make model` | the two Murphi models and the performance model (outside CI) |
| `make place-port_sched abstract-port_sched` | partition from synthesis to detailed placement, and its views |
| `make place-suwannee_tm` | top from synthesis to detailed placement, with the partition's views |
| `make check-floorplan-port_sched` | floorplan and scan targets on the placed partition |
| `make xcheck` | resets at their minimum length on the top RTL in Icarus, then no X on any ready, valid, credit or APB response pin for 2,000 core cycles. `make xcheck-fault` must see it fail on two reset faults |
| `make scan-flush-port_sched` | traces both scan chains of `build/port_sched/place.v` (or `NETLIST=`) and shifts a pattern through each in Verilator with the scan clocks at 10 ns. `make scan-flush-fault-port_sched` must see it fail on a swapped, a cut and an aliased chain |
| `make scan-flush-suwannee_tm` | the same for the 17 chains of `build/suwannee_tm/place.v`, with the partitions as the netlist in `PARTITION_NETLIST` (default `build/port_sched/place.v`) |
| `make check-clock-<level>` | insertion delay and skew with propagated clocks, scheduled offsets left out |
| `make check-hold-buffers-<level>` | hold buffer area against the standard-cell area |
| `make check-cells-<level>` | SLVT share, utilization and cells by kind |
| `make offset-table-<level>` | the offset table at SS and FF, with slack on both sides of every scheduled element |
| `make flat-timing` | setup and hold of the top with every partition copy, and skew across the hierarchy |
| `make check-faults` | runs each of the five checks above on its fault case, which it must fail |

Set `NUM_THREADS` (default 4) to pin the thread count. Build output goes to
`build/`; a stage reruns when the content of a file it reads changes.

The physical checks read the routed database `build/<level>/final.odb` with
`build/<level>/final.spef`. You can point them at another checkpoint with
`DB=`, and add `SPEF=` to time it on extracted parasitics instead of a
placement estimate. `make flat-timing` reads `final.v` and `final.spef` of both
levels unless you set `FLAT_TOP_NETLIST`, `FLAT_PARTITION_NETLIST`,
`FLAT_TOP_SPEF` and `FLAT_PARTITION_SPEF`, and it runs one session for each
mode (func, shift) and corner (SS, FF). The SRAM clock pins and select loop
registers that carry a scheduled offset are listed in
`scripts/checks/common.tcl`. Each check ends with a PASS or FAIL line, and it
exits with status 1 when it fails or cannot run. On netlists without a clock
tree at the top, set `FLAT_CRPR=0`: with clock reconvergence pessimism
removal on, the flat run of such a netlist grew past 30 GB before its first
report. Every slack and skew is then pessimistic.
