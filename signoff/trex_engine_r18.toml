include = ["signoff/trex_engine.limits.toml", "signoff/trex_engine.ports.toml"]
name = "trex_engine_r18"
design = "designs/trex_engine.json"

[files]
synth = "build/synth/trex_engine/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Folder of the views just built from the spare stage's layouts, which `make views` copies
# into views/.
[vars]
views_build = "build/spare/views"
# Folder of the layout judged: the spare stage's final one, or with -D its first stage's
# routed one, whose extraction the second stage reads.
layout = "build/spare/pnr-engine"

[[mode]]
name = "func"
sdc = ["constraints/trex_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trex_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# In the top's testbench only, around this level.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan, and placement stitches the chains"

[[rebuilt]]
committed = "views/trex_engine/*.lef"
built = "$views_build/trex_engine/*.lef"

[[rebuilt]]
committed = "views/trex_engine/*.lib"
built = "$views_build/trex_engine/*.lib"

[[rebuilt]]
committed = "views/trex_engine/*.sdc"
built = "$views_build/trex_engine/*.sdc"

[[rebuilt]]
committed = "views/trex_engine/*.csv"
built = "$views_build/trex_engine/*.csv"

# The spare stage adds spare cells and their tie cells in sites freed from fill, gives
# cells smaller sizes where they stand to pay for them, and moves and removes none.
[frozen]
start = "build/eco/pnr-engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The planned spares and tie cells (doc/floorplan.rst, "Spare cells"), and no more.
[[goal]]
figure = "cells_added"
max = 144

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
