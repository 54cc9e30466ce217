"""Deliberate test bug: a 5 um M7 rectangle on a reserved track near the middle of the ECO's GDS."""

import os

import klayout.db as kdb

LAYOUT = os.environ.get("FAULT_PATH", "build/flow/results/asap7/lodgepole/eco/6_final.gds")
M7 = (70, 0)

if not os.path.isfile(LAYOUT):
    raise SystemExit(f"no layout {LAYOUT}")
layout = kdb.Layout()
layout.read(LAYOUT)
if len(layout.top_cells()) != 1:
    raise SystemExit(f"{LAYOUT} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
layer = layout.find_layer(*M7)
if layer is None or top.begin_shapes_rec(layer).at_end():
    raise SystemExit(f"{LAYOUT} has no shape on M7 ({M7[0]}/{M7[1]})")

# Reserved track near the middle, 0.032 um wide
outline = top.dbbox()
track = int(outline.width() / 2 / 0.192) * 3
x = 0.016 + 0.064 * track
y = outline.center().y
top.shapes(layer).insert(kdb.DBox(x - 0.016, y, x + 0.016, y + 5.0))
print(f"M7 rectangle on track {track} at x = {x:.3f} um in {top.name}")

# Written beside the layout and renamed, so that a linked file is replaced rather than written through
layout.write(LAYOUT + ".damaged.gds")
os.replace(LAYOUT + ".damaged.gds", LAYOUT)
