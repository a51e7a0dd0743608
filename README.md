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

![Routed top, run 11](runs/suwannee_tm_run11_route.png)

![Routed partition, run 14](runs/port_sched_run14_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the constraints in `doc/constraints.rst`, the integration
notes in `doc/integration.rst` and the design review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

This is the first pass to layout. The RTL is frozen at commit 3eb8c54 (one
later change, 6a1db35, starts the partition's simulation assertions after
reset, for the top's gate-level runs; it is under `ifndef SYNTHESIS`), and
the specification derives the die outline from it: partition 137.376 x
187.920 um at 52.7% starting utilization, die 816.480 x 408.240 um
(die_area_um2 333,319.8), now fixed in the floorplan settings. The
partition is signed off (SIGNOFF PASS, run 14); the top is not (SIGNOFF
OPEN, run 11).

- The partition's latest result is run 14: **SIGNOFF PASS**, 28 groups
  passing, setup +5.112 ps at SS, hold +1.498 ps, power 35.70 mW, die
  25,815.7 um2 at the fixed outline (`runs/port_sched-run14.rst`, built by
  `make` from an empty build folder with the scripts of commit b869514,
  sign-off run at commit cf1a0fb, RTL 3eb8c54). The threshold-voltage ECO
  now repairs setup to a 5 ps margin. Run 13
  (137.808 um wide) is over the die-area goal locked at RTL freeze. The
  partition's clock tree changed after run 14 (commit 2450c80: 299.9 ps to
  the latest flop at the clock-tree stage against 348.2 ps for run 14's
  tree). Run 15 routes that tree: insertion 306.6 ps and skew 40.2 ps on
  the routed database, setup and hold met at sign-off, but 43 pins over
  the slew limit (`runs/port_sched-run15.rst`).
- The top's sign-off run before run 11 was run 6: SIGNOFF FAIL, 14 groups passing, on
  a layout whose detailed route was stopped after the router's first pass
  (scripts up to 17a51c8; `runs/suwannee_tm-run6.rst`). A run of the equiv
  and rtl groups on the same layout at commit 4db38db passes both.
- Top run 7 (scripts of commits 8220364 to 3fe638b) answers run 6's routing,
  grid and hold reports. Its detailed route was stopped in the router's
  third iteration at 7,706 violations, since it would not have finished in
  the working session, so it has no GDS and no sign-off run
  (`runs/suwannee_tm-run7.rst`).
- Top runs 8 and 9 stopped after fill, before detailed routing
  (`runs/suwannee_tm-run8.rst`, `runs/suwannee_tm-run9.rst`). Run 9 and
  its trial 9b read early partition views, written from run 11's clock-tree
  database. Trial 9b moves the late repair chains of the top's clock tree
  to earlier taps (commit c3f9f9c): hold after the tree from -245.6 to
  -158.7 ps, setup from -124.8 to -102.2 ps (placement parasitics).
- Top run 10 (`runs/suwannee_tm-run10.rst`, scripts of f437a5a, run 9's
  placement, partition run 11's final views) also moves late and early
  leaves of the ungated tree, repairs setup in the global-route stage after
  legalising the slew repair's buffers, and holds no M6 back in global
  routing: global routing with no overflow (run 9: 322 cells over), setup
  at global route -175.4 ps (run 9: -255.3 ps), hold -54.6 ps after a
  functional hold repair that stopped at -67.0 ps, hold cells 9.33% of the
  cell area against 8%. Its detailed route was stopped after the router's
  first pass (47,683 violations), and trial 10b's, with M2 and M3 held
  back, at 90% of the first iteration (6,407); neither has a routed
  database.
- Top run 11 (`runs/suwannee_tm-run11.rst`, scripts of commit 54987ed)
  routes trial 10b's filled database in detail, with the router stopped
  after iteration 2: 26,458, 4,768 and 2,557 violations after iterations
  0, 1 and 2, in 2 h 46 min on 14 threads. It is the first top with GDS
  since run 6. The threshold-voltage ECO, which now keeps the hold cells,
  took setup from -259.1 to -46.3 ps, and the final views read setup
  -36.55 ps and hold -93.10 ps. Insertion delay 908.4 ps, skew 203.7 ps,
  hold cells 9.33% of the cell area. Its sign-off run (6,392 s at -j 12)
  ends SIGNOFF OPEN with 21 groups passing; open are size, routing, IR
  drop, DRC, LVS (132 shorts), slack (setup -46.6 ps at SS, hold -64.5 ps
  at FF), clocks and electrical (`runs/suwannee_tm-run11-signoff.txt`).

- Since run 11: the limits locked at RTL freeze (cells 128,000 and 130,000,
  die-area goals) and both outlines fixed in the floorplan settings; the
  top's clock stage redesigned as a trunk and zone trees and tried at the
  clock-tree stage on run 10's placement (`runs/suwannee_tm-clock-trunk.rst`);
  the top's grid given centre pairs along the partitions' supply pins
  (flow estimate only, `runs/suwannee_tm-ir-drop.rst`); flat timing that
  lists the endpoints inside each partition copy, and the whole design's
  offset table in the integration notes; the cause of the partition's
  DRT-1231 found in the route stage's wires (the routed ECO stays off);
  the fairness model and the bench's survivors (above and below). Top run
  12 takes all of this from synthesis to the global-route stage at the
  fixed outline, with partition run 14's early views: setup -32.6 ps after
  placement and -90.9 ps after the global-route stage's repair, and at the
  clock-tree stage insertion 701.0 ps, skew 147.3 ps, partition pins 14.7
  ps apart and every head bank clock within its planned offset
  (`runs/suwannee_tm-run12.rst`). Its global route alone leaves 5 tracks
  of overflow. The -884.6 ps first read there with global-route
  parasitics came from a probe that read the constraints before the
  clocks were propagated; read after the tree, the same route gives
  -181.0 ps against -93.5 ps on the placement estimate.
- Top run 13 (`runs/suwannee_tm-run13.rst`, run 12's placement, early
  views of partition run 15, scripts of commit 5fc723c) has the port
  clocks on chains of their own (every port clock's registers within 1.5
  ps of their mean), clock gates moved to nearer taps, zone branches that
  end at the zone's centre and zones split to 120 um: insertion 620.2 ps
  and skew 132.2 ps at the clock-tree stage. Setup reads -101.7 ps after
  the global-route stage; the route stage's hold repair takes the
  functional mode from -161.6 to -37.2 ps with 7,905 buffers and shift
  mode to +15.0 ps with 623, and its global route leaves 44 tracks of
  overflow with setup at -116.8 ps on global-route parasitics. Its detailed
  route, now run to the router's own end, has not finished (see below).

Each figure names the run that made it (`runs/index.rst`); the bench
figures come from the partition's sign-off run at commit bf86dea, and
partition run 14's sign-off run ran at commit cf1a0fb with a clean working
tree in a separate checkout (`runs/port_sched-run14.rst`). The figures of
this README come from commits up to f970a49 (records); the scripts stand at b1a9361.

| target | required | measured | run |
|---|---|---|---|
| departure rate, sustained workload, lowest port | 390.6 M cells/s | 390.625 M cells/s | signoff bench at bf86dea |
| bench runs | all pass | 24 of 24 items (12 runs) | signoff bench at bf86dea |
| line and branch coverage, partition RTL | 90% each | 100% of 897 lines, 100% of 319 branches | signoff coverage at bf86dea |
| mutants caught, partition RTL | 85% of all, 70% in control logic | passes: 29 of 30 (survivor 9), 18 of 20 in control logic (survivors 105 and 107) with the unit bench run `fastrefill`; 17 of 20 by the design's own bench, which binds at a release; none of the survivors can change a pin of the top (see below) | signoff mutants, port_sched run 14 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 groups pass, 6 not applicable | port_sched run 14 |
| partition setup, SS | met | +5.112 ps (run 13: +0.025 ps) | signoff slack, run 14 |
| partition hold, FF | met | met (+1.498 ps; run 13: +0.124 ps); removal met | signoff slack, run 14 |
| partition slew | 320 ps | no pin over | signoff electrical, run 14 |
| partition insertion delay and skew, core_clk | 600 ps in all (200 ps planned inside), 80 ps skew | 318.6 ps, skew 53.2 ps (run 13: 328.8 ps); run 15 with the designed tree: 306.6 ps, skew 40.2 ps | check-clock-port_sched, runs 14 and 15 |
| partition hold-buffer area | under 8% of cell area | 3.40% (5,026 buffers) | check-hold-buffers-port_sched, run 14 |
| partition SLVT share, utilization | under 25%; 53% at the start | 11.7%; 52.9% at the start, 56.0% after routing | check-cells-port_sched, run 14 |
| partition SRAM clock offsets | about -40 ps each | within 25 ps of plan; no slack below zero at SS and FF | offset-table-port_sched, run 14 (the integration notes' table is still run 13's) |
| partition routing, DRC, LVS, IR drop, power | clean; 1% | routing, DRC (54 of 266 windows), LVS (traced, no devices) clean; power passes; IR passes; 35.70 mW on the sustained workload | signoff, run 14 |
| partition scan | both chains flush | 10,794 and 86 flops, 0 mismatches | `make scan-flush-port_sched` on run 14's final.v |
| top cells | about 65,000 planned at RTL freeze (first estimate 14,000), 130,000 logic cells allowed by sign-off | 65,245 logic cells after synthesis | suwannee_tm runs 6 and 7 |
| top setup WNS after placement, SS | no worse than -0.06 ns | -60.3 ps (run 6: -27.1 ps) | suwannee_tm run 7 |
| top insertion delay | at most 600 ps | 908.4 ps at a head-slice register (routed, SS); 620.2 ps at run 13's clock-tree stage (placement estimate, not routed; run 12: 701.0 ps) | check-clock-suwannee_tm, runs 11 and 13 (`runs/suwannee_tm-run13.rst`) |
| top setup and hold, final views | met | setup -36.55 ps at SS, hold -93.10 ps (SS and FF) | suwannee_tm run 11, final stage's report |
| top hold-buffer area | under 8% of cell area | 9.33% (14,565 cells, mostly HB4xp67) on the routed database; run 6: 12.71% | check-hold-buffers-suwannee_tm, run 11 |
| top SLVT share | under 25% | 11.7% after the ECO | check-cells-suwannee_tm, run 11 |
| top routing | no violation | 2,557 router violations after iteration 2, where the route stops (run 7: 7,863 after iteration 2) | suwannee_tm run 11 |
| top setup and hold, sign-off | met | setup -46.6 ps at SS (69 endpoints), hold -64.5 ps at FF (456 endpoints) | signoff slack, suwannee_tm run 11 |
| top skew, trunk match | 100 ps; 20 ps | 203.7 ps; 48.3 ps (run 11); 132.2 ps; 13.2 ps at run 13's clock-tree stage, placement estimate | check-clock-suwannee_tm, runs 11 and 13 |
| top port clocks, registers near their mean | within 30 ps | 0.3 to 1.5 ps at run 13's clock-tree stage (run 11: up to 132.2 ps) | check-clock-suwannee_tm, run 13 |
| top flat timing across the hierarchy | met; skew 100 ps | setup -36.5 ps at SS at the top, and -2.2 ps inside u_port0 (u_port1 -0.4, u_port5 -0.5 ps); hold -94.7 ps at FF at a DRAM request register; core_clk skew 203.7 ps (704.7 to 908.4 ps) | `make flat-timing`, run 11 with partition run 13 (partition endpoints: functional mode at SS only) |
| top static IR drop | 2% | 6.27% VDD, 7.43% VSS, at u_port1 (run 6: 36.2% and 21.6%); grid of commit ac82f1a: flow estimate 6.98 mV VDD, 6.42 mV VSS at the partitions, sign-off not run | signoff ir, suwannee_tm run 11; `runs/suwannee_tm-ir-drop.rst` |
| top scan | every chain flushes | 17 chains, 0 mismatches | `make scan-flush-suwannee_tm` on run 11's final.v with partition run 13's |

What is closed: the specification, interface, integration and review
documents; the Murphi cache and pipeline models and the slot-level
performance model (`make model` passes); full-size RTL of both levels,
frozen; the self-checking testbench with twelve runs, all passing, with
coverage and mutants in CI; constraints of both levels in both modes; the
flow from synthesis to GDS of both levels (scan swap and stitch, clock tree
with the SRAM clock pins hung about 40 ps early, the designed trunk at the
top, hold repair in each mode with each mode's own exceptions, fill,
routing, the setup ECO by threshold-voltage swaps (in rounds, with a slew
pass), the routed ECO for slew,
hold and removal with routing of the changed nets only (routed clean in
partition run 15 after runs 11 and 12 stopped with DRT-1231), extraction, KLayout stream-out, timing views one
corner per session); `make signoff` and the hand-off targets; the
partition, signed off at SIGNOFF PASS (run 14) with its GDS, abstract LEF
and timing views; the floorplan and scan
check, the four-state reset check (`make xcheck`), the scan flush, and the
clock, hold-buffer, cell, offset-table and flat-timing scripts
(`scripts/checks/`), each seen to fail on its fault case. The top reaches
GDS with a whole sign-off run (run 11, SIGNOFF OPEN): its equivalence with
the partitions' scan inputs held at 0 under `[[inserted]]`, the bench,
gate-level, crossing, structure, grid, power and constraint groups pass
there, and its 17 scan chains flush.

What is open, each also in `signoff/pending` where sign-off judges it:
- Partition: run 14 is the signed-off partition (setup +5.112 ps, hold
  +1.498 ps). Run 15 routes the designed clock tree (insertion 306.6 ps,
  skew 40.2 ps, hold cells 2.79%) with the routed ECO on again. Its route
  left hold at -10.0 ps, which the routed ECO repaired to +5.06 ps and
  routed to zero violations: with the nets over their own pin strips
  rerouted first, DRT-1231 did not recur. Its sign-off run ends SIGNOFF
  FAIL with 27 groups passing: electrical fails, 43 pins over the slew
  limit (362.2 ps at SS), all loads of one BUFx24 net with 104 AND3 gates
  that neither ECO split, and routing failed only where its router was
  killed for memory and passes on a run of its own
  (`runs/port_sched-run15.rst`).
- Flat timing now lists the worst endpoints inside each partition copy. On
  run 11 with partition run 13 (functional mode, SS) it finds setup misses
  that the top's worst hid: -2.2 ps in u_port0 (23 endpoints), -0.4 ps in
  u_port1 and -0.5 ps in u_port5, all at
  `u_descriptor.g_bank[1].u_queue.data[294]`; hold inside every copy is
  +28.2 ps. The FF and shift-mode sessions were killed for memory and have
  not been read, and the committed offset table's flat FF columns read
  "not run", so `make offset-check` fails until it is regenerated.
- Partition synthesis on this machine gave 63,664 logic cells, against
  62,548 for run 10 (on an earlier machine) with the same RTL and scripts,
  and the floorplan sized the partition 0.432 um wider (137.808 um) than
  the outline that the specification derives; both outlines are now fixed
  in the floorplan settings, so the count no longer moves the die. On this
  machine synthesis
  repeats exactly (a clean-clone CI run at commit 3341090 gave the same
  63,664 cells and 12,327.4 um2); the earlier machine's tools were not
  compared, so the cause is not found.
- The top has no clean route. Run 11's router, stopped after iteration 2
  so that the final views, GDS and a sign-off run fit in one working
  session, left 2,557 violations (M2 end-of-line keep-outs 597, M3 metal
  spacing 411), after 26,458 and 4,768 after iterations 0 and 1. A full
  route needs more iterations, each of 30 to 75 minutes at 35 to 41
  GB on 14 threads, so nothing else of size runs beside it. The settings
  that brought it here: no M6 held back over the east partitions (run 10),
  and half of M2 and 30% of M3 held back for the pins (trial 10b). The
  forced stop is now taken away, since the partition's route fell from
  4,735 to 126 violations in its fourth iteration. Run 13's detailed
  route was stopped twice for memory, the second time at 60% of its first
  pass (17,248 violations) by a CI dry run beside it, and its third start
  from the filled database cannot finish in this working session.
- Top timing: the placements of runs 7 and 8 are 33 and 73 ps worse than
  run 6's, with the refill request lanes' ready inputs driving 40
  data-register enables from pins spread over 40 um; run 8 reads -181.7 ps
  at global route, and its functional hold repair stopped at -90.1 ps on the
  refill lanes' response data registers (not diagnosed). Run 6's sign-off
  read setup -211 ps, output setup -126 ps, hold -61 ps at FF and removal
  -34 ps in shift mode; the removal miss has the same cause as the
  partition's (below), which run 8's hold repair no longer shares.
- The insertion delay target of 600 ps is missed at the top: 908.4 ps in
  run 11, whose tree started at the pin and spread over the whole die. The
  clock stage is now a BUFx16f trunk every 200 um to a tap in the column
  and on to each partition pin, and 25 zones of the top's registers, each
  driven from the tap through a branch that ends at the zone's centre,
  built as trees of their own and delayed to the partitions' mean flop;
  clock gates and leaves whose registers arrive over 30 ps from the mean
  move to nearer taps. At run 13's clock-tree stage (placement estimate,
  late arrivals) check-clock reads insertion 620.2 ps and skew 132.2 ps,
  with the top's registers at 482.4 to 614.5 ps from the 1st to the 99th
  percentile and the partition pins 13.2 ps apart
  (`runs/suwannee_tm-run13.rst`). The partition pins arrive at 267 to 281
  ps and the partitions' flops 256 ps (mean) to about 300 ps (latest)
  behind them, so the whole window sits near 600 ps; the trunk's repeaters
  are already the fastest that keep the clock slew limit
  (`runs/suwannee_tm-trunk-repeaters.rst`). `apb_clk`'s registers lie in
  two groups, at the west edge and beside the column, and its skew (146.3
  ps) is open. The trunk's 0.16 um rule on M6 and M7 stops the global
  router (GRT-0228), so it is put on the long trunk nets just before
  detailed routing.
- The top's route fails most in the channel between the east partition
  rows (x 575 to 605 um), where refill lane 3's logic stands: 1,386 of the
  1,606 nets routed there have a cell inside it and 108 pass through
  (`runs/suwannee_tm-placement-dataflow.rst`). Fencing the top's units in
  the specification's regions put every unit in place but ended global
  routing with 908 to 1,218 tracks of overflow against run 9's 2, with 49%
  more wire, since refill-to-slice nets then cross the banks; it was not
  adopted, and the top's placement stays as it was.
- The top's scan chains are stitched by placement before the clock tree,
  so most of the top's hold violators are scan inputs between flops on
  leaves far apart in arrival. A reorder of the chains by clock arrival
  (`flow/scan_reorder.tcl`, not yet called by the flow) takes the scan-input
  hold misses on run 13's first global-route database from 714 to 45 at SS
  and from 3,154 to 829 at FF, for 1.4% more scan wire
  (`runs/suwannee_tm-scan-reorder.rst`).
- Top static IR drop: run 11 reads 6.27% on VDD and 7.43% on VSS at
  sign-off, both inside u_port1's footprint, against 2% at the top (run 6:
  36.2% and 21.6%). The drop built up along the partitions' 0.12 um M5
  supply pins, since the analysis draws each partition's current at the
  middle of its pins. The grid now has centre pairs there (commit
  ac82f1a): the flow's estimate on a fresh pdn stage reads 6.98 mV on VDD
  and 6.42 mV on VSS at the partitions, against 34.9 mV on run 11's grid
  (`runs/suwannee_tm-ir-drop.rst`). Sign-off has not run on it.
