# Suwannee-TM top level: limits from the specification
kind = "block"
kit = "asap7"
# Planned 65,000 cells at RTL freeze (the first estimate was 14,000); ceiling twice that
cells = 130000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = ["port_clk*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.01, 0.08]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.30]

# Scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = ["port_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.08]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.30]

# Enqueue lanes, south
[[timing.port]]
name = ["enq*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# DRAM refill lanes, east
[[timing.port]]
name = ["dram*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Departure ports, north, each on its port clock
[[timing.port]]
name = ["dep*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB, west
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other ports: clocks, resets, scan and test
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: every departure port full
[[goal]]
figure = "bench_dep_rate_min_mcps"
min = 390.6

# Outline derived at RTL freeze: 816.480 x 408.240 um, 2:1, channels 10.8 um
[[goal]]
figure = "die_area_um2"
max = 333320
