# Release 1.2 of trex_engine: the ECO of flow/eco_release.tcl on the final routed database of
# release 1.1, which signoff/trex_engine.toml still judges. Same limits, port budgets, modes
# and views; the layout is compared with its release 1.1 start.
include = ["signoff/trex_engine.limits.toml", "signoff/trex_engine.ports.toml"]
name = "trex_engine_eco"
design = "designs/trex_engine.json"

[files]
synth = "build/synth/trex_engine/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Folder of release 1.2's views just built from the ECO's layouts, which `make views
# LAYOUTS=build/eco VIEWS_DIR=views/1.2` copies into views/1.2.
[vars]
views_build = "build/eco/views"
# Folder of the layout judged: the ECO's final one, or with -D the ECO's routed one before
# its hold repair, whose extraction that repair reads.
layout = "build/eco/pnr-engine"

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
committed = "views/1.2/trex_engine/*.lef"
built = "$views_build/trex_engine/*.lef"

[[rebuilt]]
committed = "views/1.2/trex_engine/*.lib"
built = "$views_build/trex_engine/*.lib"

[[rebuilt]]
committed = "views/1.2/trex_engine/*.sdc"
built = "$views_build/trex_engine/*.sdc"

[[rebuilt]]
committed = "views/1.2/trex_engine/*.csv"
built = "$views_build/trex_engine/*.csv"

# The ECO gives the drivers of SRAM inputs short of hold a slower size where they stand, adds
# only hold cells after routing, and removes and moves no cell.
[frozen]
start = "build/pnr-engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# Release 1.1 figures that the ECO may not lose: hold slack (+1.6 ps) and cell area; setup keeps
# 15 ps of its 20.1.
[[goal]]
figure = "hold_slack_ns"
min = 0.001559

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "cell_area_um2"
max = 5416.60122

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 60