- Sizes: the partition synthesizes to about 64,000 logic cells and the top
  to about 65,000, about three times the first estimates of 22,000 and
  14,000. The planned sizes are corrected to the frozen RTL (specification,
  Planned sizes at RTL freeze), and the whole design holds about 575,000
  cells against the requirements' estimate of about 190,000. The cause is
  state kept in flops: the partition's four slot-state bits for each of
  1,024 flows with their decode and read ports and its descriptor write
  queues, and the top's 16-entry pending queues of the eight head slices
  and 16-entry response pools of the four refill lanes. Nothing is padded
  or cut to move the counts.
- The fakeram macros have abstract, typical-only models, so every memory
  timing is an estimate.
- In shift mode OpenSTA passes no clock through a clock gate whose test
  enable is held at 1, so the project's clock check leaves 44% of the
  partition's flops unmeasured there; sign-off times them.
- Mutant draws at commit 66e78cb (`signoff run --only
  lock,design,bench,mutants`): top 28 of 30 (survivors 15 and 23) and 19 of
  20 in control logic (survivor 95), with mutant 7 caught by `weights`;
  partition 29 of 30 (survivor 9) and 18 of 20 (survivors 105 and 107),
  with mutant 22 caught by `minreset` and 104 by `fastrefill`. Mutant 22
  ends the reset handshake one port edge early, which breaks the stated
  hold-off of ten port edges after `port_rst_n` rises. None of the six
  survivors can change a pin of the top under legal stimulus:
  - 15 inverts one SRAM address bit on reads, writes and the init sweep
    alike, which only permutes the rows.
  - 23 changes a segment's search result only when `low_any` hides that
    result. `make low-first-proof` (k-induction) proves the search result
    unchanged whatever `low_first` holds while `low_any` is clear. `make
    low-first-mutant-proof` proves, by PDR on a miter of the calendar and
    a copy with the mutant as the mutated netlist has it (segment 5's
    stage-13 low value with bits 3 and 2 set), that every output of the
    calendar is unchanged from a zero start with free inputs (941 s at
    8d2753c; its fault case fails, `runs/bench-survivors.rst`). Sign-off's
    own equivalence step did not finish on that run (killed for memory),
    so it still counts 23.
  - 95 needs a prefetch register loaded but not valid; `loaded` is set only
    on a valid entry and every clear clears both.
  - 9 opens the enqueue queue's clock gate, so the entry after the tail is
    written every cycle; that entry is read only with all eight entries
    full, and the queue holds seven at most, since the partition lowers
    `enq_ready` at three and the top's send path adds four more.
  - 104 also marks a reinserted flow parked on its new head slot. The mark
    counts only if a refill for that slot is decided before the flow's next
    release rewrites it, that is within 9 cycles of the grant that frees the
    slot; with the top's head latency of 3 the fastest answer (sent the
    cycle after its request is taken) is decided 11 cycles after the grant.
    The unit bench run `fastrefill` (head latency 6, the longest the
    interface allows, with answers 1 to 3 cycles after the request is
    taken) catches it: the partition's sign-off lists it as an extra
    bench, and run 14's mutant check no longer counts 104 as a survivor.
    A release run leaves extra benches out.
  - 105 lets a weight command issue during the init sweep, and none reaches
    a partition then: the APB bridge sees `core_ready` fall within the
    40 ns minimum core reset and refuses accesses, the reset flushes the
    command FIFO, and `core_ready` rises only after every `init_done`.
  - 107 drops the reset of `cmd_modify`, which follows `cmd_issue` and so
    is 0 from the second edge of a core reset; it differs only in the first
    reset cycle, on the partition's `cfg_rdata`, which the top's register
    block, in reset too, never passes on.
  Weaknesses: the catch of 7 needs port 3's answer to take lane 1's entry
  13 while the idle lookup lines match it. Neither the entry order (lowest
  free) nor the partition's `grant_flow` and `grant_slot` between grants
  is stated, so no stimulus can catch it whatever entry the answer takes
  (`runs/bench-survivors.rst`); it does so in 9 of the 14 held bursts of
  `weights` (scratch trace, not measured again), and the rules it then
  breaks are stated and checked; the catch of 22 rests on the stated exact
  hold-off, and `minreset` and `resets` fail unless every port sends a word
  at the tenth edge after some reset; the catches of 100 depend on where
  bank 0's write-queue pointer stands after the earlier traffic; the RTL
  assertions catch some mutants in the bench, but the mutant check reads
  the RTL without them. `bucket` now starts its wrapped search from V at
  bucket 37, and `sweep` takes every flow of every port.
