#!/usr/bin/env python3
# ccu GDS merge

import os
import re
import sys
from pathlib import Path

import klayout.db as db

build = Path(os.environ["BUILD_DIR"])
platform = Path(os.environ["PLATFORM_DIR"])
slice_lef = Path(os.environ["SLICE_LEF"])
slice_gds = Path(os.environ["SLICE_GDS"])
design = "ccu"
out_file = build / "6_final.gds"

# The kit ships no layout for its fake SRAMs, so those cells stay empty
allow_empty = re.compile(r"fakeram.*")

# Read the DEF with absolute LEF paths
# The technology file's own LEF path counts from the DEF's folder, and a DEF
# read without the right LEFs loses its vias with only a warning.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs.append(slice_lef)
options.lefdef_config.lef_files = [str(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
print(f"merge_gds: reading {build / '6_final.def'}")
layout.read(str(build / "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Empty the cells that the DEF reader drew from LEF
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts and the slice
streams = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
streams.append(slice_gds)
for stream in streams:
    print(f"merge_gds: reading {stream}")
    layout.read(str(stream))

# Keep the top's tree only
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# Fail on a cell without layout
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, no GDS written")

merged.write(str(out_file))
print(f"merge_gds: wrote {out_file} ({merged.cells()} cells)")
