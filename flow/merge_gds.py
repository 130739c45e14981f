# GDS of the final layout: the DEF's wires and pins with the kit's cell layouts merged in.
# Run in KLayout's batch mode with -rd def, out, top, tech (the kit's .lyt), lefs, gds and empty
# (space-separated; empty lists the cells that may stay without layout).

import fnmatch
import sys

import klayout.db as db

variables = globals()
def_file = variables["def"]
out_file = variables["out"]
top_name = variables["top"]
lef_files = variables["lefs"].split()
gds_files = variables["gds"].split()
allowed_empty = variables.get("empty", "").split()

# Reader setup
# The layer map comes from the kit's technology file, so that pins land on the kit's pin
# datatype and their labels on its label datatype. The LEF files are given with their full
# paths, since the technology file names them relative to the DEF's folder. Fences and
# placement blockages are left out, because the kit has no layer for them.
technology = db.Technology()
technology.load(variables["tech"])
options = technology.load_layout_options.dup()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

# Cell layouts
# The abstracts that the DEF brought in are emptied and filled from the kit's GDS files. Vias
# stay as the DEF drew them.
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        used.add(cell.name)
        cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)

missing = [name for name in sorted(used)
           if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
           and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")

# Only the design's own tree is written, without the library's unused cells.
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.delete_cell_rec(index)
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out_file, save)
print(f"merge_gds: {out_file} with {len(used)} cell masters, {len(gds_files)} GDS files")
