#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff_bad.py
# GDS copy with one shape added on M1 and on M3
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The first spot, on a 5 um grid from the middle of the die outwards, where
# neither layer has a shape, so that each added shape changes its layer once
# flattened
layers = {(19, 0): layout.layer(19, 0), (30, 0): layout.layer(30, 0)}
middle = top.bbox().center()
step = int(round(5.0 / layout.dbu))
spots = sorted(((dx, dy) for dx in range(-30, 31) for dy in range(-15, 16)), key=lambda d: (abs(d[0]) + abs(d[1]), d))
planted = None
for dx, dy in spots:
    x, y = middle.x + dx * step, middle.y + dy * step
    boxes = {(19, 0): db.Box(x - 1000, y - 36, x + 1000, y + 36),
             (30, 0): db.Box(x - 36, y + 2000, x + 36, y + 4000)}
    if all(top.begin_shapes_rec_touching(layers[key], box).at_end() for key, box in boxes.items()):
        planted = boxes
        break
if planted is None:
    sys.exit(f"{source}: no spot free of M1 and M3 near the middle of {top.name}")
for key, box in planted.items():
    top.shapes(layers[key]).insert(box)

layout.write(target)
for (layer, datatype), box in planted.items():
    print(f"gds_layer_diff_bad.py: {layer}/{datatype} box {box.to_dtype(layout.dbu)} um added")
