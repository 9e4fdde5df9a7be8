kind = "block"
kit = "asap7"
cells = 48000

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
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram7_64x256 = 1.6
