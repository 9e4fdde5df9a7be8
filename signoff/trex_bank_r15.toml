include = ["signoff/trex_bank.limits.toml", "signoff/trex_bank.ports.toml"]
name = "trex_bank_r15"
design = "designs/trex_bank_r15.json"

[files]
synth = "build/synth/trex_bank_r15/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.5's views just built, which `make views` copies into views/.
[vars]
views_build = "build/r15/views"
layout = "build/r15/pnr-bank"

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
committed = "views/1.5/trex_bank/*.lef"
built = "$views_build/trex_bank/*.lef"

[[rebuilt]]
committed = "views/1.5/trex_bank/*.lib"
built = "$views_build/trex_bank/*.lib"

[[rebuilt]]
committed = "views/1.5/trex_bank/*.sdc"
built = "$views_build/trex_bank/*.sdc"

[[rebuilt]]
committed = "views/1.5/trex_bank/*.csv"
built = "$views_build/trex_bank/*.csv"

# The gate stage (flow/r15.tcl) takes out the four leaf buffers of the SRAMs' clock pins and
# adds a clock gate in the place of each, an OR2 for each gate's enable and one buffer that
# carries reset to the OR2s; its second stage (flow/r15_hold.tcl) adds a hold buffer at each
# of the two register ends that the first stage left under the floor. No start cell moves.
[frozen]
start = "build/spare/pnr-bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "hold_slack_ns"
min = 0.003491

[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

# The plan's power goal for a bank on the workload at TT.
[[goal]]
figure = "power_mw"
max = 14.0
