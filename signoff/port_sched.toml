include = "signoff/port_sched.limits.toml"
design = "designs/port_sched.json"

[files]
synth = "build/port_sched/synth.v"
odb = "build/port_sched/final.odb"
gds = "build/port_sched/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/port_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/port_sched.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Partition port budgets. The top registers every core_clk port in the channel
# beside the partition, so 40% of the period lies outside on each side. The top
# registers the departure port at the die's north pins, up to a partition height
# away, so 60% of port_clk lies outside for dep_*.
[[timing.port]]
name = ["dep_*"]
modes = ["func"]
input_ns = [0.0, 1.536]
output_ns = [0.0, 1.536]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings: departure FIFO from core_clk to port_clk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["*.g_wr_gray_sync[*].u_sync.d", "*.g_rd_gray_sync[*].u_sync.d", "*.rd_clear_ack", "*.rd_clear_req", "*.rd_clear_want", "*.u_wr_ack_sync.d", "*.u_wr_req_sync.d", "*.u_wr_want_sync.d", "*.g_lost_sync[*].u_sync.d"]
reason = "Gray-coded FIFO pointers, the four-phase reset handshake flags and the two departure-loss levels (each held two port cycles, four core cycles, and named after the synchronizer input they drive) each cross in a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["*.entry"]
reason = "FIFO words are read only after their write pointer has passed the synchronizer, and stay unchanged until popped. Each side of the FIFO takes a reset that changes only at an edge of its own clock (unless it asserts within one cycle of the previous release), so at a reset assertion the write pointer and the written entry's clock gate stop at the same edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and reaches only a reset_sync pair, which releases it on its own clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# Power: the partition is fed over its M5 supply pins
[power]
mode = "func"
workload = "test=workload"

# Partition bench: the longest head latency that the interface allows (6),
# with refill answers 1 to 3 cycles after the request is taken, bursts of
# enqueues to idle flows that fill the enqueue queue, weight commands timed
# against their bound at a busy descriptor bank, responses for idle flows
# among a storm of wake-ups, and the fairness bound for flows whose tags
# move by 64 units per cell in every bank
[[extra_bench]]
top = "tb_port_sched"
files = ["tests/unit/port_sched/tb_port_sched.sv"]
plusargs = ["+test=fastrefill", "+test=activate", "+test=weightwait", "+test=wakestorm",
            "+test=finetags"]
