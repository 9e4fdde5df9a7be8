include = "signoff/trex.limits.toml"
name = "trex_r18"
design = "design.json"

[files]
synth = "build/synth/trex/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Folder of the views just built from the spare stage's layouts, which `make views` copies
# into views/.
[vars]
views_build = "build/spare/views"
# Folder of the layout judged: the spare stage's final one, or with -D its first stage's
# routed one, whose extraction the second stage reads.
layout = "build/spare/pnr-top"

[[mode]]
name = "func"
sdc = ["constraints/trex.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trex.shift.sdc"]

[[macro]]
name = "trex_engine"
lef = "build/spare/pnr-engine/trex_engine.lef"
gds = "build/spare/pnr-engine/6_final.gds"
lib = { slow = "build/spare/pnr-engine/trex_engine_slow.lib", fast = "build/spare/pnr-engine/trex_engine_fast.lib", typical = "build/spare/pnr-engine/trex_engine_typical.lib" }
report = "build/spare/signoff-engine/report.json"

[[macro]]
name = "trex_bank"
lef = "build/spare/pnr-bank/trex_bank.lef"
gds = "build/spare/pnr-bank/6_final.gds"
lib = { slow = "build/spare/pnr-bank/trex_bank_slow.lib", fast = "build/spare/pnr-bank/trex_bank_fast.lib", typical = "build/spare/pnr-bank/trex_bank_typical.lib" }
report = "build/spare/signoff-bank/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
names = ["trk_in_data[93]", "trk_in_data[92]", "trk_in_data[79]", "trk_in_data[78]", "trk_in_data[77]", "trk_in_data[76]", "trk_in_data[75]", "trk_in_data[74]", "trk_in_data[73]", "trk_in_data[72]", "trk_in_data[71]", "trk_in_data[70]", "trk_in_data[69]", "trk_in_data[68]", "trk_in_data[67]", "trk_in_data[66]", "trk_in_data[65]", "trk_in_data[64]"]
reason = "reserved bits of the track word, which the specification ignores"

[[rebuilt]]
committed = "views/trex/*.lef"
built = "$views_build/trex/*.lef"

[[rebuilt]]
committed = "views/trex/*.lib"
built = "$views_build/trex/*.lib"

[[rebuilt]]
committed = "views/trex/*.sdc"
built = "$views_build/trex/*.sdc"

[[rebuilt]]
committed = "views/trex/*.csv"
built = "$views_build/trex/*.csv"

# The project's own checks, each seen to fail on a planted bad input. Flat timing and the
# clock report take minutes, so they run only with --release. A copy of the project keeps
# only the report of each sign-off run, so there they time the final netlists with the
# layout flow's own extraction.
[[fault]]
name = "flat_hit_budget"
patch = "tests/faults/flat_hit_budget.patch"
command = "sh tests/faults/flat_layouts.sh build/spare && make flat-timing TOP_SIGNOFF=build/flat-layouts/top ENGINE_SIGNOFF=build/flat-layouts/engine BANK_SIGNOFF=build/flat-layouts/bank"
says = "flat: MISS flat_timing setup in func mode at slow"
release = true
needs = ["build/spare/pnr-top/6_final.v", "build/spare/pnr-engine/6_final.v", "build/spare/pnr-bank/6_final.v", "build/spare/pnr-top/6_final.spef", "build/spare/pnr-engine/6_final.spef", "build/spare/pnr-bank/6_final.spef"]

[[fault]]
name = "clock_source_latency"
patch = "tests/faults/clock_source_latency.patch"
command = "sh tests/faults/flat_layouts.sh build/spare && make clock-report TOP_SIGNOFF=build/flat-layouts/top ENGINE_SIGNOFF=build/flat-layouts/engine BANK_SIGNOFF=build/flat-layouts/bank"
says = "flat: MISS clock_insertion"
release = true
needs = ["build/spare/pnr-top/6_final.v", "build/spare/pnr-engine/6_final.v", "build/spare/pnr-bank/6_final.v", "build/spare/pnr-top/6_final.spef", "build/spare/pnr-engine/6_final.spef", "build/spare/pnr-bank/6_final.spef"]

[[fault]]
name = "bank_pin_on_m6"
build = "python3 tests/faults/bank_pin_on_m6.py build/spare"
command = "make check-targets LAYOUTS=build/spare"
says = "targets: MISS layers bank uses M6"
needs = ["build/spare/pnr-bank/6_final.def", "build/spare/pnr-engine/6_final.def", "build/spare/pnr-top/6_final.def"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/spare"
command = "make scan-sim LAYOUTS=build/spare"
says = "SCAN FAIL: 1 of 2 chains"
needs = ["build/spare/pnr-bank/6_final.v", "build/spare/pnr-engine/6_final.v", "build/spare/pnr-top/6_final.v"]

[[fault]]
name = "gate_stage_reset"
patch = "tests/faults/gate_stage_reset.patch"
command = "make reset-check RELEASE_DESIGN=design.json"
says = "RESET CHECK FAIL"

[[fault]]
name = "gate_response_early"
patch = "tests/faults/gate_response_early.patch"
command = "make access RELEASE_DESIGN=design.json"
says = "ACCESS FAIL"

# Review cases 4 to 6: each fault plants the failing behaviour in the RTL, and the bench
# must catch it.
[[fault]]
name = "slot_held_back"
patch = "tests/faults/slot_held_back.patch"
fails = "bench"

[[fault]]
name = "request_unclamped"
patch = "tests/faults/request_unclamped.patch"
fails = "bench"

[[fault]]
name = "fill_three_cycles"
patch = "tests/faults/fill_three_cycles.patch"
fails = "bench"

# The spare stage adds spare cells and their tie cells in sites freed from fill at the top,
# moves and removes none, and its second stage may give a hold cell a slower size in place.
[frozen]
start = "build/eco/pnr-top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The planned spares and tie cells (doc/floorplan.rst, "Spare cells"), and no more.
[[goal]]
figure = "cells_added"
max = 306

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The second stage repairs hold by slower sizes of the drivers where they stand (no cell
# added). The bound is what release 1.6's top needed, where its input-port ends at
# u_track_input read down to -4.6 ps on sign-off's extraction of the ECO's top; release
# 1.7's top needed no resize.
[[goal]]
figure = "cells_resized"
max = 48

# The subsystem on the workload at TT, with each partition's own run: release 1.5's aim,
# which the SRAM clock gates met.
[[goal]]
figure = "power_mw"
max = 80.0
