# Release 1.2 of trex_bank: the ECO of flow/eco_release.tcl on the final routed database of
# release 1.1, which signoff/trex_bank.toml still judges. Same limits, port budgets, modes
# and views; the layout is compared with its release 1.1 start.
include = ["signoff/trex_bank.limits.toml", "signoff/trex_bank.ports.toml"]
name = "trex_bank_eco"
design = "designs/trex_bank.json"

[files]
synth = "build/synth/trex_bank/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Folder of release 1.2's views just built from the ECO's layouts, which `make views
# LAYOUTS=build/eco VIEWS_DIR=views/1.2` copies into views/1.2.
[vars]
views_build = "build/eco/views"
# Folder of the layout judged: the ECO's final one, or with -D the ECO's routed one before
# its hold repair, whose extraction that repair reads.
layout = "build/eco/pnr-bank"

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
committed = "views/1.2/trex_bank/*.lef"
built = "$views_build/trex_bank/*.lef"

[[rebuilt]]
committed = "views/1.2/trex_bank/*.lib"
built = "$views_build/trex_bank/*.lib"

[[rebuilt]]
committed = "views/1.2/trex_bank/*.sdc"
built = "$views_build/trex_bank/*.sdc"

[[rebuilt]]
committed = "views/1.2/trex_bank/*.csv"
built = "$views_build/trex_bank/*.csv"

# The ECO gives cells smaller sizes where they stand, adds only hold cells after routing,
# and removes and moves none.
[frozen]
start = "build/pnr-bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# Release 1.1 figures that the ECO may not lose: hold slack (+2.4 ps) and cell area.
[[goal]]
figure = "hold_slack_ns"
min = 0.002378

[[goal]]
figure = "cell_area_um2"
max = 3399.63318

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 1500
