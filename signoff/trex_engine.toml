include = ["signoff/trex_engine.limits.toml", "signoff/trex_engine.ports.toml"]
design = "designs/trex_engine.json"

[files]
synth = "build/synth/trex_engine/synth.v"
def = "build/pnr-engine/6_final.def"
gds = "build/pnr-engine/6_final.gds"

# Folder of release 1.1's views just built from its layouts, which `make views LAYOUTS=build
# VIEWS_DIR=views/1.1` copies into views/1.1.
[vars]
views_build = "build/views"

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
committed = "views/1.1/trex_engine/*.lef"
built = "$views_build/trex_engine/*.lef"

[[rebuilt]]
committed = "views/1.1/trex_engine/*.lib"
built = "$views_build/trex_engine/*.lib"

[[rebuilt]]
committed = "views/1.1/trex_engine/*.sdc"
built = "$views_build/trex_engine/*.sdc"

[[rebuilt]]
committed = "views/1.1/trex_engine/*.csv"
built = "$views_build/trex_engine/*.csv"
