#!/usr/bin/env python3
# Layout picture from a DEF

import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

definition = Path(sys.argv[1])
picture = Path(sys.argv[2])
lefs = sys.argv[3:]

# Read the DEF with the technology and cell abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False
print(f"layout_picture: reading {definition} with {len(lefs)} LEF files")

# Draw every layer, cell outlines and hierarchy flattened
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(str(definition), options, True)
view.max_hier()
view.add_missing_layers()
layout = view.cellview(index).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    layer.visible = True
    layer.dither_pattern = 1 if "OUTLINE" in name.upper() or "PR" in name.upper() else 0
view.zoom_fit()

# Save the picture
view.save_image(str(picture), 1600, 1600)
print(f"layout_picture: wrote {picture}")
