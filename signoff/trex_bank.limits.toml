kind = "block"
kit = "asap7"
cells = 40000

[timing]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.03958
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x128 = 2.0
