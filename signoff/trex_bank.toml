include = ["signoff/trex_bank.limits.toml", "signoff/trex_bank.ports.toml"]
design = "designs/trex_bank.json"

[files]
synth = "build/synth/trex_bank/synth.v"
def = "build/pnr-bank/6_final.def"
gds = "build/pnr-bank/6_final.gds"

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
