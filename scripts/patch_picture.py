#!/usr/bin/env python3
# ============================================================================
# patch_picture.py
# Picture of the metal that a change adds to a layout
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="GDS before the change")
parser.add_argument("--new", required=True, help="GDS after the change")
parser.add_argument("--layers", nargs="+", required=True, help="layer/datatype pairs to compare, such as 20/0")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL patch_picture: {path} has {len(tops)} top cells")
    return layout, tops[0]


old, old_top = read(args.old)
new, new_top = read(args.new)
if old_top.bbox() != new_top.bbox():
    sys.exit("FAIL patch_picture: the two layouts have different extents")

# The outline and the metal that the change adds, each on a layer of a new
# layout that is drawn alone
picture = db.Layout()
picture.dbu = new.dbu
top = picture.create_cell("change")
outline = picture.layer(1, 0)
added = picture.layer(3, 0)
top.shapes(outline).insert(new_top.bbox())

total = 0
for pair in args.layers:
    number, datatype = (int(field) for field in pair.split("/"))
    old_index = old.find_layer(number, datatype)
    new_index = new.find_layer(number, datatype)
    if new_index is None:
        sys.exit(f"FAIL patch_picture: no layer {pair} in {args.new}")
    before = db.Region(old_top.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
    after = db.Region(new_top.begin_shapes_rec(new_index))
    change = after - before
    total += change.count()
    top.shapes(added).insert(change)
print(f"patch_picture: {total} added shapes on {len(args.layers)} layers")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).set_cell_name("change")
for layer, colour, width in ((outline, 0x404040, 1), (added, 0xd01030, 2)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = new_top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"patch_picture: wrote {args.out}")
