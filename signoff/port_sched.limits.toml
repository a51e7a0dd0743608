# Port scheduler partition: limits from the specification
kind = "block"
kit = "asap7"
# Planned 64,000 cells at RTL freeze (the first estimate was 22,000); ceiling twice that
cells = 128000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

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

# Outline derived at RTL freeze: 137.376 x 187.920 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 25816
