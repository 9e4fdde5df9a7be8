import os

import pya

# Variables come from the command line (-rd): layout_def, out, lyt, lefs and gds, the
# last two as lists separated by spaces.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the layer file counts its own from the DEF's folder
# and a GDS streamed from elsewhere would lose its vias.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

# CELL LAYOUTS
# Cells and partitions that have a GDS are placed as instances of it. An SRAM has none
# and keeps its LEF pins, which sign-off takes as a black box. The GDS files go into one
# library, where a partition's copy of a standard cell gives way to the kit's, so that
# each cell stands once and under its own name.
library = pya.Layout()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    library.read(path, merge)
config.macro_layouts = [library]

layout = pya.Layout()
layout.read(layout_def, options)

top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"gds: {len(top)} top cells, {[cell.name for cell in top]}")
# No time stamps, so that the same layout streams to the same bytes and a sign-off run
# of a partition stays valid for the top.
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out, saving)
print(f"gds: {top[0].name}, {layout.cells()} cells, written to {out}")