- The bench runs' lengths: `corners` cannot fall below about 33,000 core
  cycles while mutant 16 of the top draw (bit 14 of port 3's statistic in
  the register block's read mux) must stay caught, so ENQ_PORT_ERR's
  saturation and the fine-tag case run beside its long port run. All runs
  together take 167,102 core cycles; sign-off's bench runs at 66e78cb
  took 36.5 s at load 17, with no note. Earlier sign-off runs read 41 s at
  load 20, and the partition's bench with `fastrefill` 43 s, over the 40 s
  at which sign-off notes that gate-level and mutant runs slow down.
- The bench's fairness check rebuilds V from the pins as a range. The model
  bounded V by each backlogged flow's tag plus one calendar turn, but a
  light flow whose increments stay short of V's advance across its
  reinsertions falls further behind each round until its tag goes stale
  and restarts at V (specification, Grant). When `order` drained with
  every MAC at full rate, flow 454 of port 6 came back 146 buckets behind
  V. The model now follows that restart and bounds V by the highest tag
  bucket inserted (commit f65ef7e), `order` drains at full rate, and the
  specification's fairness bound now holds over intervals in which no tag
  goes stale. The model now also follows parked flows (commit a668629). A
  grant may have parked its flow unless the answer for its new head cell
  was taken no later than 6 cycles after a lower bound of the grant's cycle
  (specification, Flow state), and such a flow bounds V only from its next
  grant on. `order` answers port 6's requests 30 cycles late for its first
  two idle probes, the stimulus of the mix `+fair_latency=30` that failed
  at grant 24. It passes with 9,540 pair checks there (worst 97.6% of the
  bound), and the mix and seed 2 with random request readiness pass too.
  The park test is loose (1,153 grants flagged for 237 parks), and with
  answers 50 or more cycles late the check passes at about 5% of the bound
  (`runs/bench-parking.rst`).
- Partition runs 10 and 11 and top runs 6 to 9 ran their later stages by
  hand or with `make -o` on the committed scripts, where a settings change
  would have rebuilt earlier stages unchanged (see their records). Run 11
  started from an empty build folder, but `make signoff` itself has not yet
  been run from a clean checkout: a top route alone outlasts a working
  session here.
- The final stage's timing report reads the SPEF back at each corner; on
  the partition's routed ECO it read -54.80 ps at SS, as sign-off did
  (-54.798 ps).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, KLayout, ImageMagick
and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur and gcc (Debian
package rumur). Only SIGNOFF PASS is signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the CI sequence: signoff lock, design, bench, coverage and mutant checks, partition flow through global placement, floorplan and scan check, early constraint checks of both levels |
| `make bench` | builds the bench once and runs its twelve runs on the RTL |
| `make model` | the two Murphi models and the performance model (outside CI) |
| `make place-port_sched` | partition from synthesis to detailed placement |
| `make cts-<level>`, `groute-<level>`, `route-<level>`, `eco-<level>`, `eco-route-<level>`, `final-<level>`, `gds-<level>` | the later stages: clock trunk and trees (`clock_build.odb`), then their balance and setup repair in a session of their own, global route, hold repair with fill and detailed route, setup repair by threshold-voltage swaps on the routed database, slew, setup and hold repair with every move on the routed database and routing of the changed nets (each ECO a copy where the level has no settings for it), extraction and final views, GDS by KLayout |
| `make abstract-port_sched` | the partition's LEF and its SS, FF and TT Liberty, one corner per session, from the routed database (`ABSTRACT_SOURCE=clock_tree` for early views) |
| `make place-suwannee_tm` | top from synthesis to detailed placement, with the partition's views |
| `make check-floorplan-port_sched` | floorplan and scan targets on the placed partition |
| `make xcheck` | resets at their minimum length on the top RTL in Icarus, then no X on any ready, valid, credit or APB response pin for 2,000 core cycles. `make xcheck-fault` must see it fail on two reset faults |
| `make scan-flush-port_sched` | traces both scan chains of `build/port_sched/place.v` (or `NETLIST=`) and shifts a pattern through each in Verilator with the scan clocks at 10 ns. `make scan-flush-fault-port_sched` must see it fail on a swapped, a cut and an aliased chain |
| `make scan-flush-suwannee_tm` | the same for the 17 chains of `build/suwannee_tm/place.v`, with the partitions as the netlist in `PARTITION_NETLIST` (default `build/port_sched/place.v`) |
| `make check-clock-<level>` | insertion delay and skew with propagated clocks, scheduled offsets left out |
| `make check-hold-buffers-<level>` | hold buffer area against the standard-cell area |
| `make check-cells-<level>` | SLVT share, utilization and cells by kind |
| `make offset-table-<level>` | the offset table at SS and FF, with slack on both sides of every scheduled element |
| `make offset-table` | the offset table of the whole design (both levels' own runs and the flat run, at SS and FF) into `OFFSET_DIR` (default `build/offset_table`) |
| `make offset-check` | regenerates it and compares it with the copy in `doc/integration.rst`, within 0.1 ps |
| `make flat-timing` | setup and hold of the top with every partition copy, the worst setup and hold endpoint inside each partition copy, and skew across the hierarchy; each session writes its offset table to `FLAT_DIR` |
| `make check-faults` | runs each of the checks above on its fault cases (seven), which it must fail |
| `make low-first-proof` | the calendar's `low_first` property proof (k-induction) and its fault case |
| `make low-first-mutant-proof` | equivalence of the calendar and its copy with top mutant 23 (PDR on a miter, `PROOF_TIMEOUT` 3,600 s) and its fault case, which must fail |
| `make signoff` | in a clean checkout: both levels to GDS, `signoff run` on each, the project checks above, the fault cases and the hand-off views (`scripts/signoff.sh`; `KEEP_BUILD=1` reuses build/); outside CI |
| `make handoff-port_sched`, `make handoff-suwannee_tm`, `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, routed netlist, SPEF and the constraints of each mode written flat from the final database, of a level under `build/handoff/<level>` with SHA256SUMS |

Set `NUM_THREADS` (default 4; `make test` runs the partition's flow on 6) to pin the thread count. Build output goes to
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
