include = ["signoff/trex_bank.limits.toml", "signoff/trex_bank.ports.toml"]
name = "trex_bank_r18"
design = "designs/trex_bank.json"

[files]
synth = "build/synth/trex_bank/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Folder of the views just built from the spare stage's layouts, which `make views` copies
# into views/.
[vars]
views_build = "build/spare/views"
# Folder of the layout judged: the spare stage's final one, or with -D its first stage's
# routed one, whose extraction the second stage reads.
layout = "build/spare/pnr-bank"

[[mode]]
name = "func"
sdc = ["constraints/trex_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trex_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# In the top's testbench only, around this level.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan, and placement stitches the chains"

[[allow]]
what = "unread_input"
names = ["evt_gate_num[1]", "evt_gate_num[2]", "evt_gate_num[3]"]
reason = "a bank picks the event's copy of its cuts by bit 0 of the event number alone; the gate bus carries the whole number because the engine, on the same bus, needs it"

[[rebuilt]]
committed = "views/trex_bank/*.lef"
built = "$views_build/trex_bank/*.lef"

[[rebuilt]]
committed = "views/trex_bank/*.lib"
built = "$views_build/trex_bank/*.lib"

[[rebuilt]]
committed = "views/trex_bank/*.sdc"
built = "$views_build/trex_bank/*.sdc"

[[rebuilt]]
committed = "views/trex_bank/*.csv"
built = "$views_build/trex_bank/*.csv"

# The spare stage adds spare cells and their tie cells in sites freed from fill, gives
# cells smaller sizes where they stand to pay for them, and moves and removes none.
[frozen]
start = "build/eco/pnr-bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The planned spares and tie cells (doc/floorplan.rst, "Spare cells"), and no more.
[[goal]]
figure = "cells_added"
max = 135

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
