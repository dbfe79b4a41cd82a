#!/usr/bin/env python3
# ccu floorplan picture

import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

build = Path(sys.argv[1])
picture = build / "floorplan.png"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ccu")

# Layers and colours, drawn in this order
styles = [
    ("die", 0x808080, 1),
    ("row", 0x3d6b99, 1),
    ("slice", 0x2e8b57, 5),
    ("region", 0xd2691e, 2),
    ("pin", 0xffd700, 0),
    ("VDD", 0xdc143c, 0),
    ("VDD_ARR", 0x1e90ff, 0),
    ("VSS", 0x404040, 0),
]
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(styles)}


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))


# Read the outlines
for line in (build / "floorplan_shapes.txt").read_text().splitlines():
    kind, name, x0, y0, x1, y1, *rest = line.split()
    if kind in layers:
        top.shapes(layers[kind]).insert(box(x0, y0, x1, y1))
    if kind == "slice":
        label = f"{name} {rest[0]}"
        centre = box(x0, y0, x1, y1).center()
        text = db.DText(label, db.DTrans(centre))
        text.halign = db.HAlign.HAlignCenter
        top.shapes(layers["slice"]).insert(text)

# Read the bumps
with open(build / "bumps.csv") as bumps:
    for site in csv.DictReader(bumps):
        x, y, half = float(site["x_um"]), float(site["y_um"]), float(site["size_um"]) / 2
        top.shapes(layers[site["net"]]).insert(box(x - half, y - half, x + half, y + half))

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "12")
index = view.show_layout(layout, False)
for name, colour, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{styles.index((name, colour, pattern)) + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(str(picture), 1600, 1220)
print(f"Wrote {picture}")
