#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py
# GDS layers that differ between two layouts
# ============================================================================

import argparse
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--out", required=True, help="note to write, one line a differing layer")
parser.add_argument("--allow", nargs="*", default=[], help="layer names that may differ, by spaces or commas")
parser.add_argument("--layermap", default=os.path.join(PDK_ROOT, "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap"))
parser.add_argument("--lyp", default=os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
parser.add_argument("--lyt", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
parser.add_argument("--tech-lef", dest="tech_lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
parser.add_argument("--tile", type=float, default=40.0, help="um, side of the tiles compared one at a time")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
allowed = {name.lower(): name for item in args.allow for name in item.split(",") if name}
started = time.time()


def fail(message):
    print(f"FAIL mask note: {message}")
    sys.exit(1)


# A stale note must not outlive a failed run
if os.path.exists(args.out):
    os.remove(args.out)

# ============================================================================
# Layer names
# ============================================================================

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def layer_name(layer, purpose):
    purpose = purpose.lower()
    return layer if purpose == "drawing" else f"{layer}.{purpose}"


names = {}


def add_name(key, name, source):
    if key not in names:
        names[key] = (name, source)


# Kit layer map
try:
    for line in open(args.layermap):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            add_name((int(fields[2]), int(fields[3])), layer_name(fields[0], fields[1]), "kit")
except OSError as error:
    fail(f"no kit layer map ({error})")

# Flow's layer properties
try:
    for properties in ElementTree.parse(args.lyp).iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").split()
        if source and label:
            if len(label) == 2 and label[1].lower() in PURPOSES:
                name = layer_name(*label)
            else:
                name = " ".join(label)
            add_name((int(source.group(1)), int(source.group(2))), name, "lyp")
except (OSError, ElementTree.ParseError) as error:
    fail(f"no layer properties ({error})")

# Flow's technology: the layer map of its DEF reader
try:
    technology = ElementTree.parse(args.lyt)
except (OSError, ElementTree.ParseError) as error:
    fail(f"no technology file ({error})")
for text in technology.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
        base, _, purpose = name.partition(".")
        add_name((int(layer), int(datatype)), layer_name(base, purpose or "drawing"), "lyt")

# The technology names the layers of placement blockages and regions, but
# its DEF reader numbers them only when it reads a DEF. A small DEF holding
# one of each, read as the GDS merge reads the final DEF, gives the numbers.
if not os.path.isfile(args.tech_lef):
    fail(f"no technology LEF ({args.tech_lef})")
probe_def = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
REGIONS 1 ;
  - probe_region ( 0 0 ) ( 2000 2000 ) ;
END REGIONS
BLOCKAGES 1 ;
  - PLACEMENT RECT ( 0 0 ) ( 2000 2000 ) ;
END BLOCKAGES
END DESIGN
"""
reader = db.Technology()
reader.load(args.lyt)
options = reader.load_layout_options
options.lefdef_config.lef_files = [args.tech_lef]
options.lefdef_config.read_lef_with_def = False
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "probe.def")
    open(path, "w").write(probe_def)
    probe = db.Layout()
    probe.read(path, options)
for index in probe.layer_indexes():
    info = probe.get_info(index)
    if info.name:
        add_name((info.layer, info.datatype), info.name, "lyt DEF reader")

known = {name.lower() for name, _ in names.values()}
unknown = sorted(allowed[name] for name in allowed if name not in known)
if unknown:
    fail(f"no layer named {', '.join(unknown)} in the layer map, properties or technology")

# ============================================================================
# Layouts
# ============================================================================

layouts = {}
for role, path in (("old", args.old), ("new", args.new)):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} layout {path} can't be read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} layout {path} has {len(tops)} top cells")
    layouts[role] = layout
old, new = layouts["old"], layouts["new"]
read_time = time.time() - started

# ============================================================================
# Differences
# ============================================================================

keys = sorted({(info.layer, info.datatype) for layout in (old, new)
               for info in map(layout.get_info, layout.layer_indexes())})
unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
if unnamed:
    fail(f"no name in the layer map, properties or technology for {', '.join(unnamed)}")


# A layer missing from one layout is made there, empty
def shapes(layout, key):
    return layout.top_cell().begin_shapes_rec(layout.layer(*key))


# Each tile takes the exclusive or of every layer, and only a tile with a
# difference splits it into the shapes removed and the shapes added.
processor = db.TilingProcessor()
processor.dbu = old.dbu
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
removed, added, steps = {}, {}, []
for number, key in enumerate(keys):
    processor.input(f"old{number}", shapes(old, key))
    if new.dbu == old.dbu:
        processor.input(f"new{number}", shapes(new, key))
    else:
        processor.input(f"new{number}", shapes(new, key), db.ICplxTrans(new.dbu / old.dbu))
    removed[key], added[key] = db.Region(), db.Region()
    processor.output(f"removed{number}", removed[key])
    processor.output(f"added{number}", added[key])
    steps.append(f"var x{number} = old{number} ^ new{number}; "
                 f"x{number}.is_empty || (_output(removed{number}, x{number} & old{number}); "
                 f"_output(added{number}, x{number} & new{number}))")
processor.queue("; ".join(steps))
processor.execute("Layer differences")


def labels(layout, key):
    found = set()
    iterator = shapes(layout, key)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        if iterator.shape().is_text():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, round(text.x * layout.dbu, 4), round(text.y * layout.dbu, 4)))
        iterator.next()
    return found


rows, failed = [], []
for key in keys:
    removed[key].merge()
    added[key].merge()
    label_changes = len(labels(old, key) ^ labels(new, key))
    if removed[key].is_empty() and added[key].is_empty() and not label_changes:
        continue
    name, source = names[key]
    verdict = "allowed" if name.lower() in allowed else "outside"
    rows.append((f"{key[0]}/{key[1]}", name, source,
                 removed[key].count(), removed[key].area() * old.dbu ** 2,
                 added[key].count(), added[key].area() * old.dbu ** 2, label_changes, verdict))
    if verdict == "outside":
        failed.append(rows[-1])

# ============================================================================
# Note
# ============================================================================

with open(args.out, "w") as note:
    note.write(f"# Generated by scripts/gds_layer_diff.py from {args.old} (old) and {args.new} (new)\n")
    note.write(f"# Top cells {old.top_cell().name} and {new.top_cell().name}, {len(keys)} layers, "
               f"{len(rows)} differ; allowed: {' '.join(allowed.values()) or 'none'}\n")
    note.write("layer\tname\tsource\tremoved\tremoved_um2\tadded\tadded_um2\tlabels\tverdict\n")
    for layer, name, source, removed_count, removed_area, added_count, added_area, label_changes, verdict in rows:
        note.write(f"{layer}\t{name}\t{source}\t{removed_count}\t{removed_area:.4f}\t"
                   f"{added_count}\t{added_area:.4f}\t{label_changes}\t{verdict}\n")

print(f"Layers {len(keys)}, differing {len(rows)}, read in {read_time:.0f} s, "
      f"compared in {time.time() - started - read_time:.0f} s on {args.threads} threads, note {args.out}")
for layer, name, _, removed_count, _, added_count, _, label_changes, verdict in rows:
    print(f"{name} ({layer}) differs: {removed_count} polygons removed, {added_count} added, "
          f"{label_changes} labels changed, {verdict}")
for layer, name, *_ in failed:
    print(f"FAIL mask note: {name} ({layer}) differs and is not among the allowed layers")
if failed:
    sys.exit(1)
print(f"PASS mask note: {'no layer differs' if not rows else 'every differing layer is allowed'}")
