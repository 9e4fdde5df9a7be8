include = ["signoff/trex_bank.limits.toml", "signoff/trex_bank.ports.toml"]
design = "designs/trex_bank.json"

[files]
synth = "build/synth/trex_bank/synth.v"
def = "build/pnr-bank/6_final.def"
gds = "build/pnr-bank/6_final.gds"

# Folder of release 1.1's views just built from its layouts, which `make views LAYOUTS=build
# VIEWS_DIR=views/1.1` copies into views/1.1.
[vars]
views_build = "build/views"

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
committed = "views/1.1/trex_bank/*.lef"
built = "$views_build/trex_bank/*.lef"

[[rebuilt]]
committed = "views/1.1/trex_bank/*.lib"
built = "$views_build/trex_bank/*.lib"

[[rebuilt]]
committed = "views/1.1/trex_bank/*.sdc"
built = "$views_build/trex_bank/*.sdc"

[[rebuilt]]
committed = "views/1.1/trex_bank/*.csv"
built = "$views_build/trex_bank/*.csv"
