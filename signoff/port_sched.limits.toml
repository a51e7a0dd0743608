# Port scheduler partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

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
