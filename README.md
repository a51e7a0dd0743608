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

![Routed top, run 19 (signal wires)](runs/suwannee_tm_run19_route.png)

![Routed partition, run 20](runs/port_sched_run20_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the constraints in `doc/constraints.rst`, the integration
notes in `doc/integration.rst` and the design review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

The RTL was frozen at commit 3eb8c54 (with 6a1db35, which starts the
partition's simulation assertions after reset) and changed after it to mend
faults seen at the pins: refill answers for parked flows sent one per cycle
overflowed the parked-ready queue, tag reads, weight commands, enqueues and
activations could wait without bound at a busy descriptor bank, a bucket
change cost slots when every increment was equal, resets that asserted
between clock edges reached the two-clock FIFOs through logic (commit
a806d6b, with 88b7a23), and a one-bank port took only one enqueue per 3.2
grants, which stalled its lane's other port (commit 2cf3fdd, the link
store). Commits ccd061d and 2cf3fdd also restructure two paths that layout
runs missed, with the same bench results cycle for cycle. The
specification derives the die outline from the frozen RTL: partition
137.376 x 187.920 um, die 816.480 x 408.240 um (die_area_um2 333,319.8),
fixed in the floorplan settings. The partition RTL of 2cf3fdd has 76,544
logic cells and 11,640 flops in synthesis (frozen RTL: 63,664 and 10,884)
and fills 58.9% of the same core at the floorplan, against the 53% that
the requirements set for the start (a miss, listed in `signoff/pending`).

- Partition: run 20 (`runs/port_sched-run20.rst`) lays out the RTL of
  commit 2cf3fdd to GDS and timing views with the bucket macro moved from
  the spine to the west edge. In the spine it made every east-west route
  along its height go round it, so global routes were 2.3 times the
  placement estimate and setup read -236 ps on them where the estimate read
  -4 ps (run 19, `runs/port_sched-run19.rst`). Run 20 routes clean, and
  its sign-off (`signoff run signoff/port_sched.toml -j 6 --record`, in
  this checkout with run 20's build folder, commit 1032a1d) ends
  **SIGNOFF PASS**: 28 groups, setup +5.914 ps at SS and hold +5.804 ps at
  FF, IR drop 0.80%, power 38.07 mW, mutants 29 of 30
  (`runs/port_sched-run20-signoff.txt`). Its first sign-off, before four
  new unit bench runs, was OPEN on the mutant check alone (25 of 30).
- Top: run 19 (`runs/suwannee_tm-run19.rst`, run 17's placement, final
  views of partition run 20) removes the two causes of run 18's routed
  misses. Each lane's DRAM request stage (the cone of `dram_reqN_ready`,
  the registers it ends on and the cells on to the request outputs) is
  moved beside the lane's pins ahead of the tree, and the clock trunk's
  global routes are lifted to M6 and M7, where its wide rule and the
  estimate that the tree is balanced on put it. The route stage routed
  clean (0 violations after iteration 7, 8,580 s, 40.6 GB on 12 threads),
  with 3,190 um of the trunk left on M2 to M5 against run 18's 10,352 um.
  Routed and extracted, setup read -22.74 ps (run 18: -85.75 ps), met by
  the ECO stage's threshold-voltage swaps, and hold -56.06 ps at FF over
  1,081 endpoints. The routed ECO added 583 functional and 1 shift-mode
  hold buffers and 68 slew buffers and routed 3,513 nets again, clean after
  the router's iteration 4 (8,302 s, peak 46.5 GB). The final stage, GDS
  and timing views followed, after two flow faults that sign-off found
  were mended: duplicate net and instance names in the netlist, and the
  clock trunk's 418 buffers without supply connections (`global_connect`
  skips do-not-touch cells). Run 19's sign-off (`signoff run
  signoff/suwannee_tm.toml -j 12 --record`, commit 925049d) reads setup
  -2.18 ps at SS (2 endpoints, from `dram_req3_ready`), hold -13.58 ps at
  FF (17 endpoints), removal -7.05 ps at FF in shift mode (`apb_rst_n`),
  and 19 pins over the slew limit (worst 880.8 ps at a slew-split buffer
  added by the routed ECO). It ends SIGNOFF FAIL only because the
  pending rows of DRC and LVS, which now pass, were still listed (rows
  removed since): DRC (on 673 of the die's 3,362 windows) and LVS have no
  other failing item. 21 groups pass, and routing (16 metal spacing items
  at the clock trunk's wide nets on M6 and M7), IR drop (2.70% and
  2.96%), slack, clocks and electrical are open
  (`runs/suwannee_tm-run19-signoff.txt`, 4,165 s). The lock check read
  N/A there, since that checkout has no lock beside it; CI's function
  checks compare the lock.
  `runs/index.rst` lists every run.
- Function on the RTL of 2cf3fdd: the 13 bench runs pass (`tb/run.sh`),
  `onebank` at 200.6 M cells/s for a one-bank port and 293.1 M cells/s for
  its lane's other port; coverage of the top 100% of lines and 99.83% of
  branches, of the partition 100% and 100% by its own bench. The idle
  probe of `order` is checked against the wait that the specification
  derives in grants (Idle flows and tag wrap: 35 with eight clamped flows),
  and seeds 1 to 10 pass (`tb/run.sh`, by hand).

Each figure below names the run that made it. The function figures come
from sign-off's function checks on the RTL of commit 2cf3fdd, run in this
checkout. CI dry runs from clean clones with an empty HOME passed their 7
steps at commit 866bc9a in about 16 minutes (the top's mutant draw 947 s
of it), at d46cc77 in 19 minutes beside a 12-thread route on the same
machine, at 4dcbfc7 in about 16 minutes, and at d26d9b5, after run 19's
flow changes, in about 16 minutes (synthesis 108 s, partition flow
through global placement 380 s, function checks 324 s). The last, at
811ca30 (the new `sweep`), passed its 7 steps in 1,218 s beside the top's
first sign-off run and a flat timing session on the same machine
(synthesis 177 s, partition flow through global placement 557 s,
function checks 296 s), and at fd18926 in 993 s with the machine to
itself (synthesis 130 s, partition flow through global placement 379 s,
function checks 301 s). The commits after fd18926 change the calendar
proof scripts and the final stage, which CI does not run, and this README.
Partition runs 19 and 20 ran at commits c882659 and 2cf3fdd in
separate checkouts, and run 20's sign-off in this checkout with run 20's
build folder; top run 19 ran at commit 0cc55f9 up to the route stage (some
of its comments were written while it ran), its routed ECO at 3f6117b and
its final stage, views and sign-off at 925049d, in a separate checkout
with run 19's build folder, and top run 18 at commits 5754101 to 89ce5e6, both on
run 17's placement, top run 17 at c882659 and top run 16 at a928dcd with the frozen
RTL. The figures of earlier runs are as their records say, and the
scripts stand at the commit of this README.

| target | required | measured | run |
|---|---|---|---|
| departure rate, sustained workload, lowest port | 390.6 M cells/s | 390.625 M cells/s with random lengths and 390.625 M cells/s with 128-byte cells | signoff bench at 2cf3fdd |
| bench runs | all pass | 24 of 24 items (12 runs) for the top, 17 of 17 for the partition with `fastrefill`; `onebank`: one-bank port 200.65 M cells/s, its lane's other port 293.07 M cells/s since `onebank` also writes a weight to port 0 (292.27 before); `resetedge`, outside sign-off's bench, passes | signoff bench at 2cf3fdd; `tb/run.sh` |
| line and branch coverage | 90% each | partition 100% of 1,061 lines and 100% of 394 branches by its own bench; top 100% of 1,583 lines, 99.83% of 586 branches (not `rtl/top/register_block.sv:121`, else) | signoff coverage at 2cf3fdd |
| mutants caught | 85% of all, 70% in control logic | partition: 29 of 30 (96.7%, survivor 27; 86.7% by the top's bench alone, which binds at a release), 19 of 20 in control logic (survivor 108), 1 set aside (run 20's sign-off: 25 of 30). Top: 27 of 30 (90.0%, survivors 10, 15 and 23), 19 of 20 in control logic (95.0%, survivor 100), with the new `sweep` (before it: 26 of 30 and 17 of 20) | partition: `signoff run --only lock,design,bench,mutants` on the RTL of 2cf3fdd with the tests of be9af03; top: run 19's sign-off at 925049d |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups (RTL 2cf3fdd, tests of 1032a1d). Run 16 (frozen RTL): SIGNOFF PASS, 29 groups | port_sched run 20's second sign-off; run 16 |
| partition setup, SS | met | +5.914 ps (run 19: +5.150 ps; run 17: -75.725 ps) | signoff slack, run 20 |
| partition hold, FF | met | +5.804 ps (run 19: +7.406 ps) | signoff slack, run 20 |
| partition slew | 320 ps | no pin over, worst 274.8 ps at SS | signoff electrical, run 20 |
| partition insertion delay and skew, core_clk | 600 ps in all (200 ps planned inside), 80 ps skew | 310.3 ps, skew 39.9 ps | check-clock-port_sched, run 20 |
| partition hold-buffer area | under 8% of cell area | 1.99% (3,309 buffers) | check-hold-buffers-port_sched, run 20 |
| partition SLVT share, utilization | under 25%; 53% at the start | 8.4%; **58.9% at the floorplan, missed** (the RTL grew after the outline was fixed at RTL freeze), 61.4% after routing | check-cells-port_sched, run 20; floorplan check in CI |
| partition SRAM clock offsets | about -40 ps each | all five within 25 ps of plan (-37.9 to -50.4 ps at SS), every slack at the scheduled elements positive | offset-table-port_sched, run 20 (also in the integration notes' table) |
| partition routing, DRC, LVS, IR drop, power | clean; 1% | routing, DRC, LVS clean; IR 4.97 mV on VDD (0.71%), 5.63 mV on VSS (0.80%); power 38.07 mW on the sustained workload | signoff, run 20 |
| partition scan | both chains flush | 11,544 and 92 flops, 0 mismatches | `make scan-flush-port_sched` on run 20's final.v |
| top cells | about 65,000 planned at RTL freeze (first estimate 14,000), 130,000 logic cells allowed by sign-off | 65,245 logic cells after synthesis | suwannee_tm runs 6 and 7 |
| top setup WNS after placement, SS | no worse than -0.06 ns | -14.45 ps with the east row channel blocked and early partition views (run 15: -47.57 ps; run 12: -32.64 ps) | suwannee_tm runs 16, 15 and 12 |
| top setup and hold, routed and extracted, before the routed ECO | met | setup -22.74 ps at SS (TNS -42.37 ps), met after the ECO stage's threshold-voltage swaps (+0.27 ps); hold -56.06 ps at FF (1,081 endpoints, both modes). Run 18: setup -85.75 ps (TNS -4.03 ns), hold -105.50 ps | ECO stage log and OpenSTA on run 19's ECO database and SPEF; run 18 |
| top setup and hold on the global routes, before detailed routing | met | setup -14.64 ps at one endpoint, hold +0.04 ps, with 3,297 functional and no shift-mode hold buffers (run 18c: -87.01 ps at 43 endpoints, hold +0.05 ps, 3,981 and 1 buffers) | route stage log, suwannee_tm run 19 |
| top insertion delay | at most 600 ps | 726.6 ps at the DRAM request register `dram_req2_data[0]` (routed, SS; run 11: 908.4 ps at a head-slice register); 620.2 ps at run 13's clock-tree stage (placement estimate) | check-clock-suwannee_tm, runs 19, 11 and 13 (`runs/suwannee_tm-run13.rst`) |
| top setup and hold, final views | met | setup +0.12 ps at SS, hold -18.54 ps (run 11: -36.55 ps and -93.10 ps) | suwannee_tm run 19, final stage's report |
| top hold-buffer area | under 8% of cell area | 3.78% (5,970 cells: 4,160 HB4xp67, 1,810 BUFx2; 556.5 um2) on the routed database (run 11: 9.33%) | check-hold-buffers-suwannee_tm, runs 19 and 11 |
| top SLVT share | under 25% | 15.2% of 86,649 cells on the routed database (run 11: 11.7%) | check-cells-suwannee_tm, runs 19 and 11 |
| top routing | no violation | router: route stage 0 violations after iteration 7 and routed ECO 0 after iteration 4, 0 antenna violations, global route 0 tracks of overflow; sign-off: 16 metal spacing items on M6 and M7, each at a clock trunk net; LVS (metal and vias traced to the cells' pins, the kit has no LVS deck) clean | route and routed-ECO stage logs, signoff routing and lvs, suwannee_tm run 19 |
| top setup and hold, sign-off | met | setup -2.18 ps at SS (2 endpoints, from `dram_req3_ready`), hold -13.58 ps at FF (17 endpoints), removal -7.05 ps at FF in shift mode (run 11: setup -46.6 ps, hold -64.5 ps) | signoff slack, suwannee_tm run 19 |
| top skew, trunk match | 100 ps; 20 ps | 160.0 ps; 54.0 ps on the routed database (run 11: 203.7 ps; 48.3 ps); 132.2 ps; 13.2 ps at run 13's clock-tree stage, placement estimate | check-clock-suwannee_tm, runs 19, 11 and 13 |
| top port clocks, registers near their mean | within 30 ps | 0.6 to 2.3 ps at the top's own registers (routed, SS); across the hierarchy port_clk1, 3, 5 and 7 registers 44.8 to 52.9 ps | check-clock-suwannee_tm and `make flat-timing`, run 19 |
| top flat timing across the hierarchy | met; skew 100 ps | functional mode: setup met at SS (+0.1 ps at the top, +5.9 ps in every partition copy); hold met at SS, at FF -13.6 ps on core_clk (a scan input of `g_refill[0]`) and -1.9 ps on apb_clk, every partition copy +5.7 ps or more; core_clk skew 160.0 ps (566.6 to 726.6 ps); shift mode not run | `make offset-table` (flat sessions, functional mode, SS and FF), run 19 with partition run 20 |
| top static IR drop | 2% | 2.70% VDD (18.9 mV at u_port0), 2.96% VSS (20.8 mV at u_port5) on the grid of commit ac82f1a (run 11: 6.27% and 7.43%) | signoff ir, suwannee_tm run 19 |
| top scan | every chain flushes | 17 chains, 0 mismatches | `make scan-flush-suwannee_tm` on run 19's final.v with partition run 20's |

What is closed: the specification, interface, integration and review
documents; the Murphi cache and pipeline models and the slot-level
performance model (`make model` passes); full-size RTL of both levels;
the self-checking testbench with twelve sign-off runs and `resetedge`, with
coverage and mutants in CI; constraints of both levels in both modes; the
flow from synthesis to GDS of both levels (scan swap and stitch, clock tree
with the SRAM clock pins hung about 40 ps early, the designed trunk at the
top, hold repair in each mode with each mode's own exceptions, fill,
routing, the setup ECO by threshold-voltage swaps (in rounds, with a slew
pass), the routed ECO for slew,
hold and removal with routing of the changed nets only (routed clean in
partition run 15 after runs 11 and 12 stopped with DRT-1231), extraction, KLayout stream-out, timing views one
corner per session); `make signoff` and the hand-off targets; the
partition of the frozen RTL, signed off at SIGNOFF PASS (runs 14 and 16) with its GDS,
abstract LEF and timing views; the partition of the RTL of 2cf3fdd laid
out to GDS and views in run 20 and signed off at SIGNOFF PASS; the top of
the RTL of 2cf3fdd laid out to GDS and views in run 19, with clean routes
in the route stage and the routed ECO;
the floorplan and scan check, the four-state reset check (`make xcheck`, whose port-reset fault
case no longer fails, see below), the scan flush, and the
clock, hold-buffer, cell, offset-table and flat-timing scripts
(`scripts/checks/`), each seen to fail on its fault case. On run 19 the
top's sign-off passes its equivalence with the partitions' scan inputs
held at 0 under `[[inserted]]`, the bench, gate-level, crossing,
structure, placement, grid, power, macro, parasitics, corner and
constraint groups, and LVS traces every item clean; its 17 scan chains
flush, and `make offset-check` passes (707 rows within 0.1 ps of the
integration notes' copy, 2,260 s on 2 threads).

What is open, each also in `signoff/pending` where sign-off judges it:
- The link store lets a one-bank port take enqueues near its departure
  rate, but the shorter enqueue hold acts only while every in-flight entry
  of the partition is in the enqueue's bank. A port with most, not all, of
  its flows in one bank still takes about one enqueue per three grants to
  that bank while it is busy, and no bench run covers that case. In
  `onebank` a one-bank port takes 168 to 171 M enqueues/s while it departs
  201 to 203 M cells/s, so a deep backlog runs down slowly. The
  performance model has no link store, and the measured waits in the
  specification's table of waits at a descriptor bank (23, 179, 27 and 88
  cycles) were taken before it and not again.
- The idle probe of `order` is a weak check. The pins do not show when the
  partition issues the probe's enqueue, and a departure count at the MAC
  is mostly the 20 to 34 cells already in the departure path, so the bench
  counts only the cells taken on the lane after the probe that leave ahead
  of it, against the 35 grants that the specification derives. A probe
  held 120 cycles late failed it on one of its three probes. The 70
  departures that the specification allows at the MAC from the issue are
  not checked.
- The partition starts at 58.9% utilization at the floorplan against the
  53% that the requirements set, since the RTL mended after the freeze
  keeps the outline fixed at the freeze. The floorplan check compares it
  with 53% and reports it as open while `port_sched_utilization` stands in
  `signoff/pending`; it fails if the row is removed, or if the target is
  met while the row is still there.
- `CAL_BUCKETS` values that are not a power of two, which the
  specification allows, fail a calendar assertion in the partition's unit
  bench (`CAL_BUCKETS=100`, runs `mixed` and `churn`, seed 1), on the frozen
  RTL too; the design is built and tested at 128 and 256 only.
- `make xcheck-fault` fails: its port-reset fault case (port 5's reset never
  asserted) passes the four-state check on this machine's Icarus, on the
  frozen RTL too: `dep5_valid` reads 0, not unknown, with the fault forced
  from time 0. Which register resolves it was not traced; Icarus takes the
  else branch of an `if` on an unknown condition, which may hide it. The
  core-reset case fails as it must.
- Partition mutants: run 20's second sign-off catches 29 of 30 (96.7%),
  86.7% by the top's bench alone, which is what binds at a release, one
  mutant above the bar; the unit bench runs `activate`, `wakestorm` and
  `finetags` catch 9, 15 and 19, and the top's `onebank` catches 23. A
  draw that moves could fall below the bar at a release, since those three
  runs are in the unit bench only. Survivor 27 (`!rd_clear_req` in the
  departure FIFO's `rd_active`) reads as redundant in the RTL, because
  `rd_clear_req` rises only while `rd_clear_want` is 1 and both fall
  together, but no proof was run. Survivor 108 (the reset of `cmd_modify`)
  appears from the RTL to reach a pin only as `cfg_rdata` in the cycle
  after a core reset asserts, while `cfg_rvalid` is 0, which the interface
  does not define; this was not simulated. `finetags` holds its flows to
  the bench's fairness bound, which leaves out the specification's lag
  terms, and `wakestorm` does not check by itself that the idle responses
  arrive while woken flows are queued (a build that looked inside the
  design showed it for seeds 1 to 3). The top's mutant draw catches 27 of
  30 (survivors 10, 15 and 23) and 19 of 20 in control logic (100). Synthesis still
  maps the descriptor's forward-window test without the macros'
  clock-to-output, which ABC takes as time 0; the path closes in run 20
  but giving ABC the macros' arrival times is not done.
- Top timing after routing (run 19, `runs/suwannee_tm-run19.rst`). Sign-off
  reads setup -2.18 ps at SS on 2 endpoints (`dram_req3_ready` to the
  DRAM request registers), hold -13.58 ps at FF on 17 endpoints (worst a
  scan input of `g_refill[0].pair_lookup_flow[10]`), and removal -0.74 ps
  at TT and -7.05 ps at FF in shift mode from `apb_rst_n` to the APB reset
  synchronizer. The routed ECO repaired hold on the unchanged wires'
  parasitics with a 5 ps margin, and hold read worse once its nets were
  routed and extracted; those paths were not traced, and no second routed
  ECO was run. Nineteen pins are over the
  320 ps slew limit, 15 of them inputs of the routed ECO's slew-split
  buffers (880.8 ps worst), which the stage judged on the placement
  estimate; their routed nets were not traced. Before the routed ECO the
  worst hold path ran between two clock zones balanced at SS and 138 ps
  apart at FF; the zones' spread at SS was not read. The trunk lift left
  3,190 um of the trunk below M6 (run 18: 10,352 um): `clock_trunk_net_60`,
  along the channel between the partition rows, still has 156 um on M2
  off its lifted guide.
  Earlier top routes: run 11's router was stopped after iteration 2 with
  2,557 violations, run 13's in its second pass after a global route with
  44 tracks of overflow, run 16's was killed for memory, and run 18 routed
  clean with larger misses. A top route needs the machine to itself
  (40.6 GB on 12 threads), and the routed ECO's route peaks at 46.5 GB of
  the machine's 47 GB, since it keeps the timing data of both corners
  while it routes.
- The insertion delay target of 600 ps is missed at the top: 726.6 ps at
  the DRAM request register `dram_req2_data[0]` in run 19 (run 11: 908.4
  ps), with core_clk skew 160.0 ps against 100 ps and the trunk's eight
  partition pins 54.0 ps apart against 20 ps (check-clock-suwannee_tm on
  the final database). At run 13's clock-tree stage (placement estimate)
  the same clock stage read 620.2 ps, skew 132.2 ps and 13.2 ps between
  the partition pins (`runs/suwannee_tm-run13.rst`); the spread that the
  routed trunk adds was not traced to its nets. The partition pins arrive
  near 270 ps and the partitions' flops 256 ps (mean) to about 307 ps
  (latest) behind them, so the whole window sits near 600 ps, and the
  trunk's repeaters are already the fastest that keep the clock slew limit
  (`runs/suwannee_tm-trunk-repeaters.rst`). `apb_clk` meets its skew at
  99.6 ps. Across the hierarchy port_clk1, 3, 5 and 7 registers lie 44.8
  to 52.9 ps from their mean against 30 ps, where the top's own registers
  lie within 2.3 ps.
- Top static IR drop: run 19's sign-off reads 2.70% on VDD (18.9 mV at
  u_port0) and 2.96% on VSS (20.8 mV at u_port5) against 2% at the top, on
  the grid with centre pairs along the partitions' M5 supply pins (commit
  ac82f1a); run 11 read 6.27% and 7.43% on the earlier grid
  (`runs/suwannee_tm-ir-drop.rst`). Each partition counts with its own
  run's 38.07 mW.
- Flat timing (run 19 with partition run 20, functional mode, by `make
  offset-table`): setup is met at SS (+0.1 ps at the top, +5.9 ps inside
  every partition copy) and hold at SS; at FF hold misses by 13.6 ps on
  core_clk and 1.9 ps on apb_clk at the top, and every partition copy
  holds +5.7 ps or more. Shift mode was not run on run 19. The offset
  table in the integration notes is regenerated from these databases;
  head bank `u_head4` sits at -9.1 ps against the planned -40 ps (25 ps
  allowed), with every slack in the table positive. `make offset-check`
  regenerated it from run 19's final database (after the supply
  connections) and partition run 20's, and matched all 707 rows within
  0.1 ps; `scripts/signoff.sh` runs it after the flow and before the
  hand-off.
- `make signoff` has not run from a clean checkout. The top's flow does
  not fit a working session: global placement and placement took 2,000 s
  and 3,219 s, the clock tree 948 s and the route stage to fill 1,826 s on
  6 to 8 threads (runs 14 and 15), and a detailed route of the top needs
  more than two hours on 14 threads and about 38 GB. On the machine of top
  run 16 and partition run 17 the same stages ran about twice as fast
  (global placement 1,410 s, placement 1,505 s; the whole partition flow to
  its views in about 2 h 30 min on 8 threads).
- No release: the hand-off set of a signed-off top, release notes and the
  `v1.0` tag wait for a top that signs off.
- Partition synthesis of the frozen RTL gave 63,664 logic cells, against
  62,548 for run 10 (on an earlier machine) with the same RTL and scripts;
  both outlines are fixed in the floorplan settings, so the count no longer
  moves the die. On this machine synthesis repeats exactly (a clean-clone
  CI run at commit 3341090 gave the same 63,664 cells and 12,327.4 um2);
  the earlier machine's tools were not compared, so the cause is not
  found.
- Sizes: the frozen RTL's partition synthesized to about 64,000 logic cells
  (the RTL of 2cf3fdd to 76,544) and the top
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
- Survivors 5, 93 and 96 of the top's draw on the RTL of 2cf3fdd each let
  one flow's parked flag clear on the refill answer for its other slot.
  `sweep` now holds the answers of one slot at a time, so that every flow
  of every port parks on each slot and takes the other slot's answer
  first, and it catches all three when they are applied by hand to a
  scratch copy of the RTL. Survivor 100 changes no output of the calendar
  (`make prefetch-proof`), and 10 could show only after a core reset shorter
  than its 40 ns minimum (`runs/bench-refill-order.rst`). Run 19's sign-off
  draws the same mutants and catches 5, 93 and 96, leaving 10, 15, 23 and
  100, none of which a legal stimulus can show at a pin by the analysis
  and proofs above.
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
| `make test` | the CI sequence: signoff lock, design, bench, coverage and mutant checks, partition flow through global placement, floorplan and scan check, the `resetedge` bench run, early constraint checks of both levels |
| `make bench` | builds the bench once and runs its twelve runs on the RTL, and `resetedge`, which checks that every reset input of every two-clock FIFO changes only at its own clock's edge; it binds a check into the design, so it stays out of sign-off's bench and CI runs it as a step of its own |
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
| `make prefetch-proof` | the calendar's prefetch registers are never loaded without being valid (k-induction), and its fault case |
| `make signoff` | in a clean checkout: both levels to GDS, `signoff run` on each, the project checks above, the fault cases and the hand-off views (`scripts/signoff.sh`; `KEEP_BUILD=1` reuses build/); outside CI |
| `make handoff-port_sched`, `make handoff-suwannee_tm`, `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, routed netlist, SPEF and the constraints of each mode written flat from the final database, of a level under `build/handoff/<level>` with SHA256SUMS |

Set `NUM_THREADS` (default 4; `make test` runs the partition's flow on 6) to pin the thread count.
With `ROUTE_STOP_AT_FILL=1` the route stage ends after hold repair, global
route and fill, so that the global route can be judged first, and with
`ROUTE_FROM_FILL=1` it starts again from that filled database and routes
in detail only. Build output goes to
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
